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

set_routing_layers -signal $signal_layers -clock M4-M6
# A first pass may stop the router after a few rounds (DROUTE_END_ITER) and
# take its violations to sign-off.
set drc_report $out_dir/reports/7_route_drc.rpt
set end_iter   [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $end_iter \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
utl::info FLW 72 "$violations router violations"

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

# Each threshold voltage has its own implant, so each gets its own fillers.
# Decaps come first, as in the kit's own list: the widest is 22 times the
# narrowest filler, and the top took 5.2 million fillers without them.
set fill_masters {}
foreach vt $vt_flavours {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_db $out_dir/7_final.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Fill stays in (removing millions of fillers at the top ran single-threaded
# for over 40 minutes); the figures leave spacers out, so they count logic as
# at earlier stages.
# Extracted wires reach the timer only through a SPEF read back, once for
# each corner. Runs up to 20 reported this stage with pin loads alone.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/7_route.spef
foreach corner $stage_corners {
  read_spef -corner $corner $out_dir/7_route.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set stage 7_route
source flow/report.tcl
# report.tcl counts fill in its threshold voltage mix; the line is written
# again here over logic cells alone.
set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set vt_total [expr {max(1, [dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL])}]
set handle [open $report]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set handle [open $report w]
foreach line $lines {
  if {[lindex $line 0] eq "slvt_pct"} {
    set line [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $vt_count SL] / $vt_total}]]
  }
  puts $handle $line
}
puts $handle [format "%-24s %d" router_violations $violations]
close $handle

report_clock_skew -scenes slow > $out_dir/reports/7_route_clock.rpt
report_clock_latency -scenes slow >> $out_dir/reports/7_route_clock.rpt
