# ==============================================================================
# 1_synth.tcl    Yosys synthesis of msd to ASAP7 cells
# ==============================================================================
yosys -import
source $::env(SETTINGS)

set out_dir    $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
set slow_libs [corner_libs SS]
foreach lib $slow_libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }

# Macros stay black boxes from their Liberty, even where a model is listed.
set slang_args [list --top $design_top -D SYNTHESIS --ignore-assertions]
foreach master $macro_masters { lappend slang_args --blackboxed-module $master }
foreach file $::env(RTL_FILES) {
    if {[string match */macros/* $file]} continue
    lappend slang_args $file
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $design_top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# No adder map and no early ABC: the delay mapping below sizes the adders.
# State registers keep the RTL's encoding, so that every register of the
# netlist has its partner in the RTL.
synth -flatten -nofsm -top $design_top -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -nofsm -top $design_top -noabc -run fine:check
chformal -remove
delete t:\$print

# Register names follow their RTL signals, one flop a bit.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }

set flop_lib [lindex [lsearch -all -inline $slow_libs *SEQ_[lindex $vt_flavours 0]VT_SS*] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $synth_driver"
puts $constr "set_load $synth_load_ff"
close $constr

set lib_args {}
foreach lib $slow_libs {
    if {[string match */fakere* $lib]} continue
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/scripts/abc_delay.script {*}$lib_args {*}$dont_use_args \
    -constr $constr_file -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
opt_clean -purge

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
set stat_args {}
foreach lib $slow_libs { lappend stat_args -liberty $lib }
tee -o $report_dir/1_synth_check.txt check -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_args

proc count_cells {selection} {
    return [llength [split [string trim [tee -q -s result.string select -list $selection]] \n]]
}
set total  [count_cells t:*_ASAP7_75t_*]
set flops  [count_cells t:DFF*_ASAP7_75t_*]
set slvt   [count_cells t:*_ASAP7_75t_SL]
set macros [count_cells t:fake*]
set area   [lindex [regexp -inline {Chip area for module '\\msd': ([0-9.]+)} \
    [tee -q -s result.string stat {*}$stat_args]] 1]
set summary [open $report_dir/1_synth_summary.txt w]
puts $summary [format "cells %d  flops %d  macros %d  SLVT %.1f%%  area %s um2 (macros included)" \
    $total $flops $macros [expr {100.0 * $slvt / $total}] $area]
close $summary
write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v
