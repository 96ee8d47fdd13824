# ----------------------------------------------------------------
# bad_slice.cfg.tcl  slice settings with signals on M7
# ----------------------------------------------------------------

set route_bottom_layer M1
set route_top_layer    M7
