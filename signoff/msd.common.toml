# ==============================================================================
# msd.common.toml    Sign-off settings of msd common to every speed grade
# ==============================================================================
design = "design.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops after synthesis and stitches the chains after placement"

# Scan data ports in functional mode: half a period of their own clock, as
# in shift
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs_port.req_out_q*", "u_regs.ack_q*"]
reason = "register-port four-phase handshake: request into clk, acknowledge back into rp_clk, two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_port.held_we_q*", "u_regs_port.held_addr_q*", "u_regs_port.held_wdata_q*", "u_regs.rdata_q*"]
reason = "address, data and read value are held from request to acknowledge and taken only behind the synchronised handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rp_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through msd_reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rp_rst_n"]
modes  = ["shift"]
reason = "test_mode, free in shift, can bypass the reset synchronisers with the raw reset ports, which the tester holds inactive while shifting"

[[crossing]]
scheme = "other"
from   = ["test_mode"]
modes  = ["shift"]
reason = "test_mode is static through a test: the tester sets it before shifting and holds it, and the shift mode times it against the budgets of both clocks"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "no register has a writable bit above bit 25 (the paddings are the widest at 26 bits), so synthesis removes these bits' input flops"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The ECO inserts and sizes cells on the routed layout, before fill, and
# routes only the nets that it changed. Every other cell keeps its place.
# Its own cells (eco_*) are buffers that logic allows and no start cell, so
# the check finds no change in them to except, and fails an except that
# names them; cells_added counts them. Each grade names its own start.
[frozen]
keep = ["logic", "placement", "pins", "pin_order", "outline"]
