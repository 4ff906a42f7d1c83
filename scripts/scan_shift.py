#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chain trace and shift simulation of msd
# ==============================================================================
import argparse
import glob
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import (CheckError, Graph, Library, Netlist, add_input_options, flow_output,
                                netlist_from_database, require_files, run_with_limit)  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_WORK = "build/owncheck/scan_shift"
DEFAULT_MODELS = "rtl/macros/*.sv"
DEFAULT_DOMAINS = "0-14:clk,15:rp_clk"

CLOCK_PORTS = ("clk", "rp_clk")
HELD_HIGH = ("rst_n", "rp_rst_n", "scan_en", "test_mode")
SHIFT_PERIOD_NS = 10
MIN_CHAINS = 16
RESET_SYNC_MARK = "u_rst_"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace every scan chain of the netlist and shift through it.")
    parser.add_argument("netlist", nargs="?",
                        help="scan-stitched netlist (.v) or database (.odb); default: the configuration's database")
    add_input_options(parser)
    parser.add_argument("--models", nargs="+", default=[DEFAULT_MODELS], help="macro models (globs)")
    parser.add_argument("--work", default=DEFAULT_WORK, help="folder for the testbench and logs")
    parser.add_argument("--domains", default=DEFAULT_DOMAINS, help="clock of each chain, as FIRST-LAST:PORT,...")
    parser.add_argument("--margin", type=int, default=16, help="cycles shifted beyond the chain length")
    parser.add_argument("--top", default="msd")
    args = parser.parse_args()
    if args.netlist is None:
        args.netlist = flow_output("odb", args.signoff_config, args.flow_build)
    return args


def expected_domains(text, chains):
    domains = {}
    for item in text.split(","):
        span, port = item.split(":")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            domains[chain] = port
    missing = [chain for chain in range(chains) if chain not in domains]
    if missing:
        raise CheckError(f"--domains names no clock for chains {missing}")
    return domains


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parity = 0
        self.path_cells = 0
        self.clocks = set()
        self.problems = []
        self.complete = False
        self.mismatches = []
        self.unknown = 0
        self.measured = None

    @property
    def length(self):
        return len(self.flops)


class Tracer:
    def __init__(self, graph):
        self.graph = graph
        self.clock_cache = {}

    def fanout_endpoints(self, net, parity):
        """Scan inputs and scan_out bits reached through buffers and inverters."""
        graph = self.graph
        endpoints = []
        stack = [(net, parity, 0)]
        seen = set()
        while stack:
            net, parity, cells = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in graph.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        endpoints.append(("port", load[1], parity, cells))
                    continue
                instance, pin = load
                cell = graph.cell_of(instance)
                if cell.kind in ("buffer", "inverter"):
                    output = graph.net_of(instance, cell.outputs()[0])
                    if output is not None:
                        stack.append((output, parity ^ (cell.kind == "inverter"), cells + 1))
                elif cell.kind == "scan_flop" and pin == "SI":
                    endpoints.append(("flop", instance, parity, cells))
        return endpoints

    def source(self, net):
        """Port that drives a net through buffers, inverters and clock gates."""
        graph = self.graph
        path = []
        inverted = 0
        result = None
        while result is None:
            if net in self.clock_cache:
                port, more = self.clock_cache[net]
                result = (port, inverted ^ more)
                break
            path.append((net, inverted))
            if net.startswith("const_"):
                result = (net, inverted)
                break
            driver = graph.driver.get(net)
            if driver is None:
                result = ("undriven", inverted)
            elif driver[0] == "port":
                result = (driver[1], inverted)
            else:
                instance = driver[0]
                cell = graph.cell_of(instance)
                if cell.kind in ("buffer", "inverter"):
                    inverted ^= cell.kind == "inverter"
                    net = graph.net_of(instance, cell.inputs()[0])
                elif cell.kind == "clock_gate":
                    net = graph.net_of(instance, "CLK")
                else:
                    result = (f"{cell.name} {instance}", inverted)
                if net is None:
                    result = ("undriven", inverted)
        port, final = result
        for step_net, step_inverted in path:
            self.clock_cache[step_net] = (port, final ^ step_inverted)
        return result

    def clock_name(self, instance):
        port, inverted = self.source(self.graph.net_of(instance, "CLK"))
        return ("~" if inverted else "") + port

    def trace(self, index):
        graph = self.graph
        chain = Chain(index)
        head = f"scan_in[{index}]"
        net = graph.find(head)
        if graph.driver.get(net) != ("port", head):
            chain.problems.append(f"{head} is not a port of the netlist")
            return chain
        parity = 0
        visited = set()
        while True:
            endpoints = self.fanout_endpoints(net, parity)
            place = chain.flops[-1] if chain.flops else head
            if not endpoints:
                chain.problems.append(f"broken after {place}: no scan input or scan_out in its fanout")
                return chain
            if len(endpoints) > 1:
                names = ", ".join(endpoint[1] for endpoint in endpoints[:4])
                chain.problems.append(f"forks after {place} into {names}")
                return chain
            kind, name, parity, cells = endpoints[0]
            chain.path_cells += cells
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain.problems.append(f"ends on {name}")
                    return chain
                chain.parity = parity
                chain.complete = True
                return chain
            if name in visited:
                chain.problems.append(f"loops back to {name}")
                return chain
            visited.add(name)
            chain.flops.append(name)
            chain.clocks.add(self.clock_name(name))
            enable, inverted = self.source(graph.net_of(name, "SE"))
            if (enable, inverted) != ("scan_en", 0):
                chain.problems.append(f"{name} has SE from {'~' if inverted else ''}{enable}")
            cell = graph.cell_of(name)
            output = cell.outputs()[0]
            parity ^= output.endswith("N")
            net = graph.net_of(name, output)
            if net is None:
                chain.problems.append(f"{name} has no {output} connection")
                return chain


# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------
def chain_pattern(chain, margin):
    """0011 repeated, then a walking one between runs of zeros."""
    span = chain.length + margin
    flush = "0011" * (span // 4 + 1)
    walk = "0" * (margin + chain.index) + "1" + "0" * margin
    return [int(bit) for bit in flush + walk]


def write_testbench(netlist, work, stimulus, cycles, top):
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for port, direction in netlist.ports.items():
        width = netlist.port_width(port)
        vector = f"[{width - 1}:0] " if port in netlist.ranges else ""
        if direction == "input":
            value = "1'b1" if port in HELD_HIGH else "'0"
            lines.append(f"  reg {vector}{port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    width = netlist.port_width("scan_in")
    lines += [
        "",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    for clock in CLOCK_PORTS:
        lines.append(f"  always #{SHIFT_PERIOD_NS // 2} {clock} = ~{clock};")
    lines += [
        "",
        "  // Inputs change with the falling edge, scan_out is read just before it.",
        "  initial begin",
        f"    $readmemb(\"{os.path.abspath(stimulus)}\", stimulus);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{SHIFT_PERIOD_NS - 1} $display(\"SO %0d %b\", cycle, scan_out);",
        "      #1;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def simulate(netlist_path, netlist, library, chains, args):
    width = netlist.port_width("scan_in")
    patterns = {chain.index: chain_pattern(chain, args.margin) for chain in chains if chain.complete}
    cycles = max(len(patterns[index]) + chains[index].length for index in patterns) + args.margin
    stimulus = os.path.join(args.work, "stimulus.mem")
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            word = ["0"] * width
            for index, pattern in patterns.items():
                if cycle < len(pattern):
                    word[width - 1 - index] = str(pattern[cycle])
            out.write("".join(word) + "\n")
    testbench = write_testbench(netlist, args.work, stimulus, cycles, args.top)

    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", testbench,
               *library.files, os.path.abspath(netlist_path)]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {compile_log}")
    sim_log = os.path.join(args.work, "simulation.log")
    with open(sim_log, "w") as log:
        result = run_with_limit(["vvp", "-n", binary], log)
    output = open(sim_log).read().splitlines()
    if result.returncode != 0 or "SHIFT DONE" not in output:
        raise CheckError(f"simulation did not finish, see {sim_log}")

    observed = {}
    for line in output:
        if line.startswith("SO "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = bits
    if len(observed) != cycles:
        raise CheckError(f"simulation printed {len(observed)} of {cycles} cycles, see {sim_log}")

    for index, pattern in patterns.items():
        chain = chains[index]
        column = [observed[cycle][width - 1 - index] for cycle in range(cycles)]
        # After edge k the last flop holds the bit applied before edge k - length + 1.
        for cycle in range(chain.length - 1, cycles):
            source = cycle - chain.length + 1
            applied = pattern[source] if source < len(pattern) else 0
            expected = str(applied ^ chain.parity)
            seen = column[cycle]
            if seen not in "01":
                chain.unknown += 1
            if seen != expected:
                chain.mismatches.append((cycle, expected, seen))
        chain.measured = measure(column, pattern)
    return cycles


def measure(column, pattern):
    """Latency and polarity from the lone pulse of the walking one."""
    runs = []
    start = 0
    for cycle in range(1, len(column) + 1):
        if cycle == len(column) or column[cycle] != column[start]:
            runs.append((start, cycle - start, column[start]))
            start = cycle
    pulses = [run for run in runs[1:-1] if run[1] == 1 and run[2] in "01"]
    if len(pulses) != 1:
        return None
    pulse_in = max(cycle for cycle, bit in enumerate(pattern) if bit)
    position, _, value = pulses[0]
    return position - pulse_in + 1, int(value == "0")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(chains, domains, graph, traced):
    failed = False
    print(f"{'chain':>5}  {'clock':<8} {'length':>6} {'polarity':<9} {'buffers':>7}  "
          f"{'latency':>7}  {'shift':<28} result")
    for chain in chains:
        clocks = ",".join(sorted(chain.clocks)) or "-"
        planned = domains.get(chain.index, "no clock")
        if chain.complete and chain.clocks != {planned}:
            chain.problems.append(f"clock {clocks}, planned {planned}")
        if not chain.complete:
            shift = "not simulated"
        elif chain.mismatches:
            cycle, expected, seen = chain.mismatches[0]
            shift = f"{len(chain.mismatches)} bad, cycle {cycle}: {seen}!={expected}"
        else:
            shift = "pattern out"
        if chain.unknown:
            chain.problems.append(f"{chain.unknown} unknown bits at scan_out")
        polarity = "-" if not chain.complete else ("inverted" if chain.parity else "true")
        latency = "-"
        if chain.measured:
            measured, inverted = chain.measured
            latency = f"{measured}{'i' if inverted else ''}"
        ok = chain.complete and not chain.problems and not chain.mismatches and chain.length > 0
        failed |= not ok
        print(f"{chain.index:>5}  {clocks:<8} {chain.length:>6} {polarity:<9} {chain.path_cells:>7}  "
              f"{latency:>7}  {shift:<28} {'pass' if ok else 'FAIL'}")
        for problem in chain.problems:
            print(f"       {problem}")

    scan_flops = {name for name in graph.netlist.instances if graph.cell_of(name).kind == "scan_flop"}
    plain_flops = sorted(name for name in graph.netlist.instances if graph.cell_of(name).kind == "flop")
    stray = [name for name in plain_flops if RESET_SYNC_MARK not in name]
    unchained = scan_flops - traced
    print()
    print(f"scan flops {len(scan_flops)}, on chains {len(traced & scan_flops)}; plain flops {len(plain_flops)}, "
          f"{len(plain_flops) - len(stray)} of them in reset synchronizers (*{RESET_SYNC_MARK}*)")
    if unchained:
        failed = True
        print(f"FAIL: {len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    if stray:
        failed = True
        print(f"FAIL: {len(stray)} plain flops outside the reset synchronizers, such as {stray[0]}")
    if len([chain for chain in chains if chain.complete]) < MIN_CHAINS:
        failed = True
        print(f"FAIL: fewer than {MIN_CHAINS} complete chains")
    return failed


def main():
    args = parse_arguments()
    started = time.time()
    os.chdir(ROOT)
    try:
        require_files([args.netlist])
        models = []
        for pattern in args.models:
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise CheckError(f"no macro models match {pattern}")
            models += matches
        os.makedirs(args.work, exist_ok=True)
        domains = expected_domains(args.domains, MIN_CHAINS)
        netlist_path = args.netlist
        if netlist_path.endswith(".odb"):
            netlist_path = netlist_from_database(netlist_path, args.work)
        library = Library(args.work, models)
        netlist = Netlist(netlist_path, args.top)
        for port in ("scan_in", "scan_out", "scan_en", "test_mode", *CLOCK_PORTS):
            if port not in netlist.ports:
                raise CheckError(f"netlist has no port {port}")
        graph = Graph(netlist, library)
        ports = min(netlist.port_width("scan_in"), netlist.port_width("scan_out"))
        tracer = Tracer(graph)
        chains = [tracer.trace(index) for index in range(max(ports, MIN_CHAINS))]
        traced = {flop for chain in chains for flop in chain.flops}
        print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {ports} scan ports")
        cycles = 0
        if any(chain.complete for chain in chains):
            cycles = simulate(netlist_path, netlist, library, chains, args)
        print(f"shift simulation: Icarus, {cycles} cycles of {SHIFT_PERIOD_NS} ns, "
              f"scan_en=1 test_mode=1, resets inactive")
        print()
        failed = report(chains, domains, graph, traced)
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"SCAN SHIFT FAIL ({time.time() - started:.0f} s)")
        return 1
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
