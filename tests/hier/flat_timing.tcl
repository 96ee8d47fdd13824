# ----------------------------------------------------------------
# flat_timing.tcl  slack of one mode and corner across the hierarchy
# ----------------------------------------------------------------

source tests/hier/load_flat.tcl

set report     [setting HIER_REPORT]
set path_count [setting HIER_PATH_COUNT]
set started    [clock seconds]

# ----------------------------------------------------------------
# Slice boundary
# ----------------------------------------------------------------

set slice_pins    [get_pins -filter "name != clk_core" u_slice*/*]
set slice_inputs  [get_pins -filter "direction == input && name != clk_core" u_slice*/*]
set slice_outputs [get_pins -filter "direction == output" u_slice*/*]
if {[llength $slice_inputs] == 0 || [llength $slice_outputs] == 0} {
  error "the slice instances show no boundary pins"
}

proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  return [format %.1f $worst]
}

proc total_negative_slack {delay} {
  set total 0.0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [format %.1f $total]
}

# ----------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------

set setup_check $report.check_setup
check_setup -verbose -unconstrained_endpoints > $setup_check
set unconstrained {}
set listing 0
set handle [open $setup_check]
foreach line [split [read $handle] "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  } else {
    set listing 0
  }
}
close $handle

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

set handle [open $report w]
puts $handle [format "%-28s %s" mode $mode]
puts $handle [format "%-28s %s" corner $corner]
puts $handle [format "%-28s %s" clocks $clocks]
puts $handle [format "%-28s %s" slice_instances [llength $slice_instances]]
puts $handle [format "%-28s %s" setup_wns_ps [worst_slack max]]
puts $handle [format "%-28s %s" setup_tns_ps [total_negative_slack max]]
puts $handle [format "%-28s %s" hold_wns_ps [worst_slack min]]
puts $handle [format "%-28s %s" hold_tns_ps [total_negative_slack min]]
puts $handle [format "%-28s %s" into_slice_setup_wns_ps [worst_slack max -through $slice_inputs]]
puts $handle [format "%-28s %s" into_slice_hold_wns_ps [worst_slack min -through $slice_inputs]]
puts $handle [format "%-28s %s" out_of_slice_setup_wns_ps [worst_slack max -through $slice_outputs]]
puts $handle [format "%-28s %s" out_of_slice_hold_wns_ps [worst_slack min -through $slice_outputs]]
puts $handle [format "%-28s %s" unconstrained_endpoints [llength $unconstrained]]
close $handle

proc section {title {lines {}}} {
  set handle [open $::report a]
  puts $handle "=== $title"
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

set options [list -group_path_count $path_count -digits 1 -fields {slew cap fanout net}]
section "setup paths"
report_checks -path_delay max {*}$options >> $report
section "hold paths"
report_checks -path_delay min {*}$options >> $report
section "setup paths across a slice boundary"
report_checks -path_delay max -through $slice_pins {*}$options >> $report
section "hold paths across a slice boundary"
report_checks -path_delay min -through $slice_pins {*}$options >> $report
section "unconstrained endpoints" $unconstrained
section "end [expr {[clock seconds] - $started}] s"
