#!/usr/bin/env python3
# ==============================================================================
# power_table.py    Sign-off power of msd by unit and group
# ==============================================================================
"""Sums the sign-off's power of each instance into units and groups.

Flat synthesis names the logic cells and the tool names the buffers without a
unit, so such a cell joins the unit of the nearest named cell that it drives, in
the sign-off's own netlist. The group sums must equal the sign-off's figures.
"""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
GROUP_TITLES = {"clock": "Clock network", "sequential": "Registers",
                "combinational": "Combinational", "macro": "SRAM macros"}

# Instance name prefixes, most specific first
UNITS = (
    ("g_lane[0].", "Lane 0"),
    ("g_lane[1].", "Lane 1"),
    ("g_lane[2].", "Lane 2"),
    ("u_stitch.", "Stitch"),
    ("u_dispatch.", "Dispatcher"),
    ("u_sample_in.", "Sample input"),
    ("u_sample_store.", "Sample store"),
    ("u_hist.", "Histogram merge"),
    ("u_region.", "Region builder"),
    ("u_bucket.", "Bucket sort"),
    ("u_regs_port.", "Register file"),
    ("u_regs.", "Register file"),
    ("u_passthru.", "Pass-through"),
    ("clkload", "Clock tree dummy loads"),
)
UNIT_ORDER = list(dict.fromkeys(name for _, name in UNITS)) + ["Top", "Unassigned"]
# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
TOLERANCE_MW = 0.01


class TableError(Exception):
    pass


def named_unit(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def read_netlist(path):
    """Driver of each net and the instances that each net feeds."""
    if not path.is_file():
        raise TableError(f"no {path}")
    text = path.read_text()
    drives = {}
    loads = defaultdict(list)
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    count = 0
    for match in instance_pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        count += 1
        for pin, net in pin_pattern.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    if count == 0:
        raise TableError(f"{path}: no instance")
    return drives, loads


def assign_units(names, netlist):
    """Unit of every instance: its name's, else the nearest named load's."""
    units = {name: named_unit(name) for name in names}
    drives, loads = read_netlist(netlist)
    missing = [name for name in names if units[name] is None and name not in drives]
    for name in missing:
        units[name] = "Top"
    changed = True
    while changed:
        changed = False
        for name in names:
            if units[name] is not None:
                continue
            found = [units[load] for net in drives[name] for load in loads.get(net, [])
                     if units.get(load) not in (None, "Top")]
            if found:
                units[name] = max(sorted(set(found)), key=found.count)
                changed = True
    for name in names:
        if units[name] is None:
            units[name] = "Top" if all(not loads.get(net) for net in drives.get(name, [])) else "Unassigned"
    return units


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise TableError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise TableError(f"{path}: unexpected header {lines[:1]}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise TableError(f"{path} line {number}: {len(fields)} fields")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise TableError(f"{path} line {number}: not a number") from None
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise TableError(f"{path}: no instance")
    return rows


def read_groups(folder):
    path = folder / "power" / "clocks.log"
    if not path.is_file():
        raise TableError(f"no {path}")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", path.read_text(), re.M):
        groups[name] = group
    if not groups:
        raise TableError(f"{path}: no GROUP line")
    return groups


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise TableError(f"no {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS] + ["leakage_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise TableError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def macro_power(limits_path):
    with open(limits_path, "rb") as file:
        limits = tomllib.load(file)
    table = limits.get("power", {}).get("macro_mw", {})
    if not table:
        raise TableError(f"{limits_path}: no [power.macro_mw]")
    return {master: float(value) for master, value in table.items()}


def summarize(folder, limits_path, netlist):
    rows = read_instances(folder)
    units = assign_units([row[0] for row in rows], netlist)
    groups = read_groups(folder)
    figures = read_figures(folder)
    fixed = macro_power(limits_path)
    table = defaultdict(lambda: defaultdict(float))
    parts = defaultdict(float)
    fixed_total = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        if cell in fixed:
            group = "macro"
            total += fixed[cell] / 1e3
            fixed_total += fixed[cell]
        else:
            group = groups.get(name, "combinational")
        unit = units[name]
        table[unit][group] += total * 1e3
        table[unit]["leakage"] += leakage * 1e3
        parts[group] += total * 1e3
        parts["leakage"] += leakage * 1e3

    # The sums must be the sign-off's own figures
    checks = [("power_mw", sum(parts[group] for group in GROUPS))]
    checks += [(f"{group}_power_mw", parts[group]) for group in GROUPS]
    checks += [("leakage_power_mw", parts["leakage"])]
    for name, value in checks:
        if abs(value - figures[name]) > TOLERANCE_MW:
            raise TableError(f"{name}: instances sum to {value:.3f} mW, the sign-off reports {figures[name]:.3f} mW")
    return table, parts, fixed_total


def format_table(table, parts, fixed_total, title):
    columns = [GROUP_TITLES[group] for group in GROUPS] + ["Total", "Leakage"]
    width = max(len(unit) for unit in UNIT_ORDER + ["Unit", "Total"])
    head = "=" * width + "  " + "  ".join("=" * max(len(column), 8) for column in columns)
    lines = [f".. table:: {title}", "", "   " + head]
    lines.append("   " + "Unit".ljust(width) + "  " + "  ".join(column.ljust(max(len(column), 8)) for column in columns))
    lines.append("   " + head)
    units = [unit for unit in UNIT_ORDER if unit in table]
    for unit in units + ["Total"]:
        values = parts if unit == "Total" else table[unit]
        cells = [values.get(group, 0.0) for group in GROUPS]
        cells += [sum(cells), values.get("leakage", 0.0)]
        lines.append("   " + unit.ljust(width) + "  "
                     + "  ".join(f"{value:.2f}".ljust(max(len(column), 8)) for value, column in zip(cells, columns)))
    lines.append("   " + head)
    lines.append("")
    lines.append(f"All figures in mW. SRAM macros include the fixed {fixed_total:.1f} mW that the limits give them.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder (with report.json and power/)")
    parser.add_argument("--limits", default="signoff/msd.limits.toml", help="limits with [power.macro_mw]")
    parser.add_argument("--netlist", type=Path, help="netlist of the power run (default: the folder's layout/final.v)")
    parser.add_argument("--title", default="Power at TT on the workload by unit and group")
    parser.add_argument("--out", type=Path, help="file for the table")
    arguments = parser.parse_args()
    try:
        netlist = arguments.netlist or arguments.folder / "layout" / "final.v"
        table, parts, fixed_total = summarize(arguments.folder, arguments.limits, netlist)
    except TableError as error:
        print(f"power_table: FAIL {error}")
        return 1
    text = format_table(table, parts, fixed_total, arguments.title)
    if arguments.out:
        arguments.out.write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
