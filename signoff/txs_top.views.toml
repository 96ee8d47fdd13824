# ----------------------------------------------------------------
# txs_top.views.toml  the slice as a hardened block with its views
# ----------------------------------------------------------------

[[macro]]
name = "txs_slice"
lef  = "build/txs_slice/views/txs_slice.lef"
gds  = "build/txs_slice/final.gds"
lib  = { slow = "build/txs_slice/views/txs_slice_slow.lib", typical = "build/txs_slice/views/txs_slice_typical.lib", fast = "build/txs_slice/views/txs_slice_fast.lib" }
