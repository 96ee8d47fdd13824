# ----------------------------------------------------------------
# bumps.tcl  writes the top's bump feed points for sign-off
# ----------------------------------------------------------------

set grid_odb   [expr {[info exists ::env(BUMPS_ODB)] ? $::env(BUMPS_ODB) : "build/txs_top/3_pdn.odb"}]
set output     signoff/txs_top.bumps.toml
set pitch      50.0
set pad        16.0
set feed_step  6.0
set lost_sites 2

read_db $grid_odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ================================================================
# Monitor keep-out
# ================================================================

# The monitor is the only 20 x 30 um placement blockage
set monitor {}
foreach blockage [$block getBlockages] {
  set box    [$blockage getBBox]
  set width  [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  if {[lsort -real [list $width $height]] eq {20.0 30.0}} {
    lappend monitor [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
if {[llength $monitor] != 2} {
  error "expected one 20 x 30 um monitor blockage in $grid_odb, found [expr {[llength $monitor] / 2}]"
}
lassign $monitor monitor_x monitor_y

# ================================================================
# Bump sites
# ================================================================

# The two arrays together are centred on the die, VDD to the south-west and VSS 25 um further in x and y, as the
# top's M9 straps are. A site whose pad would overhang the die is left out.
proc sites {x0 y0} {
  global die_x0 die_y0 die_x1 die_y1 pitch pad monitor_x monitor_y lost_sites
  set found {}
  for {set y [expr {$die_y0 + $y0}]} {$y + $pad / 2 <= $die_y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$die_x0 + $x0}]} {$x + $pad / 2 <= $die_x1} {set x [expr {$x + $pitch}]} {
      lappend found [list [expr {hypot($x - $monitor_x, $y - $monitor_y)}] $x $y]
    }
  }
  return [lrange [lsort -real -index 0 $found] $lost_sites end]
}

# ================================================================
# Feed points on the M9 straps under each pad
# ================================================================

proc feed_points {net_name site_list} {
  global block dbu pad feed_step
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  set points {}
  foreach site [lsort -real -index 2 [lsort -real -index 1 $site_list]] {
    lassign $site distance x y
    set fed 0
    foreach strap $straps {
      lassign [lmap value $strap {expr {$value / double($dbu)}}] sx0 sy0 sx1 sy1
      if {$sx1 < $x - $pad / 2 || $sx0 > $x + $pad / 2 || $sy1 < $y - $pad / 2 || $sy0 > $y + $pad / 2} {
        continue
      }
      set centre [expr {($sx0 + $sx1) / 2.0}]
      foreach offset [list -$feed_step 0 $feed_step] {
        set feed_y [expr {$y + $offset}]
        if {$feed_y >= $sy0 && $feed_y <= $sy1} {
          lappend points [format {["M9", %7.3f, %7.3f]} $centre $feed_y]
          incr fed
        }
      }
    }
    if {!$fed} {
      error "no $net_name strap on M9 under the bump at ($x, $y)"
    }
  }
  return $points
}

proc first_site {span} {
  global pitch pad
  set count [expr {int(($span - $pad - $pitch / 2.0) / $pitch) + 1}]
  return [expr {($span - ($count - 1) * $pitch - $pitch / 2.0) / 2.0}]
}
set vdd_x [first_site [expr {$die_x1 - $die_x0}]]
set vdd_y [first_site [expr {$die_y1 - $die_y0}]]
set vdd_points [feed_points VDD [sites $vdd_x $vdd_y]]
set vss_points [feed_points VSS [sites [expr {$vdd_x + $pitch / 2.0}] [expr {$vdd_y + $pitch / 2.0}]]]

# ================================================================
# Output
# ================================================================

set handle [open $output w]
puts $handle "# ----------------------------------------------------------------"
puts $handle "# txs_top.bumps.toml  bump feed points of the top's supply grid"
puts $handle "# ----------------------------------------------------------------"
puts $handle ""
puts $handle "# Written by signoff/bumps.tcl from $grid_odb. Each rail has its own 50 um bump array over the die, VSS offset"
puts $handle "# by 25 um in x and y from VDD, and the two sites of each rail nearest the monitor at ([format %.1f $monitor_x], [format %.1f $monitor_y]) feed its own"
puts $handle "# supply. Every bump feeds the M9 straps of its rail under its 16 um pad."
puts $handle ""
puts $handle "\[power.sources\]"
foreach {net points} [list VDD $vdd_points VSS $vss_points] {
  puts $handle "$net = \["
  foreach point $points {
    puts $handle "  $point,"
  }
  puts $handle "\]"
  puts $handle ""
}
close $handle
puts "wrote [llength $vdd_points] VDD and [llength $vss_points] VSS feed points to $output"
