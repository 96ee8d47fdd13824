# ----------------------------------------------------------------
# txs_top.toml  sign-off configuration of the transmit top
# ----------------------------------------------------------------

include  = ["signoff/txs_top.limits.toml", "signoff/txs_top.bumps.toml", "signoff/txs_top.$slice.toml"]
design   = "design.json"
patience = 4

# the slice as its placed views, or as its RTL ports alone for an early run before the views exist
[vars]
slice = "views"

[files]
synth = "build/txs_top/1_synth.v"
odb   = "build/txs_top/final.odb"
gds   = "build/txs_top/final.gds"

# ================================================================
# Modes
# ================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txs_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/txs_top_mbist.sdc"]

# ================================================================
# Memories
# ================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ================================================================
# Ports
# ================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The test interface enters at the west edge beside the host and takes the host's budget. Chain 8 is timed on
# clk_cfg with the configuration budget, which is longer.
[[timing.port]]
name     = "mbist_start"
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "mbist_done"
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "mbist_fail"
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.45]

# Shift keeps the functional budgets on the slow clocks, and the shift enable settles within a fifth of the cycle
[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "egress*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 2.0]

# ================================================================
# Scan
# ================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the spine segments after placement; scan_en is held off to compare with the RTL"

# ================================================================
# Crossings
# ================================================================

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in scan test the reset pins bypass the synchronizers, and the tester holds them steady around every shift edge"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_slice*.rst_core_n"]
modes  = ["func", "mbist"]
reason = "every slice takes the raw core reset into its own two-flop synchronizer, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func", "mbist"]
reason = "raw resets, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_decoder.req"]
reason = "handshake request from clk_cfg, a level that stays high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_decoder.ack_reg"]
reason = "handshake acknowledge from clk_core, a level that falls only after the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_decoder.hold*_reg"]
reason = "write held stable in clk_cfg from one cycle before the request rises until the acknowledge is seen, and captured by a clock gate enabled from the synchronized request"
