# ==============================================================================
# msd.limits.toml    Media surface defect scanner, specification limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# SRAM power for IR drop
# ------------------------------------------------------------------------------
[power.macro_mw]
fakeram7_64x256    = 2.0
fakeregfile_128x64 = 2.0
fakeram7_128x64    = 2.0
fakeram7_256x32    = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "rp_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# driver and load of every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "dl_*"
modes     = ["func"]
input_ns  = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "rp_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# tester timing in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------------------
# Throughput: lane samples per lane per core cycle in the workload
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_lane_rate"
min    = 0.995

# ------------------------------------------------------------------------------
# Outline: die area frozen at RTL freeze (54% utilization, die aspect 1.6)
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 40741
