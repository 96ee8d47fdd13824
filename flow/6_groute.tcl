# ----------------------------------------------------------------
# 6_groute.tcl  global route and congestion report
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl
set_thread_count $::env(THREADS)

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

# M1 holds the cell pins and rails, so signals start at M2. The slice
# keeps M7 for its supply pins and the top keeps M8 and M9 for its grid.
# The tree keeps to M4 to M6, as its wire estimate assumed.
set_routing_layers -signal $signal_layers -clock M4-M6
# With 25% of every layer held back, the slice overflowed 1,068 gcell edges
# in the gap between the west banks, at 36% usage overall. Three rounds
# left 128 at 10% and 12 with nothing held back, and 50 rounds at 10% did
# not clear it, so runs up to 22 gave the router every track. The detailed
# router then met every layer filled to the last track where pins crowd:
# its first round left 47,598 violations in the slice and 52,466 in the
# top, spread over the whole core (runs 20 and 22). Each level now holds
# back a share of each layer (groute_adjustment of its config).
dict for {layers adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------

# Congestion is allowed so that the run ends with a count of overflowing
# gcell edges, which the route stage then refuses.
set congestion_report $out_dir/reports/6_groute_congestion.rpt
file delete $congestion_report
global_route \
  -congestion_report_file $congestion_report \
  -allow_congestion \
  -verbose

# ----------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------

# The SDC takes the port budgets from the tree's arrivals when it is read,
# so it is read again once the routed wires are estimated.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# A repair round: the repairs, legalization and the incremental route of
# the nets that they changed
proc repair_round {setup} {
  global setup_repair_passes setup_repair_utilization congestion_report
  global_route -start_incremental
  if {$setup} {
    repair_timing -setup \
      -setup_margin 10.0 \
      -max_passes $setup_repair_passes \
      -max_utilization $setup_repair_utilization
  }
  repair_timing -hold \
    -hold_margin 5.0 \
    -max_utilization $setup_repair_utilization
  detailed_placement
  check_placement -verbose
  global_connect
  file delete $congestion_report
  global_route -end_incremental \
    -congestion_report_file $congestion_report \
    -allow_congestion
}

repair_round 1

# The routes of the repaired nets change the estimate: in run 21 hold read
# +5.1 ps after the repair and -44.8 ps once the incremental route was
# estimated again (-10.8 ps in run 22). A second hold repair works on the
# new estimate.
estimate_parasitics -global_routing
repair_round 0

set overflow 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  set overflow [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -global_routing
set stage 6_groute
source flow/report.tcl
set handle [open $report a]
puts $handle [format "%-24s %d" overflow $overflow]
close $handle
utl::info FLW 60 "global route overflow $overflow"

report_clock_skew -scenes slow > $out_dir/reports/6_groute_clock.rpt
report_clock_latency -scenes slow >> $out_dir/reports/6_groute_clock.rpt
write_db $out_dir/6_groute.odb
