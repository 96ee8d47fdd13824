# ----------------------------------------------------------------
# clock.tcl  clock tree queries and taps
# ----------------------------------------------------------------

proc arrival_ps {pin} {
  set vertex [lindex [sta::Pin_vertices [get_pins $pin]] 0]
  return [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops that a clock reaches
proc flop_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property [sta::find_pin [iterm_name $iterm]] clocks]
    if {$clock in [lmap item $clocks {get_name $item}]} {
      lappend pins [iterm_name $iterm]
    }
  }
  return $pins
}
