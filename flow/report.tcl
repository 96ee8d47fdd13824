# ----------------------------------------------------------------
# report.tcl  stage figures and worst paths
# ----------------------------------------------------------------

set report $out_dir/reports/$stage.rpt

# ----------------------------------------------------------------
# Area and utilization
# ----------------------------------------------------------------

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------

set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set vt_total [expr {max(1, [dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL])}]

# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

set handle [open $report w]
puts $handle [format "%-24s %s" level $level]
puts $handle [format "%-24s %s" stage $stage]
puts $handle [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
puts $handle [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $handle [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
puts $handle [format "%-24s %d" cells $cells]
puts $handle [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-24s %.1f" tap_area_um2 $tap_area]
puts $handle [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-24s %.1f" core_area_um2 $core_area]
puts $handle [format "%-24s %.1f" utilization_pct $utilization]
puts $handle [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $vt_count SL] / $vt_total}]]
close $handle
puts [exec cat $report]

# ----------------------------------------------------------------
# Paths
# ----------------------------------------------------------------

set paths $out_dir/reports/$stage.paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
