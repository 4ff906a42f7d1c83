#!/usr/bin/env bash
# ==============================================================================
# diff_run.sh    Builds and runs the release 1.1 differential simulation
# ==============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

release=ec11190
prefix=r11_
out=build/diff
current=$root
only=""
jobs=3
run_seconds=300

fail() {
    echo "DIFF ERROR: $*" >&2
    exit 1
}

usage() {
    echo "usage: tb/diff/diff_run.sh [--current DIR] [--out DIR] [--only 'RUN ...']" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --current) [ $# -ge 2 ] || usage; current=$(cd "$2" 2>/dev/null && pwd) || fail "no folder $2"; shift 2 ;;
        --out)     [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        --only)    [ $# -ge 2 ] || usage; only=$2; shift 2 ;;
        *)         usage ;;
    esac
done

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Name, then plusargs. The random_state runs start both designs from
# random flop and memory contents instead of zeros, each design its own.
random_state="+random_state +verilator+rand+reset+2 +verilator+seed+"
runs=(
    "case=workload                   +test=case +case=workload +seed=1"
    "case=detect                     +test=case +case=detect +seed=2"
    "case=regions                    +test=case +case=regions +seed=3"
    "case=table_full                 +test=case +case=table_full +seed=4"
    "case=bucket_full                +test=case +case=bucket_full +seed=5"
    "case=long                       +test=case +case=long +seed=6"
    "case=overflow                   +test=case +case=overflow +seed=7"
    "case=span_queue                 +test=case +case=span_queue +seed=8"
    "case=banks                      +test=case +case=banks +seed=9"
    "case=short_tracks               +test=case +case=short_tracks +seed=10"
    "case=workload,random_state      +test=case +case=workload +seed=11 ${random_state}11"
    "case=detect,random_state        +test=case +case=detect +seed=12 ${random_state}12"
    "case=regions,random_state       +test=case +case=regions +seed=13 ${random_state}13"
    "case=table_full,random_state    +test=case +case=table_full +seed=14 ${random_state}14"
    "case=bucket_full,random_state   +test=case +case=bucket_full +seed=15 ${random_state}15"
    "case=long,random_state          +test=case +case=long +seed=16 ${random_state}16"
    "case=overflow,random_state      +test=case +case=overflow +seed=17 ${random_state}17"
    "case=span_queue,random_state    +test=case +case=span_queue +seed=18 ${random_state}18"
    "case=banks,random_state         +test=case +case=banks +seed=19 ${random_state}19"
    "case=short_tracks,random_state  +test=case +case=short_tracks +seed=20 ${random_state}20"
    "regs,seed=21                    +test=regs +seed=21 +accesses=5000"
    "regs,seed=22                    +test=regs +seed=22 +accesses=5000 +ready_percent=100"
    "regs,seed=23                    +test=regs +seed=23 +accesses=5000 +ready_percent=10"
    "regs,seed=24                    +test=regs +seed=24 +accesses=5000"
    "regs,seed=25,random_state       +test=regs +seed=25 +accesses=5000 ${random_state}25"
    "regs,seed=26,random_state       +test=regs +seed=26 +accesses=5000 ${random_state}26"
    "resets,seed=31                  +test=resets +case=detect +seed=31"
    "resets,seed=32                  +test=resets +case=regions +seed=32"
    "resets,seed=33                  +test=resets +case=banks +seed=33"
    "resets,seed=34,random_state     +test=resets +case=bucket_full +seed=34 ${random_state}34"
    "resets,seed=35,random_state     +test=resets +case=detect +seed=35 ${random_state}35"
    "saturate                        +test=saturate +seed=41"
    "flush_release                   +test=flush_release +seed=42"
)

selected=()
for entry in "${runs[@]}"; do
    name=${entry%% *}
    if [ -z "$only" ] || [[ " $only " == *" $name "* ]]; then
        selected+=("$entry")
    fi
done
for name in $only; do
    found=0
    for entry in "${runs[@]}"; do
        [ "${entry%% *}" = "$name" ] && found=1
    done
    [ $found -eq 1 ] || fail "no run named $name"
done

# ------------------------------------------------------------------------------
# Release 1.1 copy
# ------------------------------------------------------------------------------
command -v git >/dev/null || fail "git is not installed, so release 1.1's RTL cannot be taken from commit $release"
command -v verilator >/dev/null || fail "verilator is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
command -v perl >/dev/null || fail "perl is not installed"
git -C "$root" rev-parse --verify --quiet "$release^{commit}" >/dev/null \
    || fail "commit $release (release 1.1) is not in the repository at $root"

mkdir -p "$out"
out=$(cd "$out" && pwd)
reference=$out/release_1_1
rm -rf "$reference"
mkdir -p "$reference"

release_list=$(git -C "$root" show "$release:design.json" \
    | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))') \
    || fail "cannot read the file list of $release:design.json"
reference_files=()
for file in $release_list; do
    target=$reference/$(basename "$file")
    git -C "$root" show "$release:$file" > "$target" || fail "cannot read $release:$file"
    reference_files+=("$target")
done

# Every module and package of the copy takes the prefix. Macro models and
# the clock gate cell are declared elsewhere and stay shared.
names=$(sed -n 's/^[[:space:]]*\(module\|package\|interface\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' \
    "${reference_files[@]}" | sort -u)
[ -n "$names" ] || fail "no module found in release 1.1's RTL"
pattern=$(echo $names | tr ' ' '|')
perl -pi -e "s/\\b($pattern)\\b/${prefix}\$1/g" "${reference_files[@]}" || fail "renaming failed"
for name in $names; do
    grep -Eq "^[[:space:]]*(module|package|interface)[[:space:]]+$prefix$name\\b" "${reference_files[@]}" \
        || fail "declaration of $name was not renamed"
    if grep -Eq "(^|[^A-Za-z0-9_\$])$name([^A-Za-z0-9_\$]|\$)" "${reference_files[@]}"; then
        fail "$name is still named without the prefix in the copy"
    fi
done
grep -Eq "^[[:space:]]*module[[:space:]]+${prefix}msd\\b" "${reference_files[@]}" || fail "no top ${prefix}msd in the copy"
echo "release 1.1 ($release): $(echo $names | wc -w) modules and packages renamed with $prefix in $reference"

# ------------------------------------------------------------------------------
# Current RTL
# ------------------------------------------------------------------------------
[ -f "$current/design.json" ] || fail "no design.json in $current"
current_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$current/design.json") || fail "cannot read the file list of $current/design.json"
current_files=()
for file in $current_list; do
    [ -f "$current/$file" ] || fail "missing $current/$file"
    current_files+=("$current/$file")
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
start=$(date +%s)
verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module diff_tb \
    tb/unit/top_icg_model.sv rtl/macros/*.sv "${current_files[@]}" "${reference_files[@]}" \
    tb/diff/diff_tb.sv --Mdir "$out/obj" -o Vdiff_tb > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; fail "build failed, see $out/build.log"; }
[ -x "$out/obj/Vdiff_tb" ] || fail "no simulator built in $out/obj"
echo "built in $(( $(date +%s) - start )) s: $out/obj/Vdiff_tb"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
rm -rf "$out/runs"
mkdir -p "$out/runs"

run_one() {
    local name=$1
    shift
    local log=$out/runs/$name.log
    local begin end
    begin=$(date +%s.%N)
    timeout "$run_seconds" "$out/obj/Vdiff_tb" +cases="$root/tests/cases" "$@" > "$log" 2>&1
    echo $? > "$log.rc"
    end=$(date +%s.%N)
    echo "$begin $end" > "$log.time"
}

index=0
for entry in "${selected[@]}"; do
    read -r name arguments <<< "$entry"
    # shellcheck disable=SC2086
    run_one "$name" $arguments &
    index=$((index + 1))
    if [ $index -ge $jobs ]; then
        wait -n
        index=$((index - 1))
    fi
done
wait

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
passed=0
failed=0
differing=0
for entry in "${selected[@]}"; do
    name=${entry%% *}
    log=$out/runs/$name.log
    rc=$(cat "$log.rc" 2>/dev/null || echo none)
    seconds=$(awk '{ printf "%.1f", $2 - $1 }' "$log.time" 2>/dev/null || echo "?")
    result=$(grep -o 'DIFF \(PASS\|FAIL\).*' "$log" 2>/dev/null | tail -n 1)
    verdict=FAIL
    if [ "$rc" = 0 ] && [ "$(grep -c '^DIFF PASS' "$log")" -eq 1 ] \
        && ! grep -q 'DIFF \(FAIL\|MISMATCH\|ERROR\)' "$log"; then
        verdict=pass
    elif [ "$rc" = 124 ]; then
        result="timed out after $run_seconds s"
    elif [ -z "$result" ]; then
        result="no result line, exit status $rc"
    fi
    if [ $verdict = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        grep -q '^DIFF MISMATCH' "$log" 2>/dev/null && differing=$((differing + 1))
        grep 'DIFF \(MISMATCH\|ERROR\)' "$log" 2>/dev/null | head -n 3 | sed 's/^/      /'
    fi
    printf '%-4s  %-31s %7s s  %s\n' "$verdict" "$name" "$seconds" "$result"
done
echo "DIFF TOTAL: $passed of ${#selected[@]} runs passed, $failed failed ($differing with output mismatches), $(( $(date +%s) - start )) s with the build (logs in $out/runs)"
[ $failed -eq 0 ] && [ $passed -eq ${#selected[@]} ] && [ $passed -gt 0 ]
