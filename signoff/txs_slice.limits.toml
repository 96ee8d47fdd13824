# ----------------------------------------------------------------
# txs_slice.limits.toml  transmit slice sign-off limits
# ----------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.5              # slice share of 2.4% at virus power (3% at 1.25x)

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "bench_tx_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_tx_packets_per_kcycle"
min = 333
