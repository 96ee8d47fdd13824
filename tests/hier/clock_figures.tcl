# ----------------------------------------------------------------
# clock_figures.tcl  clk_core arrivals at the slice pins and registers
# ----------------------------------------------------------------

source tests/hier/load_flat.tcl

set report [setting HIER_REPORT]
if {$clocks ne "propagated"} {
  error "clock figures need propagated clocks, and HIER_CLOCKS is $clocks"
}

proc arrival {pin} {
  set value [sta::pin_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {pins} {
  if {[llength $pins] == 0} {
    return [list 0 none none]
  }
  set times [lmap pin $pins {arrival $pin}]
  return [list [llength $pins] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]]
}

proc leaf_loads {net prefix} {
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_top_level_port] && [$pin is_leaf] && [$pin is_load] && [string match $prefix* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# ----------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------

# Arrivals are read after a full update, because reading a pin's arrival
# first crashed this OpenSTA build.
sta::worst_slack_cmd max

# Clock gates are no sinks. The memories' clock pins are kept apart,
# because the slice taps them early on purpose.
set flops    [dict create]
set memories [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set name   [get_full_name $pin]
  set group  [expr {[regexp {^(u_slice\d+)/} $name -> instance] ? $instance : "spine"}]
  set master [[[$pin instance] cell] name]
  if {[string match ICG* $master]} {
    continue
  } elseif {[string match fakeram* $master]} {
    dict lappend memories $group $pin
  } else {
    dict lappend flops $group $pin
  }
}

# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

set handle [open $report w]
puts $handle [format "%-10s %s" clock clk_core]
puts $handle [format "%-10s %s" corner $corner]
puts $handle [format "%-10s %s" mode $mode]
puts $handle [format "%-10s %-10s %.1f" port clk_core [arrival [[sta::top_instance] find_pin clk_core]]]

# A slice pin's arrival is read at the cells that the pin drives inside
# the slice, so the wire from the pin to them counts to the top.
foreach instance $slice_instances {
  set loads [leaf_loads [get_nets $instance/clk_core] $instance/]
  if {[llength $loads] == 0} {
    error "$instance/clk_core drives no cell inside the slice"
  }
  puts $handle [format "%-10s %-10s %.1f" pin $instance [tcl::mathfunc::min {*}[lmap pin $loads {arrival $pin}]]]
}

foreach group [concat $slice_instances spine] {
  set pins [expr {[dict exists $flops $group] ? [dict get $flops $group] : {}}]
  puts $handle [format "%-10s %-10s %s" flops $group [spread $pins]]
  set pins [expr {[dict exists $memories $group] ? [dict get $memories $group] : {}}]
  puts $handle [format "%-10s %-10s %s" memories $group [spread $pins]]
}
puts $handle "=== end"
close $handle
