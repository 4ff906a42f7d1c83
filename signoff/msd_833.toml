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

# Release 1.3's RTL draws at least 10% less than release 1.2's 73.81 mW at
# this grade (Specification section 12).
[[goal]]
figure = "power_mw"
max    = 66.4

# ------------------------------------------------------------------------------
# ECO start
# ------------------------------------------------------------------------------
[frozen]
start = "build/flow_833/7_droute.odb"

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
