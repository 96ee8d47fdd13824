# ----------------------------------------------------------------
# txs_slice.toml  sign-off configuration of the transmit slice
# ----------------------------------------------------------------

include  = ["signoff/txs_slice.limits.toml", "signoff/txs_slice.feeds.toml"]
design   = "designs/txs_slice.json"
patience = 2

[files]
synth = "build/txs_slice/1_synth.v"
odb   = "build/txs_slice/final.odb"
gds   = "build/txs_slice/final.gds"

# ================================================================
# Modes
# ================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txs_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/txs_slice_mbist.sdc"]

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
# Port budgets
# ================================================================

# A core cycle of 1111 ps less 33 ps of setup uncertainty leaves 1078 ps between a flop in the spine and a flop
# beside a slice pin. The slice keeps 528 ps of it and the top gets 550 ps, which covers the spine flop, up to
# 150 um of buffered wire through the spine and the 100 ps of clock skew allowed across the hierarchy.
# The egress stream leaves the die next to the slice, so the top's 500 ps egress budget plus 100 ps for the top's
# wire and skew gives 600 ps, which the ready input egress_tready and the egress outputs both take. rdreq_ready
# comes from the column skid buffer in the spine and takes the same 600 ps as the other ready input. Each ready
# input drives only the enable of a two-entry skid buffer, which fits in the 478 ps left inside the slice.

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name     = "egress_tready"
input_ns = [0.0, 0.6]

[[timing.port]]
name     = "rdreq_ready"
input_ns = [0.0, 0.6]

[[timing.port]]
name      = "egress_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "rdreq_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "db_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "rate_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "csr_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "cpl_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name     = "mbist_start"
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "mbist_done"
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "mbist_fail"
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.55]

# The shift enable settles within a fifth of the 10 ns shift cycle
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
reason = "the flow swaps flops for scan flops and stitches eight chains after placement; scan_en is held off to compare with the RTL"

# ================================================================
# Crossings
# ================================================================

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "in scan test the reset pin bypasses the synchronizer, and the tester holds it steady around every shift edge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func", "mbist"]
reason = "raw core reset, asserted asynchronously and released through the slice's own two-flop synchronizer"

# ================================================================
# Structure
# ================================================================

[[allow]]
what   = "unread_input"
names  = ["db_data[8]", "db_data[9]", "db_data[10]", "db_data[11]", "db_data[12]", "db_data[13]",
          "db_data[14]", "db_data[15]", "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]",
          "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]",
          "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]",
          "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]",
          "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]",
          "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]"]
reason = "the doorbell's slice number (bits 10:8) is decoded by the top, and bits 15:11 and 63:32 are reserved and arrive as zero"

[[allow]]
what   = "unread_input"
names  = ["rate_data[8]", "rate_data[9]", "rate_data[10]", "rate_data[14]", "rate_data[15]", "rate_data[29]",
          "rate_data[30]", "rate_data[31]", "rate_data[32]", "rate_data[33]", "rate_data[34]",
          "rate_data[35]", "rate_data[36]", "rate_data[37]", "rate_data[38]", "rate_data[39]",
          "rate_data[40]", "rate_data[41]", "rate_data[42]", "rate_data[43]", "rate_data[44]",
          "rate_data[45]", "rate_data[46]", "rate_data[47]", "rate_data[48]", "rate_data[49]",
          "rate_data[50]", "rate_data[51]", "rate_data[52]", "rate_data[53]", "rate_data[54]",
          "rate_data[55]", "rate_data[56]", "rate_data[57]", "rate_data[58]", "rate_data[59]",
          "rate_data[60]", "rate_data[61]", "rate_data[62]", "rate_data[63]"]
reason = "the rate update's slice number (bits 10:8) is decoded by the top, and bits 15:14 and 63:29 are reserved and arrive as zero"

[[allow]]
what   = "unread_input"
names  = ["cpl_last"]
reason = "a segment is complete once its last staging line is no longer waiting for a beat, so the slice never reads the last-beat flag"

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
