# ==============================================================================
# msd.sdc    Timing constraints for msd, every mode
# ==============================================================================
# Units are ps and fF. The flow reads this file as it stands, with scan_en
# and test_mode free, so that shift paths are timed and repaired too. The
# sign-off modes set sdc_mode to func or shift first.
if {![info exists sdc_mode]} { set sdc_mode flow }
set shift_mode [expr {$sdc_mode eq "shift"}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The core period of the speed grade: 889 ps (release 1.1) unless a grade's
# own constraints set it first (msd_833.sdc for release 1.2).
if {![info exists core_period]} { set core_period 889 }
set clk_period    [expr {$shift_mode ? 10000 : $core_period}]
set rp_clk_period [expr {$shift_mode ? 10000 : 5000}]

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # Functional mode: the tester holds scan and test mode off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronisers are in use, not bypassed.
    set_case_analysis 0 [get_ports test_mode]
}
# Scan shift leaves scan_en and test_mode free, so that shift, capture and
# the reset bypass are all timed at the tester clocks, and the two enables
# get their own port budget below.

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the registers' mean clock arrival (ideal before the tree).
source /opt/signoff/sdc.tcl
set at_clk    [at_mean_arrival clk]
set at_rp_clk [at_mean_arrival rp_clk]

# Routing took up to 18 ps of hold slack from the input paths after the
# global-route repair (scan_in[0] into chain 0), so the flow repairs input
# hold against arrivals 20 ps ahead of the budget. Sign-off times the budget.
set input_min [expr {$sdc_mode eq "flow" ? -20 : 0}]

proc port_budget {at inputs outputs max {min ""}} {
    if {$min eq ""} { upvar 1 input_min caller_min; set min $caller_min }
    if {[llength $inputs]} {
        set_input_delay  {*}$at -min $min $inputs
        set_input_delay  {*}$at -max $max $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$at -min 0    $outputs
        set_output_delay {*}$at -max $max $outputs
    }
}

set scan_clk_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_rp_in    [get_ports {scan_in[15]}]
set scan_rp_out   [get_ports {scan_out[15]}]
set sample_in     [get_ports {smp_valid smp_data[*] smp_wedge[*] smp_sync}]
set defect_in     [get_ports dl_ready]
set defect_out    [get_ports {dl_valid dl_data[*]}]
set passthru_in   [get_ports {pt_in[*]}]
set passthru_out  [get_ports {pt_out[*]}]
set regport_in    [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set regport_out   [get_ports {rp_rdata[*] rp_ack}]
set test_in       [get_ports {scan_en test_mode}]

if {$shift_mode} {
    # Tester timing: half the shift period on every port
    port_budget $at_clk    [concat $sample_in $defect_in $passthru_in $scan_clk_in $test_in] \
                           [concat $defect_out $passthru_out $scan_clk_out] 5000
    port_budget $at_rp_clk [concat $regport_in $scan_rp_in] [concat $regport_out $scan_rp_out] 5000
    # The enables also reach the register port's flops, which the crossings'
    # false hold paths would leave with no hold check against clk alone, so
    # they get the same budget against rp_clk. The tester drives both clocks
    # in shift, so every enable path is bounded by the shift period instead
    # of the handshake's one core period.
    set_input_delay {*}$at_rp_clk -min 0    -add_delay $test_in
    set_input_delay {*}$at_rp_clk -max 5000 -add_delay $test_in
    set_max_delay $clk_period -from $test_in
} else {
    port_budget $at_clk    $sample_in   {}            400
    port_budget $at_clk    $defect_in   $defect_out   485
    port_budget $at_clk    $passthru_in $passthru_out 445
    port_budget $at_rp_clk $regport_in  $regport_out  2000
}

if {!$shift_mode} {
    # Scan data ports get half a period, as in shift, at the functional clocks.
    port_budget $at_clk    $scan_clk_in $scan_clk_out [expr {$clk_period / 2.0}]
    port_budget $at_rp_clk $scan_rp_in  $scan_rp_out  [expr {$rp_clk_period / 2.0}]
}
if {$sdc_mode eq "flow"} {
    # The enables are quasi-static, and the shift mode times them within
    # half of its 10 ns period. Their trees of 20,000 loads get that bound
    # here at the core clock, also into the register port, so that repair
    # spends nothing on a path that only the shift mode has.
    port_budget $at_clk $test_in {} 0 0
    set_max_delay 5000 -from $test_in
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# The resets assert asynchronously and are released through msd_reset_sync;
# bound them to one core period and drop the meaningless hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# clk and rp_clk are asynchronous. The register port crosses them only by a
# four-phase handshake with two-flop synchronisers, and its address and data
# are held meanwhile, so each crossing is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]    -to [get_clocks rp_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
# The crossings have no hold relation: the handshake keeps data stable.
set_false_path -hold -from [get_clocks clk]    -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
