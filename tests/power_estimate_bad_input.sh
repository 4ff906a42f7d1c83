#!/usr/bin/env bash
# ==============================================================================
# power_estimate_bad_input.sh    power_estimate must fail on bad activity
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# A finished estimate of the database gives the simulation that is spoiled here.
odb=${1:-build/flow/6_groute.odb}
good=${2:-build/power_estimate/6_groute}
work=build/power_estimate/bad_input
for file in "$odb" "$good/netlist.sha256" "$good/simulation.log" "$good/activity.saif"; do
    [ -f "$file" ] || { echo "missing input: $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Spoiled simulations
# ------------------------------------------------------------------------------
# failed_bench: the workload run ends in BENCH FAIL instead of BENCH PASS.
# scan_toggled: test_mode toggles, which the inserted ports must not.
# sparse_activity: nine in ten of the design's nets are left out of the SAIF
# (the held scan ports stay).
for case in failed_bench scan_toggled sparse_activity; do
    mkdir -p "$work/$case"
    cp "$good/netlist.sha256" "$work/$case/"
done
cp "$good/activity.saif" "$work/failed_bench/"
sed 's/^BENCH PASS$/BENCH FAIL: 1 checks failed in run workload/' "$good/simulation.log" \
    > "$work/failed_bench/simulation.log"
cp "$good/simulation.log" "$work/scan_toggled/"
cp "$good/simulation.log" "$work/sparse_activity/"
python3 - "$good/activity.saif" "$work" <<'EOF'
import re, sys
source, work = sys.argv[1:3]
lines = open(source).read().split("\n")
path, in_net, design = [], False, []
for index, line in enumerate(lines):
    stripped = line.strip()
    if stripped.startswith("(INSTANCE "):
        path.append(stripped.split()[1])
        in_net = False
    elif stripped == "(NET":
        in_net = True
    elif stripped == ")":
        if in_net:
            in_net = False
        elif path:
            path.pop()
    elif in_net and path == ["power_top", "bench", "dut"]:
        design.append(index)
if len(design) < 1000:
    sys.exit(f"{source}: only {len(design)} design nets found")
toggled = list(lines)
hits = 0
for index in design:
    if re.match(r"\s*\(test_mode ", lines[index]):
        toggled[index] = re.sub(r"\(TC \d+\)", "(TC 2)", lines[index])
        hits += 1
if hits != 1:
    sys.exit(f"{source}: {hits} entries for test_mode")
open(f"{work}/scan_toggled/activity.saif", "w").write("\n".join(toggled))
kept = set(design[::10]) | {index for index in design if re.match(r"\s*\((scan_en|test_mode) ", lines[index])}
sparse = [line for index, line in enumerate(lines) if index not in design or index in kept]
open(f"{work}/sparse_activity/activity.saif", "w").write("\n".join(sparse))
EOF

# ------------------------------------------------------------------------------
# Each must fail, with its own reason
# ------------------------------------------------------------------------------
expect_fail() {
    local case=$1 pattern=$2
    if python3 scripts/power_estimate.py --odb "$odb" --parasitics placement \
        --activity-from "$work/$case" --work "$work/$case/estimate" > "$work/$case.log" 2>&1; then
        echo "FAIL power_estimate passed with $case"
        exit 1
    fi
    if ! grep -q "$pattern" "$work/$case.log"; then
        echo "FAIL power_estimate failed on $case without '$pattern':"
        tail -n 3 "$work/$case.log"
        exit 1
    fi
    echo "pass $case: $(grep '^FAIL' "$work/$case.log" | head -n 1)"
}

expect_fail failed_bench "^FAIL: workload run failed on the netlist"
expect_fail scan_toggled "^FAIL: test_mode was not held at 0"
expect_fail sparse_activity "^FAIL: activity of .* came from the simulation, under 95%"
echo "PASS power_estimate_bad_input"
