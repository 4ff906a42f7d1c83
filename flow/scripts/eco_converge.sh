#!/bin/bash
# ==============================================================================
# eco_converge.sh    Checks the ECO route and routes marker nets again
# ==============================================================================
set -euo pipefail

build=$BUILD_DIR
scripts=${FLOW_DIR:?}/scripts
logs=$build/logs
reports=$build/reports
rounds=${ECO_CHECK_ROUNDS:-3}
[[ $rounds =~ ^[0-9]+$ ]] || { echo "eco_converge: ECO_CHECK_ROUNDS=$rounds is no count of rounds"; exit 1; }
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
route_threads=${ROUTE_THREADS:-${THREADS:?}}
summary=$reports/9_eco_checked.txt
routed=$build/9_eco_checked_routed_nets.txt
mkdir -p "$logs" "$reports"

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Elapsed time and peak memory of one session, from its /usr/bin/time file
session_usage() {
    awk -F': ' '/Elapsed \(wall clock\)/ { time = $2 }
                /Maximum resident set size/ { gb = $2 / 1048576 }
                END { if (time == "" || gb == "") { print "eco_converge: no time or memory in " FILENAME > "/dev/stderr"; exit 1 }
                      printf "%-10s %7.2f", time, gb }' "$1"
}

# One value of a check's count file
count() {
    awk -v key="$2" '$1 == key { print $2; found = 1 }
                     END { if (!found) { print "eco_converge: no " key " in " FILENAME > "/dev/stderr"; exit 1 } }' "$1"
}

check() {
    local database=$1
    rm -f "$build/${database}_markers.txt"
    ECO_CHECK_INPUT=$database ECO_CHECK_NETS=$routed \
        /usr/bin/time -v -o "$logs/${database}_markers_time.txt" \
        $openroad "$scripts/eco_check.tcl" > "$logs/${database}_markers.log" 2>&1 || {
        tail -n 5 "$logs/${database}_markers.log"
        echo "eco_converge: the check of $database.odb failed (see $logs/${database}_markers.log)"
        exit 1
    }
    local nets used router
    markers=$(count "$build/${database}_markers.txt" markers)
    nets=$(count "$build/${database}_markers.txt" nets_checked)

    # The router's own markers against held wires count too.
    [ -f "$build/${database}_router_marker_nets.txt" ] || { echo "eco_converge: missing $build/${database}_router_marker_nets.txt"; exit 1; }
    router=$(grep -cv '^#' "$build/${database}_router_marker_nets.txt" || true)
    if [ "$router" -gt 0 ]; then
        grep -v '^#' "$build/${database}_router_marker_nets.txt" >> "$build/${database}_marker_nets.txt"
        markers=$((markers + router))
    fi
    used=$(session_usage "$logs/${database}_markers_time.txt")
    printf '%-5s %-7s %-12s %6s %7s  %s\n' "$round" check "$database" "$nets" "$markers" "$used" >> "$summary"
}

# Routes the nets of the input's markers into the output, with every other
# net held and no hand list, and adds them to the routed nets.
route() {
    local input=$1 output=$2
    rm -f "$build/$output.odb" "$build/${output}_routed_nets.txt"
    ECO_INPUT=$input ECO_OUTPUT=$output ECO_NETS=$build/${input}_marker_nets.txt ECO_EXTRA_NETS= ECO_ROUTED=$routed \
        THREADS=$route_threads /usr/bin/time -v -o "$logs/${output}_time.txt" \
        $openroad "$scripts/eco_route.tcl" > "$logs/$output.log" 2>&1 || {
        tail -n 5 "$logs/$output.log"
        echo "eco_converge: the route of $output.odb failed (see $logs/$output.log)"
        exit 1
    }
    local nets used
    nets=$(grep -cv '^#' "$build/${output}_routed_nets.txt")
    used=$(session_usage "$logs/${output}_time.txt")
    printf '%-5s %-7s %-12s %6s %7s  %s\n' "$round" route "$output" "$nets" - "$used" >> "$summary"
    {
        echo "# Nets that the ECO routed in every round (written by eco_converge.sh)"
        grep -hv '^#' "$routed" "$build/${output}_routed_nets.txt" | sort -u
    } > "$routed.tmp"
    mv "$routed.tmp" "$routed"
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
rm -f "$build"/9_eco_r[0-9]*.odb "$build/9_eco_checked.odb" "$summary"
[ -f "$build/9_eco_routed_nets.txt" ] || { echo "eco_converge: missing input $build/9_eco_routed_nets.txt"; exit 1; }
{
    echo "# Nets that the ECO routed in every round (written by eco_converge.sh)"
    grep -v '^#' "$build/9_eco_routed_nets.txt" | sort -u
} > "$routed"
printf '%-5s %-7s %-12s %6s %7s  %-10s %7s\n' round session database nets markers elapsed peak_gb > "$summary"

database=9_eco
round=0
check $database
while [ "$markers" -gt 0 ]; do
    if [ "$round" -ge "$rounds" ]; then
        echo "FAIL markers left on $database.odb after $rounds rounds (ECO_CHECK_ROUNDS): $markers" | tee -a "$summary"
        exit 1
    fi
    round=$((round + 1))
    route $database 9_eco_r$round
    database=9_eco_r$round
    check $database
done

cp "$build/$database.odb" "$build/9_eco_checked.odb.tmp"
mv "$build/9_eco_checked.odb.tmp" "$build/9_eco_checked.odb"
echo "PASS no marker on $database.odb after $round rounds, written as 9_eco_checked.odb" | tee -a "$summary"
