#!/usr/bin/env bash
# ==============================================================================
# scan_shift_bad_chain.sh    scan_shift must fail on broken chains
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

inputs=(--signoff-config "${SIGNOFF_CONFIG:-signoff/msd.toml}" --flow-build "${FLOW_BUILD:-build/flow}")
netlist=${1:-$(python3 scripts/scan_shift_netlist.py odb "${inputs[@]}")}
work=${OWNCHECK_DIR:-build/owncheck}/scan_shift_bad
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------
# Copy one: chain 5 is cut in the middle (a scan input tied low).
# Copy two: one flop of chain 9 has its scan enable tied low, so the chain
# still traces but loses the pattern in simulation.
python3 - "$netlist" "$work" <<'EOF'
import os, re, sys
sys.path.insert(0, "scripts")
import scan_shift
from scan_shift_netlist import Graph, Library, Netlist, netlist_from_database

source, work = sys.argv[1:3]
if not os.path.isfile(source):
    sys.exit(f"missing input: {source}")
if source.endswith(".odb"):
    source = netlist_from_database(source, work)
library = Library(work, sorted(os.path.join("rtl/macros", name) for name in os.listdir("rtl/macros")))
graph = Graph(Netlist(source, "msd"), library)
tracer = scan_shift.Tracer(graph)
text = open(source).read()


def retie(text, instance, pin, value):
    names = [re.escape(instance)] + ([re.escape("\\" + instance) + r"\s"] if not instance.isidentifier() else [])
    header = re.compile(r"\n\s*\w+\s+(?:" + "|".join(names) + r")\s*\(")
    match = header.search(text)
    if not match:
        sys.exit(f"instance {instance} not found in the netlist text")
    end = text.index(";", match.end())
    block, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", text[match.end():end])
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text[:match.end()] + block + text[end:]


for chain_index, pin, name in ((5, "SI", "cut_chain.v"), (9, "SE", "stuck_enable.v")):
    chain = tracer.trace(chain_index)
    if not chain.complete or chain.length < 4:
        sys.exit(f"chain {chain_index} of the good netlist is not usable for the edit")
    victim = chain.flops[chain.length // 2]
    print(f"{name}: {pin} of {victim} (chain {chain_index}, flop {chain.length // 2}) tied to 0")
    with open(os.path.join(work, name), "w") as out:
        out.write(retie(text, victim, pin, "1'b0"))
EOF

# ------------------------------------------------------------------------------
# Both copies must fail, each on its own chain
# ------------------------------------------------------------------------------
status=0
expect_failure() {
    local copy=$1 pattern=$2
    local log=$work/${copy%.v}.log
    if python3 scripts/scan_shift.py "$work/$copy" --work "$work/run_${copy%.v}" >"$log" 2>&1; then
        echo "NOT DETECTED: scan_shift passed on $copy"
        status=1
    elif grep -Eq "$pattern" "$log" && grep -q "SCAN SHIFT FAIL" "$log"; then
        echo "detected: $copy"
        grep -E "$pattern" "$log" | head -3
    else
        echo "WRONG FAILURE on $copy, see $log"
        status=1
    fi
}
expect_failure cut_chain.v    "^ +5 .*FAIL"
expect_failure stuck_enable.v "^ +9 .* bad, cycle .*FAIL"

if [ $status -eq 0 ]; then
    echo "BAD CHAIN TEST PASS"
else
    echo "BAD CHAIN TEST FAIL"
fi
exit $status
