# ----------------------------------------------------------------
# fanout.tcl  buffer trees for high-fanout signal nets
# ----------------------------------------------------------------

# repair_design buffers a wide net as a chain along its route, which put 36
# buffers between scan_en and its farthest flop. These nets get a tree by
# location first, and repair then sizes it.

proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads are cut into columns by x and each column into groups by y, so a
# group covers a compact patch of the core.
proc location_groups {loads size} {
  set count   [expr {([llength $loads] + $size - 1) / $size}]
  set columns [expr {int(ceil(sqrt($count)))}]
  set per_column [expr {$size * (($count + $columns - 1) / $columns)}]
  set by_x [lsort -integer -index 1 [lmap load $loads {list $load {*}[load_centre $load]}]]
  set groups {}
  for {set first 0} {$first < [llength $by_x]} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $size} {
      lappend groups [lmap item [lrange $column $start [expr {$start + $size - 1}]] {lindex $item 0}]
    }
  }
  return $groups
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# With direct_port_loads set, a gate that drives an output port stays on the
# net's own driver. At a tree's leaf, the top's MBIST result gates missed
# their output budget by 82 ps behind eight buffers of the spine reset.
proc buffer_tree {net size master} {
  global tree_buffers direct_port_loads
  set block  [ord::get_db_block]
  set direct [expr {[info exists direct_port_loads] && $direct_port_loads}]
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && !($direct && [drives_port [$iterm getInst]])} {
      lappend loads $iterm
    }
  }
  while {[llength $loads] > $size} {
    set next {}
    foreach group [location_groups $loads $size] {
      incr tree_buffers
      set buffer [odb::dbInst_create $block $master fanout_$tree_buffers]
      set output [odb::dbNet_create $block fanout_$tree_buffers]
      set x 0
      set y 0
      foreach load $group {
        lassign [load_centre $load] load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $output
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $output
      lappend next [$buffer findITerm A]
    }
    set loads $next
  }
  foreach load $loads {
    if {[$load getNet] eq "NULL"} {
      $load connect $net
    }
  }
}

proc buffer_wide_nets {size master} {
  global tree_buffers
  set tree_buffers 0
  set db_master [[ord::get_db] findMaster $master]
  set wide {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $size + 1} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend wide $net
    }
  }
  foreach net $wide {
    buffer_tree $net $size $db_master
  }
  utl::info FLW 30 "[llength $wide] wide nets buffered with $tree_buffers buffers"
}

# ----------------------------------------------------------------
# Block outputs
# ----------------------------------------------------------------

# A hardened block's view gives its output pins no capacitance limit, so
# repair sees no fault on a long net that such a pin drives and leaves it
# bare (174 fF and a 1.5 ns slew on a chain link across the die). Each long
# one gets a buffer at the pin, which repair can then size and extend.
proc buffer_block_outputs {masters length master} {
  set block     [ord::get_db_block]
  set db_master [[ord::get_db] findMaster $master]
  set count     0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      set ports [$net getBTerms]
      set xs {}
      set ys {}
      foreach pin [concat [$net getITerms] $ports] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[um $span] <= $length} {
        continue
      }

      incr count
      set buffer [odb::dbInst_create $block $db_master block_output_$count]
      set output [odb::dbNet_create $block block_output_$count]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      foreach port $ports {
        $port disconnect
        $port connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set pin [$iterm getBBox]
      $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 31 "$count long block outputs buffered"
}
