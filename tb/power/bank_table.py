#!/usr/bin/env python3
# ==============================================================================
# bank_table.py    Bank activity table from the monitor's output
# ==============================================================================
"""Bank activity table and checks from the bank monitor's workload run.

Exits 1 on any failed check, so that a check that cannot run never reads as
zero activity.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Units by the instance under msd
UNITS = {
    "u_passthru": "passthru", "u_sample_in": "sample_in", "u_sample_store": "sample_store",
    "u_dispatch": "dispatch", "u_stitch": "stitch", "u_hist": "hist", "u_region": "region",
    "u_bucket": "bucket", "u_regs": "regs", "u_regs_port": "regs", "u_rst_core": "top", "u_rst_port": "top",
}
GATED_UNITS = {"hist": "hist_gate", "region": "region_gate", "bucket": "bucket_gate"}

# Instances of each bound module at LANES=3, for the number of lines expected
INSTANCES = {
    "msd": 1, "msd_passthru": 1, "msd_sample_in": 1, "msd_sample_store": 1, "msd_sram_64x256": 2,
    "msd_dispatch": 1, "msd_lane": 3, "msd_lane_feed": 3, "msd_lane_fifo": 10, "msd_bmu": 3, "msd_acs": 3,
    "msd_survivor": 3, "msd_best_state": 3, "msd_decoder": 3, "msd_cluster": 6, "msd_stitch": 1,
    "msd_stitch_queue": 3, "msd_hist": 1, "msd_sram_128x64_2p": 4, "msd_region": 1, "msd_sram_128x64": 2,
    "msd_sram_256x32": 1, "msd_bucket": 1, "msd_bucket_dl": 1, "msd_regs": 1, "msd_regs_port": 1,
}

# Specification section 10.1, run 01 (each lane's figure per lane)
SPEC_FLOPS = {
    "stitch": 4996, "lane0": 2659, "lane1": 2659, "lane2": 2659, "bucket": 1752, "sample_store": 1104,
    "region": 1016, "hist": 1003, "regs": 879, "dispatch": 703, "sample_in": 596, "passthru": 272,
}
UNIT_ORDER = ["passthru", "sample_in", "sample_store", "dispatch", "lane0", "lane1", "lane2", "stitch", "hist",
              "region", "bucket", "regs", "top"]

DUT = "msd_tb.dut."


def unit_of(inst):
    """Unit of an instance path below msd (as in the flop lists)."""
    first = inst.split(".")[0]
    lane = re.fullmatch(r"g_lane\[(\d+)\]", first)
    if lane:
        return f"lane{lane[1]}"
    return UNITS.get(first, "top")


def fields(line):
    parts = line.rstrip("\n").split("\t")
    return parts[0], {key: value.strip() for key, value in (part.split("=", 1) for part in parts[1:])}


def read_log(path):
    banks, gates, cycles, problems = [], [], None, []
    for line in open(path, errors="replace"):
        if line.startswith(("BANK\t", "GATE\t", "CYCLES\t", "BANKVIOL\t")):
            kind, values = fields(line)
            if kind == "BANK":
                banks.append(values)
            elif kind == "GATE":
                gates.append(values)
            elif kind == "CYCLES":
                cycles = values
            else:
                problems.append(f"violation: {values['path']} entry {values['entry']}: {values['viol']} changes "
                                f"without the load condition")
    return banks, gates, cycles, problems


def expected_lines(source):
    """BANK and GATE lines that bank_activity.sv declares, by bound module."""
    text = re.sub(r"//[^\n]*", "", Path(source).read_text())
    count = 0
    per_module = collections.Counter()
    for match in re.finditer(r"^`(BANK|NOEN|BANKRP|NOENRP|NOENW|NOENRPW|GROUP|GROUPW|GROUPF|GROUPU|GATE)\((\w+),", text, re.M):
        per_module[match[2]] += 1
    for module, number in per_module.items():
        if module not in INSTANCES:
            raise SystemExit(f"bank_table: no instance count for module {module}")
        count += number * INSTANCES[module]
    return count


def prepare(banks, gates, cycles):
    core, rp = int(cycles["core"]), int(cycles["rp"])
    gate_share = {}
    for gate in gates:
        inst = gate["path"][len(DUT):]
        gate_share[(unit_of(inst), gate["name"])] = int(gate["ticks"]) / core
    rows = []
    for bank in banks:
        path = re.sub(r"\.u_ctr$", "", bank["path"])
        inst = path[len(DUT):] if path.startswith(DUT) else path
        unit = unit_of(inst)
        # bank name: the path below the unit's instance (below u_lane in a lane)
        parts = inst.split(".")
        if parts[0].startswith("g_lane"):
            name = ".".join(parts[2:])
        elif parts[0] == "u_regs_port":
            name = inst        # the register file's port side keeps its instance in the name
        elif parts[0] in UNITS:
            name = ".".join(parts[1:])
        else:
            name = inst
        entries, width = int(bank["entries"]), int(bank["width"])
        denom = core if bank["dom"] == "core" else rp
        gate = None
        if unit.startswith("lane"):
            gate = "lane_gate"
        elif unit in GATED_UNITS and (bank["clk"] == "gated_clk" or re.search(r"u_(hist|region|bucket)_ram", inst)):
            gate = GATED_UNITS[unit]
        share = (lambda n: n / denom / entries) if denom else (lambda n: 0.0)
        rows.append({
            "unit": unit, "bank": name, "path": path, "kind": bank["kind"], "dom": bank["dom"],
            "entries": entries, "width": width, "flops": entries * width,
            "load_share": share(int(bank["loads"])), "load_min": int(bank["lmin"]) / denom if denom else 0.0,
            "load_max": int(bank["lmax"]) / denom if denom else 0.0, "any_share": int(bank["any"]) / denom if denom else 0.0,
            "change_share": share(int(bank["changes"])), "ticks": int(bank["ticks"]), "viol": int(bank["viol"]),
            "clock_share": int(bank["ticks"]) / denom if denom else 0.0,
            "gate": gate or "", "gate_share": gate_share.get((unit, gate)) if gate else None,
            "src": bank["src"], "sigs": " ".join(bank["sigs"].split()), "cond": " ".join(bank["cond"].split()),
        })
    return rows, core, rp


def check(rows, gates, cycles, banks, source, problems, allow_idle=False):
    registered = int(cycles["registered"])
    printed = len(banks) + len(gates)
    if printed != registered:
        problems.append(f"{registered} counters built, {printed} lines printed")
    expected = expected_lines(source)
    if printed != expected:
        problems.append(f"{Path(source).name} declares {expected} counters, {printed} lines printed")
    if int(cycles["core"]) == 0 or int(cycles["rp"]) == 0:
        problems.append(f"no cycles counted out of reset (core {cycles['core']}, rp {cycles['rp']})")
    for row in rows:
        if row["viol"]:
            problems.append(f"{row['path']}: {row['viol']} changes without the load condition ({row['cond']})")
        if row["ticks"] == 0 and not allow_idle:
            problems.append(f"{row['path']}: its clock never ticked out of reset")
    for gate in gates:
        if int(gate["ticks"]) == 0 and not allow_idle:
            problems.append(f"{gate['path']}: its gated clock never ticked out of reset")
    return problems


# ------------------------------------------------------------------------------
# Flop lists of flop_count.tcl
# ------------------------------------------------------------------------------
def read_flops(path):
    """{signal path below msd: bits} of a flop list; the unnamed flops; Yosys' own variables."""
    signals, unnamed, artifacts = collections.Counter(), 0, collections.Counter()
    for line in open(path):
        name = line.strip()
        if not name.startswith("msd/"):
            continue
        name = re.sub(r"\$_[A-Z0-9_]+_$", "", name[4:])
        if name.startswith("$"):
            unnamed += 1
            continue
        name = re.sub(r"(\[\d+\])+$", "", name)
        if "$" in name:
            # a loop's automatic variable that proc keeps in a flop until optimisation
            artifacts[name] += 1
            continue
        signals[name] += 1
    return signals, unnamed, artifacts


def read_unnamed(path):
    """{instance path below msd: bits} of the unnamed synthesis flops (FIFO read-port copies)."""
    found = collections.Counter()
    if Path(path).exists():
        for match in re.finditer(r"connect \\Q \$\\(\S+?)\$rdreg", Path(path).read_text()):
            found[match[1]] += 1
    return found


def covered_signals(rows):
    """Signal paths below msd that the banks name."""
    chain = re.compile(r"[A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)*")
    names = set()
    for row in rows:
        inst = row["path"][len(DUT):]
        base = inst.rsplit(".", 1)[0] + "." if "." in inst else ""
        for match in chain.finditer(row["sigs"]):
            parts = match[0].split(".")
            for k in range(1, len(parts) + 1):
                names.add(base + ".".join(parts[:k - 1] + [re.sub(r"(\[\d+\])+$", "", parts[k - 1])]))
                names.add(base + ".".join(parts[:k]))
    return names


def flop_check(rows, flop_dir, problems):
    rtl, rtl_unnamed, artifacts = read_flops(Path(flop_dir) / "flops_rtl.txt")
    synth, synth_unnamed, _ = read_flops(Path(flop_dir) / "flops_synth.txt")
    copies = read_unnamed(Path(flop_dir) / "unnamed_synth.txt")
    if rtl_unnamed:
        problems.append(f"{rtl_unnamed} RTL flops without a name")
    if sum(copies.values()) != synth_unnamed:
        problems.append(f"{synth_unnamed} unnamed synthesis flops, {sum(copies.values())} of them identified")
    for signal, bits in copies.items():
        synth[signal + "(read-port copy of read_pointer)"] += bits
    names = covered_signals(rows)
    missing = sorted(signal for signal in rtl if signal not in names)
    for signal in missing:
        problems.append(f"RTL flops of {signal} ({rtl[signal]} bits) belong to no bank")
    per_unit = collections.defaultdict(lambda: [0, 0, 0])
    for row in rows:
        per_unit[row["unit"]][0] += row["flops"]
    for signal, bits in rtl.items():
        per_unit[unit_of(signal)][1] += bits
    for signal, bits in synth.items():
        per_unit[unit_of(signal)][2] += bits
    lines = ["Flops by unit: banks of the monitor (RTL widths x entries), Yosys on the RTL without optimisation,",
             "Yosys generic synthesis as in flow/scripts/1_synth.tcl, and the specification (run 01)",
             f"{'unit':14s} {'monitor':>8s} {'rtl':>8s} {'synth':>8s} {'spec':>8s} {'synth-rtl':>10s} {'synth-spec':>11s}"]
    totals = [0, 0, 0, 0]
    for unit in UNIT_ORDER:
        monitor, rtl_bits, synth_bits = per_unit.get(unit, [0, 0, 0])
        spec = SPEC_FLOPS.get(unit, 0)
        if monitor != rtl_bits:
            problems.append(f"unit {unit}: the banks hold {monitor} flops, the RTL {rtl_bits}")
        for k, value in enumerate((monitor, rtl_bits, synth_bits, spec)):
            totals[k] += value
        lines.append(f"{unit:14s} {monitor:8d} {rtl_bits:8d} {synth_bits:8d} {spec:8d} {synth_bits - rtl_bits:10d} "
                     f"{synth_bits - spec if spec else 0:11d}")
    lines.append(f"{'total':14s} {totals[0]:8d} {totals[1]:8d} {totals[2]:8d} {totals[3]:8d} "
                 f"{totals[2] - totals[1]:10d} {totals[2] - totals[3]:11d}")
    lines.append(f"synth includes {synth_unnamed} flops without a name: synthesis gives the read port of each FIFO "
                 f"memory a copy of its read pointer ({', '.join(f'{k} {v}' for k, v in sorted(copies.items()))}).")
    if artifacts:
        lines.append("rtl leaves out " + ", ".join(f"{k} {v}" for k, v in sorted(artifacts.items()))
                     + ": automatic loop variables of an always_ff that Yosys' proc keeps in a flop, not RTL registers.")
    trimmed = [(signal, rtl.get(signal, 0) - synth.get(signal, 0)) for signal in set(rtl) | set(synth)
               if rtl.get(signal, 0) != synth.get(signal, 0)]
    lines.append("Changed by synthesis (rtl - synth bits; negative: added), lanes summed:")
    merged = collections.Counter()
    for signal, bits in trimmed:
        merged[re.sub(r"g_lane\[\d\]", "g_lane[*]", signal)] += bits
    for signal, bits in sorted(merged.items(), key=lambda item: -item[1]):
        lines.append(f"  {signal:55s} {bits:5d}")
    lines += enable_check(rows, Path(flop_dir) / "flops_synth.txt")
    return lines


def enable_check(rows, synth_list):
    """Compare each bank's kind (enable or not) with the flop cells that synthesis infers for its signals."""
    cells = collections.defaultdict(collections.Counter)
    for line in open(synth_list):
        match = re.match(r"msd/([^$].*?)(?:\[\d+\])*\$(_\w+_)$", line.strip())
        if match:
            cells[match[1]]["en" if re.search(r"DFFE|SDFFCE", match[2]) else "noen"] += 1
    kinds = collections.defaultdict(set)
    for row in rows:
        for name in covered_signals([row]):
            kinds[name].add(row["kind"])
    agree, differ = 0, collections.Counter()
    for signal, counts in cells.items():
        if signal not in kinds:
            continue
        for kind, bits in counts.items():
            if kind in kinds[signal]:
                agree += bits
            else:
                differ[(re.sub(r"g_lane\[\d\]", "g_lane[*]", signal), kind)] += bits
    lines = [f"Enables: for {agree} synthesized flop bits the bank's kind (load condition or none) matches the",
             "cell that synthesis infers (DFFE/SDFFE: enable; DFF/SDFF: none). Differences (lanes summed):"]
    for (signal, kind), bits in sorted(differ.items(), key=lambda item: -item[1]):
        lines.append(f"  {signal:55s} {bits:5d}  synthesis: {'enable' if kind == 'en' else 'no enable'}")
    return lines


# ------------------------------------------------------------------------------
# Table and summary
# ------------------------------------------------------------------------------
def table(rows):
    """CSV rows: banks with an enable one a line, the flops without one summed per unit and clock."""
    out = []
    noen = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "noen":
            noen[(row["unit"], row["gate"], row["dom"])].append(row)
            continue
        condition = f"{row['cond']} @{row['src']}"
        if row["entries"] > 1:
            condition = (f"{row['entries']} entries x {row['width']} bits, load share min {row['load_min']:.4f} "
                         f"max {row['load_max']:.4f}; entry e loads on bit e of: {condition}")
        if row["gate"]:
            condition += f" [clock gated by {row['gate']}]"
        if row["dom"] == "rp":
            condition += " [rp_clk: share of register-port cycles]"
        out.append([row["unit"], row["bank"], row["flops"], row["load_share"], row["change_share"], condition])
    for (unit, gate, dom), group in noen.items():
        flops = sum(row["flops"] for row in group)
        load = sum(row["flops"] * row["load_share"] for row in group) / flops
        change = sum(row["flops"] * row["change_share"] for row in group) / flops
        what = ", ".join(f"{row['bank']} {row['flops']}" for row in sorted(group, key=lambda r: -r["flops"]))
        label = "no enable" + (" (gated clock)" if gate else "") + (" (rp_clk)" if dom == "rp" else "")
        clock = f"gated clock of {gate}" if gate else ("register-port clock rp_clk, share of its cycles" if dom == "rp"
                                                      else "core clock")
        condition = f"every edge of the {clock}: {what}"
        out.append([unit, label, flops, load, change, condition])
    order = {unit: k for k, unit in enumerate(UNIT_ORDER)}
    out.sort(key=lambda item: (order.get(item[0], 99), -item[2], item[1]))
    return out


def summary(rows, core, rp):
    lines = [f"Workload: {core} core cycles and {rp} register-port cycles out of reset",
             "",
             f"{'unit':14s} {'flops':>6s} {'no_en':>6s} {'en':>6s} {'mean':>7s} {'>=90%':>6s} {'<50%':>6s} {'<10%':>6s} "
             f"{'<1%':>6s} {'gated':>6s} {'gate_open':>9s} {'idle':>6s}",
             ]
    per_unit = collections.defaultdict(list)
    for row in rows:
        per_unit[row["unit"]].append(row)
    grand = collections.Counter()
    weighted = 0.0
    for unit in UNIT_ORDER + sorted(set(per_unit) - set(UNIT_ORDER)):
        group = per_unit.get(unit)
        if not group:
            continue
        flops = sum(row["flops"] for row in group)
        noen = sum(row["flops"] for row in group if row["kind"] == "noen")
        mean = sum(row["flops"] * row["load_share"] for row in group) / flops
        high = sum(row["flops"] for row in group if row["load_share"] >= 0.9)
        under50 = sum(row["flops"] for row in group if row["load_share"] < 0.5)
        under10 = sum(row["flops"] for row in group if row["load_share"] < 0.1)
        under1 = sum(row["flops"] for row in group if row["load_share"] < 0.01)
        gated = sum(row["flops"] for row in group if row["gate"])
        shares = sorted({f"{row['gate_share']:.3f}" for row in group if row["gate"] and row["gate_share"] is not None})
        idle = sum(row["flops"] * (row["clock_share"] - row["load_share"]) for row in group) / flops
        lines.append(f"{unit:14s} {flops:6d} {noen:6d} {flops - noen:6d} {mean:7.4f} {high:6d} {under50:6d} "
                     f"{under10:6d} {under1:6d} {gated:6d} {','.join(shares) or '-':>9s} {idle:6.3f}")
        grand_idle = grand.get("idle", 0.0) + idle * flops
        grand["idle"] = grand_idle
        for key, value in (("flops", flops), ("noen", noen), ("high", high), ("under50", under50),
                           ("under10", under10), ("under1", under1), ("gated", gated)):
            grand[key] += value
        weighted += mean * flops
    lines.append(f"{'total':14s} {grand['flops']:6d} {grand['noen']:6d} {grand['flops'] - grand['noen']:6d} "
                 f"{weighted / grand['flops']:7.4f} {grand['high']:6d} {grand['under50']:6d} {grand['under10']:6d} "
                 f"{grand['under1']:6d} {grand['gated']:6d} {'':>9s} {grand['idle'] / grand['flops']:6.3f}")
    lines += ["",
              "flops: all flops of the unit's banks; no_en: flops without an enable (they load at every edge of",
              "their clock; in a gated unit only while its gate is open); en: flops with a load condition;",
              "mean: flop-weighted mean load share (share of core cycles, register port: of rp_clk cycles);",
              ">=90%, <50%, <10%, <1%: flops of banks whose load share is in that range (a group counts by",
              "its mean); gated: flops behind an existing clock gate; gate_open: share of core cycles with an",
              "edge on that gated clock; idle: flop-weighted share of cycles in which a flop gets a clock edge",
              "and does not load (clock share minus load share), what a finer clock gate could recover.",
              "",
              "Largest banks by idle clock edges (flops x idle share; lanes summed over the three lanes):",
              f"  {'unit':12s} {'bank':40s} {'flops':>6s} {'load':>7s} {'clock':>6s} {'idle_flops':>10s}"]
    merged = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        key = ("lanes" if row["unit"].startswith("lane") else row["unit"], row["bank"] if row["kind"] == "en"
               else row["bank"] + " (no enable)")
        merged[key][0] += row["flops"]
        merged[key][1] += row["flops"] * row["load_share"]
        merged[key][2] += row["flops"] * row["clock_share"]
    ranked = sorted(merged.items(), key=lambda item: -(item[1][2] - item[1][1]))
    for (unit, bank), (flops, load, clock) in ranked[:30]:
        lines.append(f"  {unit:12s} {bank:40s} {flops:6d} {load / flops:7.4f} {clock / flops:6.3f} {clock - load:10.0f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log", help="output of the workload run with the bank monitor")
    parser.add_argument("--out", default=str(ROOT / "build" / "power"), help="folder for the CSV files and summary")
    parser.add_argument("--source", default=str(ROOT / "tb" / "power" / "bank_activity.sv"))
    parser.add_argument("--flops", help="folder with flops_rtl.txt and flops_synth.txt of flop_count.tcl")
    parser.add_argument("--check-only", action="store_true", help="check the run, write nothing")
    parser.add_argument("--allow-idle", action="store_true",
                        help="accept counters whose clock never ticked (runs other than the workload)")
    args = parser.parse_args()

    banks, gates, cycles, problems = read_log(args.log)
    if cycles is None or not banks:
        print(f"bank_table: FAIL no CYCLES or BANK lines in {args.log} (the run did not end normally)")
        return 1
    rows, core, rp = prepare(banks, gates, cycles)
    problems = check(rows, gates, cycles, banks, args.source, problems, args.allow_idle)
    flop_lines = flop_check(rows, args.flops, problems) if args.flops else []

    if not args.check_only:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "bank_activity.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "bank", "flops", "load_share", "change_share", "condition"])
            for unit, bank, flops, load, change, condition in table(rows):
                writer.writerow([unit, bank, flops, f"{load:.5f}", f"{change:.5f}", condition])
        keys = ["unit", "bank", "kind", "dom", "entries", "width", "flops", "load_share", "load_min", "load_max",
                "any_share", "change_share", "gate", "gate_share", "src", "cond", "sigs", "path"]
        with open(out / "bank_activity_detail.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(keys)
            order = {unit: k for k, unit in enumerate(UNIT_ORDER)}
            for row in sorted(rows, key=lambda r: (order.get(r["unit"], 99), r["bank"])):
                writer.writerow([f"{row[key]:.5f}" if isinstance(row[key], float) else
                                 ("" if row[key] is None else row[key]) for key in keys])
        text = summary(rows, core, rp) + ([""] + flop_lines if flop_lines else [])
        (out / "bank_summary.txt").write_text("\n".join(text) + "\n")
        print("\n".join(text))
        print(f"\nwrote {out / 'bank_activity.csv'}, {out / 'bank_activity_detail.csv'}, {out / 'bank_summary.txt'}")

    if problems:
        for problem in problems[:40]:
            print(f"bank_table: FAIL {problem}")
        if len(problems) > 40:
            print(f"bank_table: FAIL ... and {len(problems) - 40} more")
        return 1
    print(f"bank_table: PASS {len(banks)} banks and {len(gates)} gates, {core} core cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
