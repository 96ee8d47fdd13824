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
from   = ["u_cfg_decoder.req_reg"]
reason = "handshake request from clk_cfg, a level that stays high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_decoder.ack_reg"]
reason = "handshake acknowledge from clk_core, a level that falls only after the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_decoder.hold*_reg"]
reason = "write held stable in clk_cfg from one cycle before the request rises until the acknowledge is seen, and captured by a clock gate enabled from the synchronized request"

# ================================================================
# Structure
# ================================================================

[[allow]]
what   = "unread_input"
names  = ["host_db_data[11]", "host_db_data[12]", "host_db_data[13]", "host_db_data[14]", "host_db_data[15]",
          "host_db_data[32]", "host_db_data[33]", "host_db_data[34]", "host_db_data[35]", "host_db_data[36]",
          "host_db_data[37]", "host_db_data[38]", "host_db_data[39]", "host_db_data[40]", "host_db_data[41]",
          "host_db_data[42]", "host_db_data[43]", "host_db_data[44]", "host_db_data[45]", "host_db_data[46]",
          "host_db_data[47]", "host_db_data[48]", "host_db_data[49]", "host_db_data[50]", "host_db_data[51]",
          "host_db_data[52]", "host_db_data[53]", "host_db_data[54]", "host_db_data[55]", "host_db_data[56]",
          "host_db_data[57]", "host_db_data[58]", "host_db_data[59]", "host_db_data[60]", "host_db_data[61]",
          "host_db_data[62]", "host_db_data[63]"]
reason = "reserved doorbell bits, which the top clears before the broadcast"

[[allow]]
what   = "unread_input"
names  = ["host_rate_data[14]", "host_rate_data[15]", "host_rate_data[29]", "host_rate_data[30]",
          "host_rate_data[31]", "host_rate_data[32]", "host_rate_data[33]", "host_rate_data[34]",
          "host_rate_data[35]", "host_rate_data[36]", "host_rate_data[37]", "host_rate_data[38]",
          "host_rate_data[39]", "host_rate_data[40]", "host_rate_data[41]", "host_rate_data[42]",
          "host_rate_data[43]", "host_rate_data[44]", "host_rate_data[45]", "host_rate_data[46]",
          "host_rate_data[47]", "host_rate_data[48]", "host_rate_data[49]", "host_rate_data[50]",
          "host_rate_data[51]", "host_rate_data[52]", "host_rate_data[53]", "host_rate_data[54]",
          "host_rate_data[55]", "host_rate_data[56]", "host_rate_data[57]", "host_rate_data[58]",
          "host_rate_data[59]", "host_rate_data[60]", "host_rate_data[61]", "host_rate_data[62]",
          "host_rate_data[63]"]
reason = "reserved rate-update bits, which the top clears before the broadcast"

# ================================================================
# Own deck and planted faults
# ================================================================

# The kit's deck, which drc runs on sampled windows, measures no gap between
# a wire's end and another wire on M1 to M3, and no gap between M4 to M9
# edges that do not face each other: this deck measures each metal's least
# spacing at every edge over the whole GDS (tests/drc/spacing.drc).
[decks]
own = ["tests/drc/spacing.drc"]

# A ring base that is not 2 MB aligned, read from the wrong pages: the
# benches give ring bases with low page bits set and check every read
# request's address.
[[fault]]
patch = "tests/faults/ring_base_low_bit.patch"
fails = "bench"
