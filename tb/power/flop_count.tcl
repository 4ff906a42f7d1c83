# ==============================================================================
# flop_count.tcl    Flop bits of msd by instance, at RTL and after generic synthesis
# ==============================================================================
# Usage: yosys -c tb/power/flop_count.tcl with RTL_FILES and FLOP_OUT set
yosys -import
set out $::env(FLOP_OUT)
set macros {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32 ICGx1_ASAP7_75t_L}
set args [list --top msd -D SYNTHESIS --ignore-assertions]
foreach m $macros { lappend args --blackboxed-module $m }
foreach f [list {*}[glob rtl/macros/*.sv] tb/unit/top_icg_model.sv] { lappend args $f }
foreach f $::env(RTL_FILES) { lappend args $f }


read_slang {*}$args
setattr -unset init
hierarchy -check -top msd
design -save read

# RTL: every flop as written (memories of flops expanded, nothing removed;
# memory_collect rather than memory, whose opt_clean drops unused flops)
yosys proc
flatten
memory_collect
memory_map
simplemap t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe t:\$dlatch
splitnets
yosys rename -wire t:*DFF*
tee -q -o $out/flops_rtl.txt select -list t:\$_*DFF*_ t:\$_*DFFE*_ t:\$_SDFF*_ t:\$_DLATCH*_

# Generic synthesis as in flow/scripts/1_synth.tcl (no ABC, no cell mapping)
design -load read
synth -flatten -nofsm -top msd -noabc -run :fine
synth -nofsm -top msd -noabc -run fine:check
simplemap t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe t:\$dlatch
splitnets
yosys rename -wire t:*DFF*
tee -q -o $out/flops_synth.txt select -list t:\$_*DFF*_ t:\$_*DFFE*_ t:\$_SDFF*_ t:\$_DLATCH*_
tee -q -o $out/unnamed_synth.txt dump n:\$auto\$ff*
