# ----------------------------------------------------------------
# 4_place.tcl  electrical repair and detailed placement
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl
source flow/fanout.tcl

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

buffer_wide_nets $tree_fanout BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design
report_floating_nets

# ----------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
set stage 4_place
source flow/report.tcl
write_def $out_dir/4_place.def
write_db $out_dir/4_place.odb
