# ----------------------------------------------------------------
# feeds.tcl  writes the slice's V7 feed points for sign-off
# ----------------------------------------------------------------

set grid_odb [expr {[info exists ::env(FEEDS_ODB)] ? $::env(FEEDS_ODB) : "build/txs_top/3_pdn.odb"}]
set output   signoff/txs_slice.feeds.toml

read_db $grid_odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ================================================================
# Slice orientation
# ================================================================

proc to_top {inst x y} {
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0      { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
    MX      { return [list [expr {$origin_x + $x}] [expr {$origin_y - $y}]] }
    MY      { return [list [expr {$origin_x - $x}] [expr {$origin_y + $y}]] }
    R180    { return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
    default { error "[$inst getName] is placed [$inst getOrient], and only R0, MX, MY and R180 are handled" }
  }
}

proc to_slice {inst x y} {
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0      { return [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]] }
    MX      { return [list [expr {$x - $origin_x}] [expr {$origin_y - $y}]] }
    MY      { return [list [expr {$origin_x - $x}] [expr {$y - $origin_y}]] }
    R180    { return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
    default { error "[$inst getName] is placed [$inst getOrient], and only R0, MX, MY and R180 are handled" }
  }
}

# ================================================================
# Slice supply pins
# ================================================================

set master [[ord::get_db] findMaster txs_slice]
if {$master eq "NULL"} {
  error "no master txs_slice in $grid_odb"
}
set slice_width  [$master getWidth]
set slice_height [$master getHeight]

set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
if {![llength $slices]} {
  error "no instance of txs_slice in $grid_odb"
}

# The abstract repeats both ends of every strap as short stubs inside it, which are dropped
set pins [dict create]
foreach net {VDD VSS} {
  set term [$master findMTerm $net]
  if {$term eq "NULL"} {
    error "txs_slice has no $net pin"
  }
  set boxes {}
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M7"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set boxes [lsort -unique $boxes]
  set straps {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$other ne $box && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend straps $box
    }
  }
  if {![llength $straps]} {
    error "txs_slice has no $net pin on M7"
  }
  dict set pins $net $straps
}

# ================================================================
# Top M8 straps and V7 vias
# ================================================================

# V7 vias are filed by the micron row that they cover, to keep the search short
set m8_straps [dict create VDD {} VSS {}]
set v7_rows   [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M7"} {
          continue
        }
        for {set row [expr {[$sbox yMin] / $dbu}]} {$row <= [$sbox yMax] / $dbu} {incr row} {
          dict lappend v7_rows $net,$row $box
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
        dict lappend m8_straps $net $box
      }
    }
  }
  if {![llength [dict get $m8_straps $net]]} {
    error "no $net strap on M8 in $grid_odb"
  }
}

# ================================================================
# Crossings of each copy
# ================================================================

# Points are kept in dbu as {slice_x slice_y top_x top_y}
proc crossings {inst net} {
  global pins m8_straps
  set points {}
  foreach pin [dict get $pins $net] {
    lassign $pin x0 y0 x1 y1
    lassign [to_top $inst $x0 $y0] ax ay
    lassign [to_top $inst $x1 $y1] bx by
    set pin_x0 [expr {min($ax, $bx)}]
    set pin_y0 [expr {min($ay, $by)}]
    set pin_x1 [expr {max($ax, $bx)}]
    set pin_y1 [expr {max($ay, $by)}]
    foreach strap [dict get $m8_straps $net] {
      lassign $strap sx0 sy0 sx1 sy1
      set cx0 [expr {max($pin_x0, $sx0)}]
      set cy0 [expr {max($pin_y0, $sy0)}]
      set cx1 [expr {min($pin_x1, $sx1)}]
      set cy1 [expr {min($pin_y1, $sy1)}]
      if {$cx0 >= $cx1 || $cy0 >= $cy1} {
        continue
      }
      set top_x [expr {($cx0 + $cx1) / 2.0}]
      set top_y [expr {($cy0 + $cy1) / 2.0}]
      lappend points [concat [to_slice $inst $top_x $top_y] $top_x $top_y]
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $points]]
}

set points [dict create]
foreach inst $slices {
  foreach net {VDD VSS} {
    dict set points [$inst getName] $net [crossings $inst $net]
  }
}

# ================================================================
# Same points on every copy
# ================================================================

set tolerance      [expr {0.001 * $dbu}]
set reference      [lindex $slices 0]
set reference_name [$reference getName]
foreach inst [lrange $slices 1 end] {
  set name [$inst getName]
  foreach net {VDD VSS} {
    set expected [dict get $points $reference_name $net]
    set found    [dict get $points $name $net]
    set count    [expr {max([llength $found], [llength $expected])}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $found $index] x y
      lassign [lindex $expected $index] ex ey
      if {$x ne "" && $ex ne "" && abs($x - $ex) <= $tolerance && abs($y - $ey) <= $tolerance} {
        continue
      }
      set here  [expr {$x eq ""  ? "nothing" : [format "(%.3f, %.3f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]}]
      set there [expr {$ex eq "" ? "nothing" : [format "(%.3f, %.3f)" [expr {$ex / $dbu}] [expr {$ey / $dbu}]]}]
      error "$name ([$inst getOrient]) has [llength $found] $net feed points and $reference_name has [llength $expected],\
        and its first to differ is $here um in its own coordinates where $reference_name has $there"
    }
  }
}

# ================================================================
# Vias and pins under every point
# ================================================================

foreach inst $slices {
  set name [$inst getName]
  foreach net {VDD VSS} {
    if {![llength [dict get $points $name $net]]} {
      error "no top M8 $net strap crosses a $net pin of $name"
    }
    foreach point [dict get $points $name $net] {
      lassign $point x y top_x top_y
      set where [format "(%.3f, %.3f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]

      set fed 0
      set row [expr {int(floor($top_y / $dbu))}]
      if {[dict exists $v7_rows $net,$row]} {
        foreach via [dict get $v7_rows $net,$row] {
          lassign $via vx0 vy0 vx1 vy1
          if {$top_x >= $vx0 && $top_x <= $vx1 && $top_y >= $vy0 && $top_y <= $vy1} {
            set fed 1
            break
          }
        }
      }
      if {!$fed} {
        error "no $net V7 via at $where um of $name"
      }

      if {$x < 0 || $y < 0 || $x > $slice_width || $y > $slice_height} {
        error "$net feed point $where um of $name lies outside the slice"
      }
      set on_pin 0
      foreach pin [dict get $pins $net] {
        lassign $pin px0 py0 px1 py1
        if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        error "$net feed point $where um of $name is off the slice's M7 $net pins"
      }
    }
  }
}

# ================================================================
# Output
# ================================================================

set handle [open $output.part w]
puts $handle "# ----------------------------------------------------------------"
puts $handle "# txs_slice.feeds.toml  V7 feed points of the slice's supply pins"
puts $handle "# ----------------------------------------------------------------"
puts $handle ""
puts $handle "# Written by signoff/feeds.tcl from $grid_odb. Each point is a V7 via where one of the"
puts $handle "# top's M8 straps crosses one of the slice's M7 supply pins of the same net, in the slice's own coordinates."
puts $handle "# The top places [llength $slices] copies of the slice, some of them mirrored, and all are fed at these points."
puts $handle ""
puts $handle "\[power.sources\]"
foreach net {VDD VSS} {
  puts $handle "$net = \["
  foreach point [dict get $points $reference_name $net] {
    lassign $point x y
    puts $handle [format {  ["M7", %7.3f, %7.3f],} [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  puts $handle "\]"
  puts $handle ""
}
close $handle
file rename -force $output.part $output

set vdd_count [llength [dict get $points $reference_name VDD]]
set vss_count [llength [dict get $points $reference_name VSS]]
puts "wrote $vdd_count VDD and $vss_count VSS feed points, the same on all [llength $slices] slices, to $output"
