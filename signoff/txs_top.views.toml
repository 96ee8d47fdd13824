# ----------------------------------------------------------------
# txs_top.views.toml  the slice as a hardened block with its views
# ----------------------------------------------------------------

# The abstract is the one that the top was built with. The Liberty views are
# written from the routed slice with its extracted wires; the top's own
# stages used views of the globally routed slice.
[[macro]]
name = "txs_slice"
lef  = "build/txs_slice/views/txs_slice.lef"
gds  = "build/txs_slice/final.gds"
lib  = { slow = "build/txs_slice/views_final/txs_slice_slow.lib", typical = "build/txs_slice/views_final/txs_slice_typical.lib", fast = "build/txs_slice/views_final/txs_slice_fast.lib" }
