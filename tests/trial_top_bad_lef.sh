#!/usr/bin/env bash
# ==============================================================================
# trial_top_bad_lef.sh    trial-top must fail on pins cleared by one pitch
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

flow_build=${1:-build/flow}
abstract=${TRIAL_LEF:-$flow_build/views/${VIEW_NAME:-msd}.lef}
work=$flow_build/trial_top_bad
rm -rf "$work"
mkdir -p "$work"
[ -f "$abstract" ] || { echo "missing input: $abstract"; exit 1; }

# ------------------------------------------------------------------------------
# Abstract with the M4 pins cleared by one pitch only
# ------------------------------------------------------------------------------
# A frame of obstruction from 48 to 72 nm around each M4 pin. The release 1.0
# abstract, whose obstruction covers the pins, routes in this top.
python3 - "$abstract" "$work/msd.lef" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
width = float(re.search(r"SIZE\s+(\S+)\s+BY", text).group(1))
frame = []
for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
    if "USE SIGNAL" not in pin.group(2):
        continue
    for x1, y1, x2, y2 in re.findall(r"LAYER M4 ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2)):
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        for rect in ((x1 - 0.072, y2 + 0.048, x2 + 0.072, y2 + 0.072),
                     (x1 - 0.072, y1 - 0.072, x2 + 0.072, y1 - 0.048),
                     (x1 - 0.072, y1 - 0.048, x1 - 0.048, y2 + 0.048),
                     (x2 + 0.048, y1 - 0.048, x2 + 0.072, y2 + 0.048)):
            left, right = max(rect[0], 0.0), min(rect[2], width)
            if left < right:
                frame.append(f"     RECT  {left:.3f} {rect[1]:.3f} {right:.3f} {rect[3]:.3f} ;")
start = text.index("\n    LAYER M4 ;", text.index("\n  OBS")) + len("\n    LAYER M4 ;")
text = text[:start] + "\n" + "\n".join(frame) + text[start:]
open(sys.argv[2], "w").write(text)
PY

# ------------------------------------------------------------------------------
# Trial must stop on the router's missing access point
# ------------------------------------------------------------------------------
if FLOW_DIR=flow SETTINGS=${SETTINGS:-flow/settings.tcl} BUILD_DIR=$work TRIAL_LEF=$work/msd.lef THREADS=2 \
    openroad -no_init -no_splash -exit flow/scripts/trial_top.tcl > "$work/trial_top.log" 2>&1; then
    echo "FAIL trial_top passed pins cleared by one pitch"
    exit 1
fi
if [ -f "$work/reports/trial_top.txt" ] && grep -q "^trial_top: PASS" "$work/reports/trial_top.txt"; then
    echo "FAIL trial_top wrote a passing report for pins cleared by one pitch"
    exit 1
fi
if ! grep -q "DRT-0073" "$work/trial_top.log"; then
    echo "FAIL trial_top failed without the router's DRT-0073"
    tail -n 5 "$work/trial_top.log"
    exit 1
fi
grep -m 1 "DRT-0073" "$work/trial_top.log"
echo "PASS trial_top fails on pins cleared by one pitch"
