#!/usr/bin/env bash
# ==============================================================================
# xcheck_bad_reset.sh    xcheck must fail without the dl_valid reset
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

inputs=(--signoff-config "${SIGNOFF_CONFIG:-signoff/msd.toml}" --flow-build "${FLOW_BUILD:-build/flow}")
netlist=${1:-$(python3 scripts/scan_shift_netlist.py synth "${inputs[@]}")}
design=${2:-design.json}
work=${OWNCHECK_DIR:-build/owncheck}/xcheck_bad
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Reset connection of the dl_valid flop
# ------------------------------------------------------------------------------
# The synchronous reset is logic in front of D. The reset connection is the
# gate input nearest to D whose cone holds nothing but reset sources (the
# reset ports, test_mode and the reset synchronizer flops). Its released value
# is read from a short simulation, and the copy ties the pin to that value.
python3 - "$netlist" "$work" <<'EOF'
import os, re, subprocess, sys
from collections import deque
sys.path.insert(0, "scripts")
from scan_shift_netlist import Graph, Library, Netlist

source, work = sys.argv[1:3]
if not os.path.isfile(source):
    sys.exit(f"missing input: {source}")
library = Library(work, sorted(os.path.join("rtl/macros", name) for name in os.listdir("rtl/macros")))
netlist = Netlist(source, "msd")
graph = Graph(netlist, library)
RESET_PORTS = {"rst_n", "rp_rst_n"}

# Flop behind dl_valid
net = graph.find("dl_valid")
while True:
    instance, pin = graph.driver[net]
    cell = graph.cell_of(instance)
    if cell.kind not in ("buffer", "inverter"):
        break
    net = graph.net_of(instance, cell.inputs()[0])
if cell.kind not in ("flop", "scan_flop"):
    sys.exit(f"dl_valid comes from {cell.name} {instance}, not a flop")
flop = instance

# Nets whose cone holds reset sources alone: True, False, or None for
# constants and test_mode
pure = {}
def reset_only(net):
    if net is None:
        return False
    if net in pure:
        return pure[net]
    pure[net] = False
    driver = graph.driver.get(net)
    result = False
    if net.startswith("const_"):
        result = None
    elif driver is not None:
        if driver[0] == "port":
            result = None if driver[1] == "test_mode" else driver[1] in RESET_PORTS
        else:
            cell = graph.cell_of(driver[0])
            if cell.kind == "flop" and "RESETN" in cell.pins:
                result = True
            elif cell.kind in ("logic", "buffer", "inverter"):
                inputs = [reset_only(graph.net_of(driver[0], pin)) for pin in cell.inputs()]
                result = False if False in inputs else (True if True in inputs else None)
    pure[net] = result
    return result

# Nearest reset pin in the D cone
queue = deque([graph.net_of(flop, "D")])
seen = set()
victim = None
while queue and victim is None:
    net = queue.popleft()
    if net in seen or net is None:
        continue
    seen.add(net)
    driver = graph.driver.get(net)
    if driver is None or driver[0] == "port":
        continue
    cell = graph.cell_of(driver[0])
    if cell.kind not in ("logic", "buffer", "inverter"):
        continue
    for pin in cell.inputs():
        source_net = graph.net_of(driver[0], pin)
        if reset_only(source_net) is True and reset_only(net) is not True:
            victim = (driver[0], pin, source_net)
            break
        queue.append(source_net)
if victim is None:
    sys.exit(f"no reset connection found in the D cone of {flop}")
instance, pin, reset_net = victim


def reference(key):
    match = re.fullmatch(r"(.*)\[(\d+)\]", key)
    if match and match.group(1) in netlist.ranges:
        return f"dut.{key}"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", key):
        return f"dut.{key}"
    return f"dut.\\{key} "

# Released value of the reset net
ports = []
for port, direction in netlist.ports.items():
    width = netlist.port_width(port)
    vector = f"[{width - 1}:0] " if port in netlist.ranges else ""
    kind = "reg" if direction == "input" else "wire"
    ports.append((f"  {kind} {vector}{port}" + (" = '0;" if direction == "input" else ";"), port))
bench = os.path.join(work, "probe_tb.v")
with open(bench, "w") as out:
    out.write("`timescale 1ns/1ps\nmodule probe_tb;\n")
    out.write("\n".join(line for line, _ in ports) + "\n")
    out.write("  msd dut (" + ", ".join(f".{port}({port})" for _, port in ports) + ");\n")
    out.write("  always #1 clk = ~clk;\n  always #2 rp_clk = ~rp_clk;\n")
    out.write("  initial begin\n    #10 rst_n = 1; rp_rst_n = 1;\n")
    out.write(f"    #40 $display(\"PROBE %b\", {reference(reset_net)});\n    $finish;\n  end\nendmodule\n")
subprocess.run(["iverilog", "-g2012", "-o", os.path.join(work, "probe.vvp"), "-s", "probe_tb", bench,
                *library.files, source], check=True, capture_output=True)
result = subprocess.run(["vvp", "-n", os.path.join(work, "probe.vvp")], check=True,
                        capture_output=True, text=True)
value = re.search(r"PROBE (\S+)", result.stdout).group(1)
if value not in ("0", "1"):
    sys.exit(f"released value of {reset_net} is {value}")

# Copy with the pin tied
text = open(source).read()
names = [re.escape(instance)] + ([re.escape("\\" + instance) + r"\s"] if not instance.isidentifier() else [])
header = re.compile(r"\n\s*\w+\s+(?:" + "|".join(names) + r")\s*\(")
match = header.search(text)
end = text.index(";", match.end())
block, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b{value})", text[match.end():end])
if count != 1:
    sys.exit(f"pin {pin} of {instance} not found")
with open(os.path.join(work, "no_reset.v"), "w") as out:
    out.write(text[:match.end()] + block + text[end:])
print(f"dl_valid flop {flop}: reset pin {pin} of {graph.cell_of(instance).name} {instance} "
      f"(net {reset_net}) tied to its released value {value}")
EOF

# ------------------------------------------------------------------------------
# The good netlist passes dl_valid, the copy fails it
# ------------------------------------------------------------------------------
row() { grep -m1 -E "^  dl_valid " "$1" || true; }

python3 scripts/xcheck.py "$netlist" --design "$design" --skip-rtl --work "$work/good" >"$work/good.log" 2>&1 || true
python3 scripts/xcheck.py "$work/no_reset.v" --design "$design" --skip-rtl --work "$work/bad" >"$work/bad.log" 2>&1 \
    && bad_status=0 || bad_status=$?

echo "good: $(row "$work/good.log")"
echo "bad:  $(row "$work/bad.log")"
if row "$work/good.log" | grep -q " pass$" && [ "$bad_status" -ne 0 ] \
        && row "$work/bad.log" | grep -q " FAIL$" && grep -q "XCHECK FAIL" "$work/bad.log"; then
    echo "BAD RESET TEST PASS"
else
    echo "BAD RESET TEST FAIL (see $work/good.log and $work/bad.log)"
    exit 1
fi
