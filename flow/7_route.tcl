# ----------------------------------------------------------------
# 7_route.tcl  detailed route, fill, final database
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------
# Entry conditions
# ----------------------------------------------------------------

# Detailed route is the longest stage, so it runs only on a global route
# without overflow and within 50 ps of setup. Routed slack on ASAP7 blocks
# has come out 20 to 45 ps above the global-route estimate.
set groute_figures [dict create]
set handle [open $out_dir/reports/6_groute.rpt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    dict set groute_figures {*}$line
  }
}
close $handle
# A handful of gcell edges one track over is left to the detailed router,
# as the slice's last global route left one (capacity 28, usage 29). The
# top's repair leaves a few more around the read-request skid buffers.
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] ? $::env(OVERFLOW_LIMIT) : 5}]
if {[dict get $groute_figures overflow] > $overflow_limit} {
  utl::error FLW 70 "global route left [dict get $groute_figures overflow] overflow"
}
# A first pass may lower the floor (SETUP_FLOOR_PS) to learn what a routed
# level misses.
set setup_floor [expr {[info exists ::env(SETUP_FLOOR_PS)] ? $::env(SETUP_FLOOR_PS) : -50.0}]
if {[dict get $groute_figures setup_wns_ps] < $setup_floor} {
  utl::error FLW 71 "setup misses by [dict get $groute_figures setup_wns_ps] ps at global route"
}

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

# A first pass may stop the router after a few rounds (DROUTE_END_ITER) and
# take its violations to sign-off.
source flow/droute.tcl
set end_iter   [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set violations [detailed_route_counted $out_dir/reports/7_route_drc.rpt $end_iter]
utl::info FLW 72 "$violations router violations"

# ----------------------------------------------------------------
# Fill, database and reports
# ----------------------------------------------------------------

set stage    7_route
set final_db $out_dir/7_final.odb
source flow/route_finish.tcl
