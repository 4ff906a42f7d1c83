#!/usr/bin/env python3
# ==============================================================================
# project_checks.py    Vt share, cell count, outline and flatness of msd
# ==============================================================================
import argparse
import glob
import os
import subprocess
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import CheckError, Netlist, add_input_options, flow_output, require_files  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))

# Planned size: the placed count of the first full run at three lanes
# (specification section on size), held within the band there.
CELL_PLAN = 123350
CELL_BAND = (0.9, 1.1)
SLVT_MAX = 0.35
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
PLAN_UTILIZATION = 0.54
MACRO_COUNT = 9
# Sustained stream rate: at least the plan's LANES * L / (L + 64) less 1%.
# Both are counted in samples a core cycle and do not depend on the grade.
SIGNOFF_REPORT_DIR = "build/signoff/msd"
STREAM_LOG = "bench/run.test=stream*.log"
STREAM_TOLERANCE = 0.01


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the project targets that sign-off does not measure.")
    parser.add_argument("odb", nargs="?", help="final database; default: the configuration's")
    parser.add_argument("--synth", help="synthesized netlist; default: the configuration's")
    add_input_options(parser)
    parser.add_argument("--plan", type=int, default=CELL_PLAN, help="planned placed cells")
    parser.add_argument("--signoff-report", default=SIGNOFF_REPORT_DIR,
                        help="folder of the configuration's sign-off report")
    parser.add_argument("--stream-log", help=f"sign-off bench log of the stream run (glob); default: {STREAM_LOG}"
                                             " in the sign-off report")
    parser.add_argument("--work", default="build/owncheck/project_checks")
    args = parser.parse_args()
    args.odb = args.odb or flow_output("odb", args.signoff_config, args.flow_build)
    args.synth = args.synth or flow_output("synth", args.signoff_config, args.flow_build)
    args.stream_log = args.stream_log or os.path.join(args.signoff_report, STREAM_LOG)
    return args


# ------------------------------------------------------------------------------
# Database records
# ------------------------------------------------------------------------------
class Master:
    def __init__(self, fields):
        self.name = fields[0]
        self.type = fields[1]
        self.width, self.height, self.signal_pins, self.placed, self.unplaced = map(int, fields[2:7])

    @property
    def count(self):
        return self.placed + self.unplaced

    @property
    def is_macro(self):
        return self.type.startswith("BLOCK")

    @property
    def is_logic(self):
        """Standard cell with signal pins: taps, fill and decap excluded."""
        return not self.is_macro and self.signal_pins > 0

    @property
    def flavour(self):
        return self.name.rsplit("_", 1)[-1]


def read_database(odb, work):
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "openroad.log")
    environment = dict(os.environ, PROJECT_CHECKS_ODB=os.path.abspath(odb))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(SCRIPT_DIR, "project_checks.tcl")]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=900)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad took longer than 900 s on {odb}")
    lines = [line.split()[1:] for line in open(log) if line.startswith("RECORD ")]
    if result.returncode != 0 or not lines or lines[-1] != ["end"]:
        raise CheckError(f"openroad could not read {odb}, see {log}")
    records = {}
    masters = {}
    for fields in lines:
        if fields[0] == "master":
            master = Master(fields[1:])
            masters[master.name] = master
        else:
            records[fields[0]] = fields[1:]
    return records, masters


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Table:
    def __init__(self):
        self.rows = []
        self.failed = False

    def add(self, figure, value, target, verdict):
        if verdict is False:
            self.failed = True
        result = {True: "pass", False: "FAIL", None: "recorded"}[verdict]
        self.rows.append((figure, value, target, result))

    def show(self):
        widths = [max(len(row[column]) for row in self.rows + [("figure", "value", "target", "")])
                  for column in range(3)]
        print(f"{'figure':<{widths[0]}}  {'value':<{widths[1]}}  {'target':<{widths[2]}}  result")
        for figure, value, target, result in self.rows:
            print(f"{figure:<{widths[0]}}  {value:<{widths[1]}}  {target:<{widths[2]}}  {result}")


def stream_figures(pattern):
    """FIGURE stream_rate and stream_rate_plan of the newest matching log."""
    logs = sorted(glob.glob(pattern), key=os.path.getmtime)
    if not logs:
        return None
    figures = {}
    with open(logs[-1]) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in ("stream_rate", "stream_rate_plan"):
                figures[words[1]] = float(words[2])
    if len(figures) != 2:
        return None
    return figures["stream_rate"], figures["stream_rate_plan"]


def main():
    args = parse_arguments()
    started = time.time()
    os.chdir(ROOT)
    table = Table()
    try:
        require_files([args.odb, args.synth])
        records, masters = read_database(args.odb, args.work)
        synth = Netlist(args.synth)
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"PROJECT CHECKS FAIL ({time.time() - started:.0f} s)")
        return 1

    dbu = int(records["dbu"][0])
    um = lambda value: int(value) / dbu  # noqa: E731
    used = [master for master in masters.values() if master.count]
    logic = [master for master in used if master.is_logic]
    macros = [master for master in used if master.is_macro]
    physical = [master for master in used if not master.is_logic and not master.is_macro]
    logic_count = sum(master.count for master in logic)
    placed_count = sum(master.placed for master in logic)
    macro_count = sum(master.count for master in macros)

    # Threshold voltage
    flavours = Counter()
    for master in logic:
        flavours[master.flavour] += master.count
    share = flavours["SL"] / logic_count if logic_count else 1.0
    table.add("SLVT share of cells", f"{flavours['SL']} / {logic_count} = {100 * share:.1f}%",
              f"<= {100 * SLVT_MAX:.0f}%", logic_count > 0 and share <= SLVT_MAX)
    for flavour, name in (("L", "LVT"), ("R", "RVT")):
        table.add(f"{name} share of cells", f"{flavours[flavour]} = {100 * flavours[flavour] / max(1, logic_count):.1f}%",
                  "", None)
    sequential = [master for master in logic if master.name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))]
    sequential_lvt = sum(master.count for master in sequential if master.flavour == "L")
    table.add("flops, latches and clock gates in LVT",
              f"{sequential_lvt} of {sum(master.count for master in sequential)}", "", None)
    others = logic_count - sum(flavours[flavour] for flavour in ("SL", "L", "R"))
    if others:
        table.add("cells of no known Vt", str(others), "0", False)

    # Cell count
    ratio = placed_count / args.plan
    table.add("placed standard cells", f"{placed_count} = {ratio:.3f} x {args.plan}",
              f"{CELL_BAND[0]} to {CELL_BAND[1]} x plan", CELL_BAND[0] <= ratio <= CELL_BAND[1])
    table.add("unplaced standard cells", str(logic_count - placed_count), "0", logic_count == placed_count)
    table.add("taps, fill and decap", str(sum(master.count for master in physical)), "", None)
    synth_masters = Counter(instance.master for instance in synth.instances.values())
    synth_cells = sum(count for name, count in synth_masters.items()
                      if name in masters and masters[name].is_logic)
    unknown = sorted(name for name in synth_masters if name not in masters)
    if unknown:
        table.add("synthesized masters not in the database", ", ".join(unknown[:3]), "none", False)
    table.add("synthesized standard cells", f"{synth_cells} = {synth_cells / args.plan:.3f} x plan", "", None)
    table.add("macros", str(macro_count), str(MACRO_COUNT), macro_count == MACRO_COUNT)

    # Outline
    die = [um(value) for value in records["die"]]
    core = [um(value) for value in records["core"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    table.add("die width x height", f"{die_width:.3f} x {die_height:.3f} um", "", None)
    table.add("core width x height", f"{core_width:.3f} x {core_height:.3f} um", "", None)
    # The die is the outline that the top receives: its aspect holds to one
    # site in width and one row in height.
    aspect = die_width / die_height if die_height else 0.0
    aspect_off = abs(die_width - ASPECT * die_height)
    table.add("die aspect (width / height)", f"{aspect:.4f}, width off by {aspect_off:.3f} um",
              f"{ASPECT}, one site and one row", aspect_off <= SITE_WIDTH + ASPECT * ROW_HEIGHT + 1e-6)

    # Utilization
    core_area = core_width * core_height
    area = lambda master: um(master.width) * um(master.height)  # noqa: E731
    macro_area = sum(area(master) * master.count for master in macros)
    logic_area = sum(area(master) * master.count for master in logic)
    synth_area = sum(area(masters[name]) * count for name, count in synth_masters.items()
                     if name in masters and (masters[name].is_logic or masters[name].is_macro))
    table.add("utilization, final cells and macros", f"{100 * (logic_area + macro_area) / core_area:.1f}%",
              "", None)
    table.add("utilization, synthesized netlist", f"{100 * synth_area / core_area:.1f}%",
              f"{100 * PLAN_UTILIZATION:.0f}% on the first netlist", None)

    # Hierarchy
    child_blocks = int(records["child_blocks"][0])
    module_instances = int(records["module_instances"][0])
    flat = child_blocks == 0 and module_instances == 0
    levels = "one level" if flat else f"{child_blocks} child blocks, {module_instances} module instances"
    table.add("hierarchy of the database", f"{levels}, {logic_count + macro_count} instances under "
              f"{records['top'][0]}", "flat", flat)
    table.add("hierarchy of the synthesized netlist", f"one module, {len(synth.instances)} instances",
              "flat", True)

    # Stream rate, from the sign-off's bench run
    stream = stream_figures(args.stream_log)
    if stream is None:
        table.add("sustained stream rate", f"no FIGURE stream_rate in {args.stream_log}", "", False)
    else:
        rate, plan = stream
        table.add("sustained stream rate", f"{rate:.4f} new samples a cycle, plan {plan:.4f}",
                  f"at least {(1 - STREAM_TOLERANCE) * plan:.4f}", rate >= (1 - STREAM_TOLERANCE) * plan)

    print(f"database {args.odb}, synthesized netlist {args.synth}")
    print("cells are standard cells with signal pins; taps, fill and decap are counted apart")
    print()
    table.show()
    print()
    print(f"PROJECT CHECKS {'FAIL' if table.failed else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if table.failed else 0


if __name__ == "__main__":
    sys.exit(main())
