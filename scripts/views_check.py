#!/usr/bin/env python3
# ==============================================================================
# views_check.py    Hand-off views against die, pin plan and kit
# ==============================================================================
import argparse
import fnmatch
import os
import re
import struct
import sys
from pathlib import Path

SETTINGS = Path("flow/settings.tcl")
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def tcl_list(name, text):
    match = re.search(r"set %s\s*\{([^}]*)\}" % name, text)
    return match.group(1).split() if match else []


def pin_plan():
    words = tcl_list("pin_plan", SETTINGS.read_text())
    return list(zip(words[0::2], words[1::2]))


def planned_edge(pin, plan):
    base = pin.split("[")[0]
    for pattern, edge in plan:
        if fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(base, pattern):
            return edge
    return None


def die_from_def(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
    raise SystemExit(f"views_check: no DIEAREA in {def_file}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def parse_lef(lef_file):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in Path(lef_file).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].rstrip(";")
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1].rstrip(";")
            if in_obs:
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and pin is not None:
            values = [float(value) for value in words[1:5]]
            pin["rects"].append((layer, values))
        elif words[0] == "RECT" and in_obs:
            obstructions[layer].append([float(value) for value in words[1:5]])
    return size, pins, obstructions


# Clearance around a signal pin, by layer: the track pitch, or the spacing
# to wide metal where that is larger, because a router spaces its wires from
# an obstruction as from wide metal.
def pin_clearances():
    match = re.search(r"set tech_lef\s+\$lef_dir/(\S+)", SETTINGS.read_text())
    if match is None:
        raise SystemExit("views_check: no tech_lef in the settings")
    tech_lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef" / match.group(1)
    clearances = {}
    layer = None
    in_table = False
    for line in tech_lef.read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer is None:
            continue
        elif words[:1] == ["PITCH"]:
            clearances[layer] = max(clearances.get(layer, 0.0), float(words[1]))
        elif words[:1] == ["SPACINGTABLE"]:
            in_table = True
        elif in_table and words[:1] == ["WIDTH"]:
            clearances[layer] = max(clearances.get(layer, 0.0), float(words[2].rstrip(";")))
        if in_table and line.rstrip().endswith(";"):
            in_table = False
    return clearances


def nanometres(rect):
    return [round(value * 1000) for value in rect]


# A signal pin needs its own layer free around it, or the top's router finds
# no access point.
def check_pin_access(pins, obstructions, failures):
    clearances = pin_clearances()
    blocked = {}
    smallest = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["rects"]:
            if layer not in clearances:
                failures.append(f"{name}: no pitch or spacing of {layer} in the technology LEF")
                continue
            clearance = round(clearances[layer] * 1000)
            x1, y1, x2, y2 = nanometres(rect)
            for obstruction in obstructions.get(layer, []):
                ox1, oy1, ox2, oy2 = nanometres(obstruction)
                gap = max(ox1 - x2, x1 - ox2, oy1 - y2, y1 - oy2, 0)
                smallest[layer] = min(smallest.get(layer, gap), gap)
                if gap < clearance:
                    blocked.setdefault(layer, []).append(name)
                    break
    for layer in sorted(set(smallest) | set(blocked)):
        print(f"pin access {layer}  clearance {clearances[layer]:.3f} um, smallest gap to an obstruction"
              f" {smallest.get(layer, 0) / 1000:.3f} um, pins blocked {len(blocked.get(layer, []))}")
    for layer, names in sorted(blocked.items()):
        failures.append(f"{len(names)} signal pins on {layer} lie within {clearances[layer]:.3f} um of an"
                        f" obstruction on their own layer (first {names[0]})")


def check_lef(lef_file, die, failures):
    size, pins, obstructions = parse_lef(lef_file)
    width, height = die
    print(f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um,"
          f" aspect {size[0] / size[1]:.4f}")
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        failures.append("LEF SIZE differs from the die")

    plan = pin_plan()
    counts = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = planned_edge(name, plan)
        if edge is None:
            failures.append(f"{name}: no edge in the pin plan")
            continue
        ok = False
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            touches = {"west": x1 <= 0.001, "east": x2 >= width - 0.001,
                       "south": y1 <= 0.001, "north": y2 >= height - 0.001}
            if touches[edge] and layer == EDGE_LAYER[edge]:
                ok = True
        if not ok:
            failures.append(f"{name}: not on the {edge} edge on {EDGE_LAYER[edge]}")
        counts[(edge, EDGE_LAYER[edge])] = counts.get((edge, EDGE_LAYER[edge]), 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        print(f"pins {edge:<6} {layer}  {count:4d}")

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"{net}: no PIN with USE {use}")
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        m9 = sum(1 for layer, _ in pin["rects"] if layer == "M9")
        print(f"{net}  USE {use:<6} layers {' '.join(layers)}  M9 shapes {m9}")
        if not m9:
            failures.append(f"{net}: no shape on M9")
    print(f"OBS layers {' '.join(sorted(obstructions))}")
    if not obstructions:
        failures.append("LEF has no obstructions")
    if "M9" in obstructions:
        failures.append("an M9 obstruction covers the supply pins")
    check_pin_access(pins, obstructions, failures)


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def gds_names(gds_file):
    defined = set()
    referenced = {}
    with open(gds_file, "rb") as handle:
        while True:
            header = handle.read(4)
            if len(header) < 4:
                break
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                break
            body = handle.read(length - 4)
            if kind == 0x0606:
                defined.add(body.rstrip(b"\0").decode())
            elif kind == 0x1206:
                name = body.rstrip(b"\0").decode()
                referenced[name] = referenced.get(name, 0) + 1
    return defined, referenced


# The flow streams the SRAMs as black boxes: referenced by their LEF names
# and left undefined, for the top's merge with the kit's layouts.
def check_gds(gds_file, failures):
    settings = SETTINGS.read_text()
    masters = tcl_list("macro_masters", settings)
    plan = tcl_list("macro_plan", settings)
    expected = {master: plan[1::4].count(master) for master in masters}
    defined, referenced = gds_names(gds_file)
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    kit_names = set()
    for master in masters:
        kit_names.update(re.findall(r"^MACRO\s+(\S+)", (lef_dir / f"{master}.lef").read_text(), re.M))
    for master in masters:
        if master not in kit_names:
            failures.append(f"{master}: no MACRO of that name in the kit's LEF")
        count = referenced.get(master, 0)
        state = "defined" if master in defined else "black box"
        print(f"GDS {master:<20} {count} references, {state}")
        if count != expected[master]:
            failures.append(f"GDS: {master} has {count} references, the plan {expected[master]}")
    strays = sorted(name for name in set(referenced) | defined
                    if name.startswith("fake") and name not in masters)
    if strays:
        failures.append(f"GDS: macro names not in the kit's LEF: {' '.join(strays)}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Every clock-to-output arc must hold the tree: no arc below the clock's
# shortest insertion delay.
def check_liberty(lib_file, failures):
    text = Path(lib_file).read_text()
    for clock in ("clk", "rp_clk"):
        start = text.index(f'pin("{clock}")')
        body = text[start:text.index("\n    }", start)]
        tree = re.search(r"min_clock_tree_path;.*?values\(\"([\d.]+)\"\)", body, re.S)
        if tree is None:
            failures.append(f"{lib_file.name}: {clock} has no clock tree path")
            continue
        insertion = float(tree.group(1))
        arcs = re.findall(r'related_pin : "%s";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*'
                          r'index_1\("[^"]*"\);\s*values\("(-?[\d.]+)' % clock, text)
        if not arcs:
            failures.append(f"{lib_file.name}: no clock-to-output arc from {clock}")
            continue
        shortest = min(float(value) for value in arcs)
        print(f"{lib_file.name} {clock:<6} insertion {insertion:6.1f} ps, shortest clock-to-output"
              f" {shortest:6.1f} ps over {len(arcs)} outputs")
        if shortest <= insertion:
            failures.append(f"{lib_file.name}: a clock-to-output arc of {clock} is shorter than its tree")
    if "set_driving_cell" in text:
        failures.append(f"{lib_file.name} mentions set_driving_cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", default="msd", help="file name of the views (msd_833 for the 833 ps grade)")
    parser.add_argument("--odb-def", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    failures = []
    check_lef(views / f"{args.name}.lef", die_from_def(args.odb_def), failures)
    check_gds(views / f"{args.name}.gds", failures)
    for corner in ("slow", "fast"):
        for suffix in ("", "_early"):
            lib_file = views / f"{args.name}_{corner}{suffix}.lib"
            if lib_file.exists():
                check_liberty(lib_file, failures)
            else:
                failures.append(f"{lib_file.name} is missing")
    for sdc_file in (views / f"{args.name}_model_slow.sdc", views / f"{args.name}_model_fast.sdc"):
        if not sdc_file.exists() or "set_driving_cell" in sdc_file.read_text():
            failures.append(f"{sdc_file.name} is missing or holds set_driving_cell")
    for failure in failures:
        print(f"FAIL {failure}")
    print("views_check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
