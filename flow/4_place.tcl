# ----------------------------------------------------------------
# 4_place.tcl  electrical repair and detailed placement
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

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
write_db $out_dir/4_place.odb
