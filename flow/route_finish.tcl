# ----------------------------------------------------------------
# route_finish.tcl  fill, database and reports of a routed stage
# ----------------------------------------------------------------

# Sourced by 7_route.tcl and 8_eco.tcl, which set stage, final_db and
# violations (the router's count).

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
write_db $final_db

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Fill stays in; the figures leave spacers out, so they count logic as at
# earlier stages.
# Extracted wires reach the timer only through a SPEF read back, once for
# each corner. Runs up to 20 reported this stage with pin loads alone.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
foreach corner $stage_corners {
  read_spef -corner $corner $out_dir/$stage.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

report_clock_skew -scenes slow > $out_dir/reports/${stage}_clock.rpt
report_clock_latency -scenes slow >> $out_dir/reports/${stage}_clock.rpt
