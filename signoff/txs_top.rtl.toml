# ----------------------------------------------------------------
# txs_top.rtl.toml  the slice by its RTL ports, before its views
# ----------------------------------------------------------------

[[macro]]
name = "txs_slice"
