# ==============================================================================
# msd_833.toml    Sign-off configuration of msd, 833 ps grade (release 1.2)
# ==============================================================================
include = ["signoff/msd.limits.toml", "signoff/msd.common.toml"]

# The database and GDS come from the stage named here: the ECO's final
# database, extracted again by the finish script.
[vars]
final = "9_eco_final"

[files]
synth = "build/flow_833/1_synth.v"
odb   = "build/flow_833/$final.odb"
gds   = "build/flow_833/$final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/msd_833_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msd_833_shift.sdc"]

# ------------------------------------------------------------------------------
# Grade period
# ------------------------------------------------------------------------------
# The limits accept any core period up to 0.889 ns, which would let this
# grade pass at release 1.1's clock. The goal holds it to 0.833 ns.
[[goal]]
figure = "period_ns"
max    = 0.833

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload run at the grade's period (the testbench's +period_ns)
[power]
workload = "test=workload +period_ns=0.833"

# ------------------------------------------------------------------------------
# ECO start
# ------------------------------------------------------------------------------
[frozen]
start  = "build/flow_833/7_droute.odb"
# The ECO moves a scan chain's end that its clock reaches more than 30 ps
# from the mean arrival, which the port skew bar allows to 5% of the
# period. In run 13b it moved chain 14's tail from u_hist.stage3_write[3]
# (43.3 ps off) to u_hist.stage4_sum[50]: the scan inputs of these three
# cells changed, and two buffers left without a load were removed. Only
# scan paths changed; scan shift through every chain is simulated after it.
except = ["scan_out[14]", "u_hist.stage4_sum[50]", "u_hist.u_hist_ram1a.rd_addr_q[6]", "wire47672", "wire47673"]
reason = "the ECO's scan chain-end reorder: scan connections of three cells and two unloaded buffers (run 13b)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make views GRADE=833 writes them from the final database, make views-commit
# GRADE=833 copies them. Library, cell and macro are named msd in both grades.
[[rebuilt]]
committed = "views/msd_833.lef"
built     = "build/flow_833/views/msd_833.lef"

[[rebuilt]]
committed = "views/msd_833_slow.lib"
built     = "build/flow_833/views/msd_833_slow.lib"

[[rebuilt]]
committed = "views/msd_833_fast.lib"
built     = "build/flow_833/views/msd_833_fast.lib"

[[rebuilt]]
committed = "views/msd_833_slow_early.lib"
built     = "build/flow_833/views/msd_833_slow_early.lib"

[[rebuilt]]
committed = "views/msd_833_fast_early.lib"
built     = "build/flow_833/views/msd_833_fast_early.lib"
