#!/usr/bin/env python3
# ==============================================================================
# power_estimate.py    Workload power estimate before or after routing
# ==============================================================================
"""Workload power of msd at TT from a placed, clock-tree or routed database.

usage:
  python3 scripts/power_estimate.py --odb build/flow/6_groute.odb --parasitics groute \\
      --work build/power_estimate/6_groute
  python3 scripts/power_estimate.py --odb build/flow/5_cts.odb --parasitics placement \\
      --work build/power_estimate/5_cts
  python3 scripts/power_estimate.py --odb build/flow/9_eco_final.odb --parasitics spef \\
      --spef build/flow/9_eco_final_slow.spef --work build/power_estimate/9_eco_final
  python3 scripts/power_estimate.py --odb build/flow/6_groute.odb --parasitics placement \\
      --activity-from build/power_estimate/6_groute --work build/power_estimate/6_groute_placement

--activity-from reuses the simulation of an earlier work folder, which must
have simulated the same netlist. Results go to WORK/power_estimate.txt,
WORK/power_instances.tsv and WORK/power_units.tsv.
"""
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import (CheckError, Graph, Library, Netlist, netlist_from_database,  # noqa: E402
                                require_files, run_with_limit, split_modules)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN_JSON = "design.json"
COMMON_CONFIG = "signoff/msd.common.toml"
DEFAULT_SDC = "constraints/msd_func.sdc"
DEFAULT_MODELS = "rtl/macros/*.sv"
TOP = "msd"

WRAPPER_TOP = "power_top"
BENCH_INSTANCE = "bench"
SAIF_SCOPE = f"{WRAPPER_TOP}/{BENCH_INSTANCE}/dut"

MIN_ANNOTATED = 0.95
SRAM_ADDER_MW = 2.0
BUILD_JOBS = 3
OPENROAD_THREADS = 3
OPENROAD_TIMEOUT_S = 1200
GROUPS = ("clock", "sequential", "combinational", "macro")
REPORT_GROUPS = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational",
                 "Macro": "macro", "Pad": "pad", "Total": "total"}
PARASITICS = {
    "placement": "estimated from placement (estimate_parasitics -placement)",
    "groute": "estimated from global route (estimate_parasitics -global_routing)",
    "spef": "extracted (SPEF)",
}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True, help="placed, clock-tree or routed database")
    parser.add_argument("--parasitics", required=True, choices=sorted(PARASITICS))
    parser.add_argument("--spef", nargs="+", default=[], help="SPEF files, with --parasitics spef")
    parser.add_argument("--sdc", default=DEFAULT_SDC, help="functional constraints")
    parser.add_argument("--work", required=True, help="output folder")
    parser.add_argument("--models", nargs="+", default=[DEFAULT_MODELS], help="macro models (globs)")
    parser.add_argument("--activity-from", help="work folder whose simulation of the same netlist is reused")
    args = parser.parse_args()
    if args.parasitics == "spef" and not args.spef:
        parser.error("--parasitics spef needs --spef")
    if args.parasitics != "spef" and args.spef:
        parser.error("--spef needs --parasitics spef")
    return args


def workload_run():
    """Plusargs of the workload run and the core clock period, from design.json."""
    design = design_settings()
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "test=workload" in entry.split("+")]
    if len(runs) != 1:
        raise CheckError(f"{DESIGN_JSON} names {len(runs)} workload runs, expected one")
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = runs[0].split() + [f"+period_ns={period_ns}"]
    return bench, plusargs, period_ns


def design_settings():
    with open(os.path.join(ROOT, DESIGN_JSON)) as file:
        return json.load(file)


def inserted_holds():
    """Ports that the netlist adds, with the level that sign-off holds them at."""
    with open(os.path.join(ROOT, COMMON_CONFIG), "rb") as file:
        config = tomllib.load(file)
    holds = {}
    for entry in config.get("inserted", []):
        holds.update(entry.get("hold", {}))
    if not holds:
        raise CheckError(f"{COMMON_CONFIG} holds no inserted port")
    return holds


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Simulation netlist
# ------------------------------------------------------------------------------
INSTANCE_STATEMENT = re.compile(r"^ (?P<master>\w+) (?P<name>\\\S+ |\w+) ?\((?P<body>.*?)\);\n", re.M | re.S)
GATE = re.compile(r"^(\w+)\s*(#\s*\(\s*[\d.]+\s*\))?\s*(?:\w+\s*)?\((.*)\)$", re.S)


# The kit's sequential primitives are tables that Verilator expands into logic
# of their own in every instance, so their behaviour is written out instead.
# The _err tables only flag unknown clocks and data, and the notifier input is
# never driven.
STATE_PRIMITIVES = {
    "altos_dff": "always @(posedge {2}) {0} <= {3};",
    "altos_dff_sr_0": "always @(posedge {2} or posedge {4} or posedge {5}) "
                      "{0} <= {5} ? 1'b0 : {4} ? 1'b1 : {3};",
    "altos_latch": "always @* if ({2}) {0} = {3};",
}
CHECK_PRIMITIVES = ("altos_dff_err", "altos_dff_sr_err")


class CellTemplate:
    """The gates of one kit cell model, to be copied in place of each instance."""

    def __init__(self, name, body, outputs):
        self.name = name
        self.outputs = set(outputs)
        self.ports = set()
        self.wires = []
        self.gates = []
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)
        for statement in body.split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire|reg) (.*)$", statement)
            if declaration:
                names = [name.strip() for name in declaration.group(2).split(",")]
                if declaration.group(1) in ("input", "output", "inout"):
                    self.ports.update(names)
                elif declaration.group(1) == "wire":
                    self.wires += names
                continue
            # The flop output delay of the shared models is dropped. Under
            # --timing each delayed output is a process of its own, and
            # Verilator settles the clock tree and clock gates before the flops
            # behind them sample, so the workload passes without it.
            gate = GATE.match(statement)
            if not gate:
                raise CheckError(f"model {name}: cannot copy '{statement}'")
            self.gates.append((gate.group(1), [arg.strip() for arg in gate.group(3).split(",")]))

    def copy(self, instance, connections):
        """Gate statements and local wire names of one instance."""
        local = {}

        def mapped(arg):
            # The delayed_ copies come from $setuphold in the model's specify
            # block, which Verilator turns into plain copies of the pin.
            if arg.startswith("delayed_") and arg[len("delayed_"):] in self.ports:
                arg = arg[len("delayed_"):]
            if arg in self.ports:
                if arg in connections:
                    return connections[arg]
                if arg in self.outputs:
                    local[arg] = f"\\{instance}/{arg} "
                    return local[arg]
                return "1'b0"
            if arg == "notifier":
                return "1'b0"
            if arg in self.wires:
                local[arg] = f"\\{instance}/{arg} "
                return local[arg]
            if re.fullmatch(r"1'b[01]", arg):
                return arg
            raise CheckError(f"model {self.name}: unknown signal {arg}")

        lines = []
        registers = []
        for gate, args in self.gates:
            signals = [mapped(arg) for arg in args]
            if gate in STATE_PRIMITIVES:
                lines.append(" " + STATE_PRIMITIVES[gate].format(*signals))
                registers.append(signals[0])
            elif gate in CHECK_PRIMITIVES:
                continue
            else:
                lines.append(f" {gate} ({', '.join(signals)});")
        wires = [name for name in local.values() if name not in registers]
        return lines, wires, registers


def drop_pinless_cells(netlist_path, out_path):
    """The netlist without fill and tap cells, which hold most instances after fill."""
    text = open(netlist_path).read()
    text, count = re.subn(r"^ \w+ (?:\\\S+ |\w+) ?\(\);\n", "", text, flags=re.M)
    with open(out_path, "w") as out:
        out.write(text)
    print(f"power_estimate: {count:,} cells without pins left out")
    return out_path


def verilog_expression(bit, netlist):
    if bit.startswith("const_"):
        return "1'b" + bit[len("const_"):].replace("x", "0")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    if match and match.group(1) in netlist.ranges:
        return bit
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bit):
        return bit
    return f"\\{bit} "


def flatten_cells(netlist_path, netlist, library, model_path, out_path):
    """The netlist with every kit cell replaced by the gates of its model.

    Verilator needs about 35 kB for each cell instance, over 4 GB for this
    design, and far less for the same gates in one module. Macros stay
    instances of their models.
    """
    templates = {}
    for name, body in split_modules(open(model_path).read()):
        templates[name] = CellTemplate(name, body, library.cells[name].outputs())
    text = open(netlist_path).read()
    pieces = []
    wires = []
    registers = []
    position = 0
    cells = 0
    for match in INSTANCE_STATEMENT.finditer(text):
        master = match.group("master")
        if master not in templates:
            continue
        name = match.group("name").strip().lstrip("\\")
        instance = netlist.instances.get(name)
        if instance is None:
            raise CheckError(f"{netlist_path}: instance {name} not read")
        connections = {pin: verilog_expression(bits[0], netlist) for pin, bits in instance.pins.items() if bits}
        lines, local, state = templates[master].copy(name, connections)
        pieces.append(text[position:match.start()])
        pieces.append("\n".join(lines) + "\n" if lines else "")
        wires += local
        registers += state
        position = match.end()
        cells += 1
    pieces.append(text[position:])
    expected = sum(1 for instance in netlist.instances.values() if instance.master in templates)
    if cells != expected:
        raise CheckError(f"{netlist_path}: {cells:,} of {expected:,} kit cell instances read for simulation")
    body = "".join(pieces)
    end = body.rindex("endmodule")
    # Wires inside the cells are left out of the activity file.
    declarations = "/*verilator tracing_off*/\n" + "".join(f" wire {wire};\n" for wire in wires) \
        + "".join(f" reg {register};\n" for register in registers) + "/*verilator tracing_on*/\n"
    first_gate = re.search(r"^ (buf|not|and|or|always) ", body, re.M)
    if first_gate is None:
        raise CheckError(f"{netlist_path}: no cells to simulate")
    body = body[:first_gate.start()] + declarations + body[first_gate.start():end] + body[end:]
    with open(out_path, "w") as out:
        out.write(body)
    return cells


def write_wrapper(work, saif):
    path = os.path.join(work, f"{WRAPPER_TOP}.sv")
    with open(path, "w") as out:
        out.write("// Generated by scripts/power_estimate.py\n")
        out.write(f"module {WRAPPER_TOP};\n\n")
        out.write(f"  msd_tb {BENCH_INSTANCE} ();\n\n")
        out.write("  initial begin\n")
        out.write(f"    $dumpfile(\"{os.path.abspath(saif)}\");\n")
        out.write(f"    $dumpvars(0, {BENCH_INSTANCE}.dut);\n")
        out.write("  end\n\nendmodule\n")
    return path


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def simulate(netlist_path, library, bench, plusargs, work):
    """Builds and runs the workload on the netlist; returns the log and the SAIF."""
    sim = os.path.join(work, "sim")
    shutil.rmtree(sim, ignore_errors=True)
    os.makedirs(sim)
    saif = os.path.join(work, "activity.saif")
    if os.path.exists(saif):
        os.remove(saif)
    files = library.files + [os.path.abspath(netlist_path)]
    files += [os.path.join(ROOT, path) for path in bench["files"]]
    files.append(write_wrapper(work, saif))
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--trace-saif", "--trace-underscore", "--output-groups", "0",
               "-j", str(BUILD_JOBS),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", WRAPPER_TOP,
               "--Mdir", sim, *files]
    build_log = os.path.join(work, "verilator_build.log")
    started = time.time()
    with open(build_log, "w") as log:
        result = run_with_limit(command, log)
    if result.returncode != 0:
        raise CheckError(f"Verilator failed, see {build_log}")
    print(f"power_estimate: Verilator {time.time() - started:.0f} s")

    # The model is compiled without optimisation: at -Os the compiler takes
    # six times as long, far more than the workload run then saves.
    started = time.time()
    command = ["make", "-C", sim, "-f", f"V{WRAPPER_TOP}.mk", "-j", str(BUILD_JOBS),
               "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    with open(build_log, "a") as log:
        result = run_with_limit(command, log)
    binary = os.path.join(sim, f"V{WRAPPER_TOP}")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError(f"C++ build of the model failed, see {build_log}")
    print(f"power_estimate: C++ build {time.time() - started:.0f} s")

    started = time.time()
    sim_log = os.path.join(work, "simulation.log")
    with open(sim_log, "w") as log:
        result = run_with_limit([binary, *plusargs], log)
    print(f"power_estimate: workload simulation {time.time() - started:.0f} s")
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode}, see {sim_log}")
    return sim_log, saif


def check_bench(sim_log):
    """The run passes as sign-off's bench check reads it; returns its figures."""
    require_files([sim_log])
    lines = [line.rstrip() for line in open(sim_log, errors="replace")]
    # Verilator's own closing report follows the bench's verdict.
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line for line in bench_lines
                if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line]
    if failures:
        raise CheckError(f"workload run failed on the netlist: {failures[0]} (see {sim_log})")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        raise CheckError(f"workload run did not end with BENCH PASS (see {sim_log})")
    figures = {}
    for line in bench_lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    if "cycles" not in figures:
        raise CheckError(f"workload run printed no FIGURE cycles (see {sim_log})")
    return figures


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
SAIF_ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)")


def read_design_nets(saif):
    """Header, the nets at the design's level and the entries of its macros.

    Verilator writes a scope for the bench's package beside the bench's own,
    which OpenSTA does not read, so the design's part is written out again.
    """
    require_files([saif])
    header = []
    nets = {}
    children = defaultdict(list)
    scope = SAIF_SCOPE.split("/")
    path = []
    in_net = False
    for line in open(saif):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            path.append(stripped.split()[1])
            in_net = False
            continue
        if stripped == "(NET":
            in_net = True
            continue
        if stripped == ")":
            if in_net:
                in_net = False
            elif path:
                path.pop()
            continue
        if not path:
            header.append(line)
            continue
        if not in_net or path[:len(scope)] != scope:
            continue
        if len(path) == len(scope) + 1:
            children[path[-1]].append(stripped)
            continue
        if len(path) != len(scope):
            continue
        match = SAIF_ENTRY.match(stripped)
        if not match:
            raise CheckError(f"{saif}: unparsed line: {stripped}")
        name, zero, one, floating, unknown, toggles = match.groups()
        nets[re.sub(r"\\(.)", r"\1", name)] = (int(zero), int(one), int(floating), int(unknown), int(toggles))
    if not nets:
        raise CheckError(f"{saif}: no nets under {SAIF_SCOPE}")
    duration = [int(value) for value in re.findall(r"\(DURATION (\d+)\)", "".join(header))]
    timescale = re.findall(r"\(TIMESCALE (\d+) ?(\w+)\)", "".join(header))
    if len(duration) != 1 or len(timescale) != 1:
        raise CheckError(f"{saif}: no DURATION or TIMESCALE in its header")
    return header, nets, children, duration[0], timescale[0]


def check_holds(nets, holds):
    for port, level in holds.items():
        if port not in nets:
            raise CheckError(f"activity file has no entry for {port}")
        zero, one, floating, unknown, toggles = nets[port]
        held = (one if level else zero) > 0 and toggles == 0 and (zero if level else one) == 0
        if not held:
            raise CheckError(f"{port} was not held at {level} for the whole run "
                             f"(T0 {zero}, T1 {one}, TC {toggles})")


def write_design_activity(path, header, nets, children, cells, ports, duration):
    """The design's SAIF: its ports, its macros, and every kit cell's pins from their nets."""
    pins = 0
    missing = []
    lines = list(header)
    for scope in SAIF_SCOPE.split("/"):
        lines.append(f"(INSTANCE {scope}\n")
    lines.append("(NET\n")
    for bit in ports:
        if bit in nets:
            lines.append(saif_entry(bit, nets[bit]) + "\n")
    lines.append(")\n")
    for name, entries in sorted(children.items()):
        lines.append(f"(INSTANCE {name}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
    for name in sorted(cells):
        entries = []
        for pin, bit in cells[name].items():
            if bit.startswith("const_"):
                level = bit == "const_1"
                entries.append(saif_entry(pin, (0 if level else duration, duration if level else 0, 0, 0, 0)))
            elif bit in nets:
                entries.append(saif_entry(pin, nets[bit]))
            else:
                missing.append(f"{name}/{pin}")
                continue
            pins += 1
        if entries:
            lines.append(f"(INSTANCE {name}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
    lines.append(")\n" * len(SAIF_SCOPE.split("/")))
    lines.append(")\n")
    with open(path, "w") as out:
        out.writelines(lines)
    return pins, missing


def saif_entry(name, states):
    zero, one, floating, unknown, toggles = states
    escaped = re.sub(r"([\[\]\\()])", r"\\\1", name)
    return f"({escaped} (T0 {zero}) (T1 {one}) (TZ {floating}) (TX {unknown}) (TB 0) (TC {toggles}))"


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
def run_openroad(args, saif_files, work):
    environment = dict(os.environ, FLOW_DIR="flow", SETTINGS="flow/settings.tcl", BUILD_DIR=work,
                       THREADS=str(OPENROAD_THREADS), POWER_ODB=os.path.abspath(args.odb),
                       POWER_SDC=args.sdc, POWER_PARASITICS=args.parasitics,
                       POWER_SPEF=" ".join(os.path.abspath(path) for path in args.spef),
                       POWER_SAIF=" ".join(os.path.abspath(path) for path in saif_files),
                       POWER_SCOPE=SAIF_SCOPE, POWER_OUT=os.path.abspath(work))
    for name in ("power_groups.txt", "power_groups.json", "activity_annotation.txt", "power_instances.tsv"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    log_path = os.path.join(work, "openroad.log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(OPENROAD_THREADS),
                                     "-exit", "scripts/power_estimate.tcl"], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=OPENROAD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad ran longer than {OPENROAD_TIMEOUT_S} s, see {log_path}")
    print(f"power_estimate: openroad {time.time() - started:.0f} s")
    text = open(log_path, errors="replace").read()
    errors = re.findall(r"^\[ERROR [^\n]*|^Error: [^\n]*", text, re.M)
    if result.returncode != 0 or errors:
        raise CheckError(f"openroad failed ({errors[0] if errors else result.returncode}), see {log_path}")
    for line in re.findall(r"^\[WARNING (?:STA|ORD|EST|GRT)-\d+\][^\n]*", text, re.M)[:5]:
        print(f"power_estimate: openroad: {line}")
    return text


def read_groups(work):
    path = os.path.join(work, "power_groups.json")
    require_files([path])
    with open(path) as file:
        report = json.load(file)
    groups = {}
    for title, key in REPORT_GROUPS.items():
        if title not in report:
            raise CheckError(f"{path}: no {title} row")
        row = report[title]
        groups[key] = {part: float(row[part]) * 1e3 for part in ("internal", "switching", "leakage", "total")}
    return groups


def read_annotation(work):
    path = os.path.join(work, "activity_annotation.txt")
    require_files([path])
    counts = {}
    unannotated = []
    listing = False
    for line in open(path):
        line = line.rstrip("\n")
        if line == "Unannotated pins:":
            listing = True
            continue
        if listing:
            if line.strip():
                unannotated.append(line.strip())
            continue
        match = re.match(r"^(vcd|saif|input|unannotated)\s+(\d+)$", line)
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts or not listing:
        raise CheckError(f"{path}: no SAIF count or no list of unannotated pins")
    return counts["saif"], unannotated


def read_instances(work):
    path = os.path.join(work, "power_instances.tsv")
    require_files([path])
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "master", "group"]:
            raise CheckError(f"{path}: unexpected header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise CheckError(f"{path}, line {number}: unparsed line")
            rows.append((fields[0], fields[1], fields[2], *map(float, fields[3:])))
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def parasitic_gaps(work):
    path = os.path.join(work, "parasitic_annotation.txt")
    require_files([path])
    text = open(path).read()
    found = re.search(r"Found (\d+) unannotated drivers", text)
    if not found:
        raise CheckError(f"{path}: no count of unannotated drivers")
    return f"{int(found.group(1)):,} drivers without parasitics (see parasitic_annotation.txt)"


UNIT_NAME = re.compile(r"u_[a-z0-9_]+|g_lane\[\d+\]")
UNIT_ON_NET = re.compile(r"(?:^|_)(u_[a-z0-9_]+|g_lane\[\d+\])\.")
NEIGHBOUR_ROUNDS = 20


def units_of(rows, graph):
    """Design unit of every instance.

    A cell takes the unit that starts its name, else the first unit named in
    its name or on its nets (clkbuf_leaf_4_u_bucket.gated_clk). Logic cells
    that synthesis named _123_ then take the unit most common among the cells
    that drive or load them, and leaf clock buffers the unit of the registers
    that they clock; the clock tree above the leaves keeps no unit.
    """
    netlist = graph.netlist
    groups = {row[0]: row[2] for row in rows}
    units = {}
    for name in groups:
        head = name.split(".")[0]
        if UNIT_NAME.fullmatch(head):
            units[name] = head
            continue
        instance = netlist.instances.get(name)
        candidates = [name] + ([bits[0] for bits in instance.pins.values() if bits] if instance else [])
        for text in candidates:
            match = UNIT_ON_NET.search(text)
            if match:
                units[name] = match.group(1)
                break

    pins_of = defaultdict(list)
    for (instance, pin), net in graph.pin_net.items():
        pins_of[instance].append((pin, net))

    def nearby(name, loads_only):
        cell = graph.cell_of(name)
        found = []
        for pin, net in pins_of.get(name, []):
            if cell.pins.get(pin) == "output":
                found += [load[0] for load in graph.loads.get(net, []) if load[0] != "port"]
            elif not loads_only:
                driver = graph.driver.get(net)
                if driver and driver[0] != "port":
                    found.append(driver[0])
        return found

    for _ in range(NEIGHBOUR_ROUNDS):
        found = {}
        for name, group in groups.items():
            if name in units or name not in netlist.instances:
                continue
            if group == "clock":
                near = [other for other in nearby(name, True) if groups.get(other) in ("sequential", "macro")]
            else:
                near = nearby(name, False)
            votes = defaultdict(int)
            for other in near:
                if other in units:
                    votes[units[other]] += 1
            if votes:
                found[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not found:
            break
        units.update(found)
    return {name: units.get(name, "(clock tree)" if group == "clock" else "(unattributed)")
            for name, group in groups.items()}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def write_report(args, work, groups, rows, macros, coverage, figures, duration_ns, period_ns, graph):
    by_group = defaultdict(lambda: [0.0] * 4)
    for _, _, group, *power in rows:
        for index, value in enumerate(power):
            by_group[group][index] += value
    for group in GROUPS:
        reported = groups[group]["total"]
        summed = by_group[group][3]
        if abs(summed - reported) > max(0.001 * abs(reported), 1e-3):
            raise CheckError(f"instance powers of group {group} sum to {summed:.4f} mW, "
                             f"report_power gives {reported:.4f} mW")

    sram_count = sum(1 for row in rows if row[1] in macros)
    adder = sram_count * SRAM_ADDER_MW
    annotated, total_pins, cell_pins = coverage
    lines = [
        f"Workload power estimate of {TOP} at TT",
        "",
        f"  database     {args.odb}",
        f"  parasitics   {PARASITICS[args.parasitics]}"
        + (f": {', '.join(args.spef)}" if args.spef else ""),
        *([f"               {parasitic_gaps(work)}"] if args.spef else []),
        "  corner       TT, ASAP7 TT libraries; SRAM macros from their typical-only views",
        f"  constraints  {args.sdc}",
        f"  activity     Verilator, workload run on the netlist, whole run of {duration_ns:,.1f} ns "
        f"({figures['cycles']} core cycles at {period_ns} ns)",
        f"  annotated    {annotated:,} of {total_pins:,} pins ({100.0 * annotated / total_pins:.2f}%) "
        f"from the simulation ({cell_pins:,} kit cell pins from the nets that they sit on)",
        "",
        f"Group power (mW). The fixed column is the {SRAM_ADDER_MW:.0f} mW that sign-off adds to each "
        f"SRAM macro ({sram_count} macros).",
        "",
        f"  {'group':<14} {'internal':>10} {'switching':>10} {'leakage':>10} {'fixed':>10} {'total':>10}",
    ]
    for group in GROUPS + ("pad", "total"):
        if group == "pad" and not groups["pad"]["total"]:
            continue
        internal, switching, leakage, total = (groups[group][part] for part in
                                               ("internal", "switching", "leakage", "total"))
        fixed = adder if group in ("macro", "total") else 0.0
        lines.append(f"  {group:<14} {internal:>10.3f} {switching:>10.3f} {leakage:>10.3f} {fixed:>10.3f} "
                     f"{total + fixed:>10.3f}")
    lines += ["", "The macro figures rest on typical-only SRAM views"
              + (" and every figure on estimated parasitics, so all are estimates."
                 if args.parasitics != "spef" else ", so they are estimates.")]

    # Units
    unit_names = units_of(rows, graph)
    units = defaultdict(lambda: defaultdict(float))
    for name, master, group, internal, switching, leakage, total in rows:
        fixed = SRAM_ADDER_MW if master in macros else 0.0
        units[unit_names[name]][group] += total + fixed
        units[unit_names[name]]["total"] += total + fixed
    unit_path = os.path.join(work, "power_units.tsv")
    with open(unit_path, "w") as out:
        out.write("unit\t" + "\t".join(f"{group}_mw" for group in GROUPS) + "\ttotal_mw\n")
        for unit in sorted(units, key=lambda key: -units[key]["total"]):
            out.write(unit + "\t" + "\t".join(f"{units[unit][group]:.4f}" for group in GROUPS)
                      + f"\t{units[unit]['total']:.4f}\n")
    lines += ["", "Power by unit (mW), with the fixed SRAM power in the macro column. Cells without a unit in",
              "their name go to the unit named on their nets, else to that of the cells around them.", "",
              f"  {'unit':<16} " + " ".join(f"{group:>13}" for group in GROUPS) + f" {'total':>10}"]
    for unit in sorted(units, key=lambda key: -units[key]["total"]):
        lines.append(f"  {unit:<16} " + " ".join(f"{units[unit][group]:>13.3f}" for group in GROUPS)
                     + f" {units[unit]['total']:>10.3f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "power_estimate.txt"), "w") as out:
        out.write(text)
    print(text, end="")


def main():
    args = parse_arguments()
    started = time.time()
    os.chdir(ROOT)
    try:
        require_files([args.odb, args.sdc, *args.spef])
        models = []
        for pattern in args.models:
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise CheckError(f"no macro models match {pattern}")
            models += matches
        work = args.work
        os.makedirs(work, exist_ok=True)
        bench, plusargs, period_ns = workload_run()
        holds = inserted_holds()
        macros = set(design_settings()["macros"])

        # Netlist
        netlist_path = netlist_from_database(args.odb, work)
        digest = file_digest(netlist_path)
        netlist_path = drop_pinless_cells(netlist_path, os.path.join(work, "netlist_cells.v"))
        library = Library(os.path.join(work, "models"), models)
        netlist = Netlist(netlist_path, TOP)
        # One driver a net and a model for every cell
        graph = Graph(netlist, library)
        for port in holds:
            if port not in netlist.ports:
                raise CheckError(f"netlist has no port {port}")
        sim_netlist = os.path.join(work, "netlist_sim.v")
        flattened = flatten_cells(netlist_path, netlist, library, library.files[0], sim_netlist)
        cells = {name: {pin: bits[0] for pin, bits in instance.pins.items() if len(bits) == 1}
                 for name, instance in netlist.instances.items()
                 if instance.master not in macros and instance.pins}
        print(f"power_estimate: {len(netlist.instances):,} instances, {flattened:,} kit cells "
              f"simulated as the gates of their models")

        # Simulation
        if args.activity_from:
            source = args.activity_from
            if not os.path.isfile(os.path.join(source, "netlist.sha256")) or \
                    open(os.path.join(source, "netlist.sha256")).read().strip() != digest:
                raise CheckError(f"{source} simulated another netlist than {args.odb}")
            sim_log = os.path.join(source, "simulation.log")
            saif = os.path.join(source, "activity.saif")
            print(f"power_estimate: activity from {source}")
        else:
            sim_log, saif = simulate(sim_netlist, library, bench, plusargs, work)
            with open(os.path.join(work, "netlist.sha256"), "w") as out:
                out.write(digest + "\n")
        figures = check_bench(sim_log)
        header, nets, children, duration, (scale, unit) = read_design_nets(saif)
        check_holds(nets, holds)
        unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit] * int(scale)
        design_saif = os.path.join(work, "activity_design.saif")
        ports = [bit for port in netlist.ports for bit in netlist.port_bits(port)]
        cell_pins, missing = write_design_activity(design_saif, header, nets, children, cells, ports, duration)
        if missing:
            print(f"power_estimate: {len(missing):,} cell pins on no traced net, such as {missing[0]}")

        # Power
        run_openroad(args, [design_saif], work)
        groups = read_groups(work)
        annotated, unannotated = read_annotation(work)
        total_pins = annotated + len(unannotated)
        with open(os.path.join(work, "unannotated_pins.txt"), "w") as out:
            out.write("\n".join(unannotated) + "\n")
        rows = read_instances(work)
        sram_count = sum(1 for row in rows if row[1] in macros)
        if sram_count != len([name for name, instance in netlist.instances.items()
                              if instance.master in macros]):
            raise CheckError("power_instances.tsv lacks macros of the netlist")
        write_report(args, work, groups, rows, macros, (annotated, total_pins, cell_pins),
                     figures, duration * unit_ns, period_ns, graph)
        if annotated < MIN_ANNOTATED * total_pins:
            raise CheckError(f"activity of {annotated:,} of {total_pins:,} pins "
                             f"({100.0 * annotated / total_pins:.2f}%) came from the simulation, "
                             f"under {100 * MIN_ANNOTATED:.0f}%; see {work}/unannotated_pins.txt")
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"POWER ESTIMATE FAIL ({time.time() - started:.0f} s)")
        return 1
    print(f"POWER ESTIMATE PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
