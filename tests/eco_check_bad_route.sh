#!/usr/bin/env bash
# ==============================================================================
# eco_check_bad_route.sh    eco_check must mark a wire planted too close
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

flow_build=${1:-build/flow}
routed=${2:-$flow_build/9_eco_routed_nets.txt}
work=$flow_build/eco_check_bad
rm -rf "$work"
mkdir -p "$work"
for file in "$flow_build/9_eco.odb" "$routed"; do
    [ -f "$file" ] || { echo "missing input: $file"; exit 1; }
done
export FLOW_DIR=flow SETTINGS=${SETTINGS:-flow/settings.tcl} BUILD_DIR=$work THREADS=${THREADS:-3}

# ------------------------------------------------------------------------------
# ECO database with a stub of a routed net 12 nm from its neighbour
# ------------------------------------------------------------------------------
# The stub is an M3 wire of the routed net beside a long M3 wire of another
# routed net, with its centre line 30 nm off the neighbour's. M3 is 18 nm
# wide and needs 18 nm of spacing.
cat > "$work/plant.tcl" <<'TCL'
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/eco_util.tcl
read_views notiming
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set names [lsort [read_net_list $::env(PLANT_NETS)]]

set extents [dict create]
set segments [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set records [net_shapes $net]
    lassign [lindex $records 0] kind object layer_name x1 y1 x2 y2
    foreach record $records {
        lassign $record kind object layer_name a1 b1 a2 b2
        set x1 [expr {min($x1, $a1)}]
        set y1 [expr {min($y1, $b1)}]
        set x2 [expr {max($x2, $a2)}]
        set y2 [expr {max($y2, $b2)}]
        if {$kind eq "wire" && $layer_name eq "M3" && $a2 - $a1 == 18 && $b2 - $b1 >= 600} {
            dict lappend segments $name [list $a1 $b1 $a2 $b2]
        }
    }
    dict set extents $name [list $x1 $y1 $x2 $y2]
}

set planted {}
foreach target [dict keys $extents] {
    lassign [dict get $extents $target] x1 y1 x2 y2
    dict for {neighbour boxes} $segments {
        if {$neighbour eq $target} continue
        foreach box $boxes {
            lassign $box a1 b1 a2 b2
            if {$a1 > $x1 && $a2 < $x2 && $b1 > $y1 && $b1 + 400 < $y2} {
                set planted [list $target $neighbour [expr {($a1 + $a2) / 2 + 30}] [expr {$b1 + 100}] [expr {$b1 + 400}]]
                break
            }
        }
        if {[llength $planted]} break
    }
    if {[llength $planted]} break
}
if {![llength $planted]} { error "plant: no routed net has another's long M3 wire within its extent" }
lassign $planted target neighbour x y1 y2

set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet $target] getWire]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x $y1
$encoder addPoint $x $y2
$encoder end
write_db $build_dir/9_eco.odb
set file [open $build_dir/planted.txt w]
puts $file [join $planted \n]
close $file
TCL
if ! PLANT_DB=$(realpath "$flow_build/9_eco.odb") PLANT_NETS=$(realpath "$routed") \
    openroad -no_init -no_splash -exit "$work/plant.tcl" > "$work/plant.log" 2>&1; then
    echo "FAIL the stub could not be planted"
    tail -n 5 "$work/plant.log"
    exit 1
fi
{ read -r target; read -r neighbour; read -r x; read -r y1; read -r y2; } < "$work/planted.txt"
echo "planted: M3 stub of $target at x $x nm, y $y1 to $y2 nm, beside $neighbour"

# ------------------------------------------------------------------------------
# Check round the planted net must mark it and its neighbour
# ------------------------------------------------------------------------------
printf '# Net with the planted stub\n%s\n' "$target" > "$work/checked_nets.txt"
if ! ECO_CHECK_INPUT=9_eco ECO_CHECK_NETS=$work/checked_nets.txt \
    openroad -no_init -no_splash -exit flow/scripts/eco_check.tcl > "$work/check.log" 2>&1; then
    echo "FAIL eco_check stopped"
    tail -n 5 "$work/check.log"
    exit 1
fi
markers=$(awk '$1 == "markers" { print $2 }' "$work/9_eco_markers.txt")
if [ -z "$markers" ]; then
    echo "FAIL eco_check wrote no marker count"
    exit 1
fi
if [ "$markers" -eq 0 ]; then
    echo "FAIL eco_check found no marker at the planted stub"
    exit 1
fi
for net in "$target" "$neighbour"; do
    if ! grep -qxF "$net" "$work/9_eco_marker_nets.txt"; then
        echo "FAIL eco_check's markers do not name $net"
        grep "^eco_check: marker" "$work/check.log" || true
        exit 1
    fi
done
grep "^eco_check: marker" "$work/check.log"
echo "PASS eco_check marks a stub planted 12 nm from a neighbour (markers: $markers)"
