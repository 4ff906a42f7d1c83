#!/bin/bash
# ==============================================================================
# floorplan_bad_input.sh    Floorplan check must reject a wrong pin side
# ==============================================================================
# Plants one fault in a copy of the flow settings (the defect-list pins
# planned on the west edge) and expects scripts/check_floorplan.tcl to fail
# on the placed database with exactly that rule.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${CHECK_DB:-build/flow/4_1_gpl.odb}
if [ ! -f "$database" ]; then
    echo "floorplan_bad_input: $database missing (run make gpl first)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed -E 's/^(\s*dl_\*\s+)east/\1west/' flow/settings.tcl > "$work/settings.tcl"
if ! grep -Eq '^\s*dl_\*\s+west' "$work/settings.tcl"; then
    echo "floorplan_bad_input: could not plant the fault in the settings copy"
    exit 1
fi

if SETTINGS="$work/settings.tcl" BUILD_DIR="$work" FLOW_DIR=flow THREADS=${THREADS:-8} \
   OUTLINE=${OUTLINE:-flow/outline.tcl} CHECK_DB="$database" CHECK_STAGE=${CHECK_STAGE:-gpl} \
   openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    echo "FAIL floorplan_bad_input: the check passed with dl_* planned on the west edge"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! grep -q "^FAIL pins-side" "$work/check.log"; then
    echo "FAIL floorplan_bad_input: the check failed, but not on the pin side"
    tail -n 20 "$work/check.log"
    echo "0 passed, 1 failed"
    exit 1
fi
grep "^FAIL" "$work/check.log"
echo "PASS floorplan_bad_input: the check rejects dl_* on the west edge"
echo "1 passed, 0 failed"
