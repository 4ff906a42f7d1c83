# ==============================================================================
# msd.toml    Sign-off configuration of msd, 889 ps grade
# ==============================================================================
include = ["signoff/msd.limits.toml", "signoff/msd.common.toml"]

# The database and GDS come from the stage named here: the ECO's final
# database, extracted again by the finish script.
[vars]
final = "9_eco_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$final.odb"
gds   = "build/flow/$final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/msd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msd_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Release 1.3 draws at least 10% less than release 1.1's 67.27 mW at TT on the
# workload (Specification section 12).
[[goal]]
figure = "power_mw"
max    = 60.5

# ------------------------------------------------------------------------------
# ECO start
# ------------------------------------------------------------------------------
[frozen]
start = "build/flow/7_droute.odb"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make views writes them from the final database, make views-commit copies them.
[[rebuilt]]
committed = "views/msd.lef"
built     = "build/flow/views/msd.lef"

[[rebuilt]]
committed = "views/msd_slow.lib"
built     = "build/flow/views/msd_slow.lib"

[[rebuilt]]
committed = "views/msd_fast.lib"
built     = "build/flow/views/msd_fast.lib"

[[rebuilt]]
committed = "views/msd_slow_early.lib"
built     = "build/flow/views/msd_slow_early.lib"

[[rebuilt]]
committed = "views/msd_fast_early.lib"
built     = "build/flow/views/msd_fast_early.lib"
