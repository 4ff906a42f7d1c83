#!/usr/bin/env bash
# ==============================================================================
# lef_compare_moved_pin.sh    lef_compare must fail on a moved pin
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

reference=${1:-views/msd_release_1_1.lef}
work=build/owncheck/lef_compare_bad
rm -rf "$work"
mkdir -p "$work"
[ -f "$reference" ] || { echo "missing input: $reference"; exit 1; }

# ------------------------------------------------------------------------------
# Reference against itself
# ------------------------------------------------------------------------------
if ! python3 scripts/lef_compare.py "$reference" "$reference" > "$work/same.txt"; then
    echo "FAIL lef_compare failed $reference against itself"
    cat "$work/same.txt"
    exit 1
fi

# ------------------------------------------------------------------------------
# Bad copies
# ------------------------------------------------------------------------------
# moved_pin.lef: clk one M4 track (48 nm) north. unparsed.lef: a SHAPE
# statement in the clk pin, which the compare does not read.
python3 - "$reference" "$work" <<'PY'
import re
import sys

reference, work = sys.argv[1:3]
text = open(reference).read()
pin = re.search(r"\n  PIN clk\n.*?\n  END clk\n", text, re.S)
if pin is None:
    sys.exit(f"no PIN clk in {reference}")
rect = re.search(r"LAYER M4 ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
if rect is None:
    sys.exit(f"clk has no M4 rectangle in {reference}")
x1, y1, x2, y2 = (float(value) for value in rect.groups())
corners = f"{x1:g} {y1 + 0.048:.3f} {x2:g} {y2 + 0.048:.3f}"
start = pin.start() + rect.start(1)
end = pin.start() + rect.end(4)
open(f"{work}/moved_pin.lef", "w").write(text[:start] + corners + text[end:])
print(f"moved_pin.lef: clk {' '.join(rect.groups())} -> {corners}")

marker = pin.start() + pin.group(0).index("    USE SIGNAL ;\n") + len("    USE SIGNAL ;\n")
open(f"{work}/unparsed.lef", "w").write(text[:marker] + "    SHAPE ABUTMENT ;\n" + text[marker:])
PY

# ------------------------------------------------------------------------------
# Each copy must fail and say why
# ------------------------------------------------------------------------------
status=0
expect_failure() {
    local copy=$1 pattern=$2
    if python3 scripts/lef_compare.py "$reference" "$work/$copy" > "$work/${copy%.lef}.txt"; then
        echo "NOT DETECTED: lef_compare passed $copy"
        status=1
    elif grep -Eq "$pattern" "$work/${copy%.lef}.txt" && grep -q "^lef_compare: FAIL" "$work/${copy%.lef}.txt"; then
        echo "detected: $copy"
        grep -E "$pattern" "$work/${copy%.lef}.txt"
    else
        echo "WRONG FAILURE on $copy, see $work/${copy%.lef}.txt"
        status=1
    fi
}
expect_failure moved_pin.lef "^FAIL pin clk: M4 RECT .* only in "
expect_failure unparsed.lef  "^FAIL .*unparsed statement in PIN clk: SHAPE ABUTMENT"

if [ $status -eq 0 ]; then
    echo "PASS lef_compare fails on a moved pin and on an unparsed statement"
else
    echo "FAIL lef_compare missed a bad abstract"
fi
exit $status
