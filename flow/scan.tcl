# ----------------------------------------------------------------
# scan.tcl  scan flop swap and chain stitching by location
# ----------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------
# Swap
# ----------------------------------------------------------------

# odb refuses swapMaster between masters with different pins, so each flop
# is rebuilt under its own name with the same connections.
proc scan_swap {pairs exclude} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set scan_en [port_net scan_en]
  set count   0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pairs $master] || [excluded [$inst getName] $exclude]} {
      continue
    }
    set name        [$inst getName]
    set orientation [$inst getOrient]
    set location    [$inst getLocation]
    set status      [$inst getPlacementStatus]
    set group       [$inst getGroup]
    set nets        {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $pairs $master]] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr count
  }
  utl::info FLW 11 "$count flops swapped to scan flops"
}

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------

proc flop_domain {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [join [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops are cut into vertical bands of equal count, one a chain. A chain
# runs north through the west half of its band and back south through the
# east half, so it starts and ends near the south edge.
proc chain_orders {flops chains} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] 0]}]]
  set total [llength $by_x]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $by_x $first $last]
    set half  [expr {[llength $band] / 2}]
    set west  [lmap item [lrange $band 0 [expr {$half - 1}]] {lindex $item 0}]
    set east  [lmap item [lrange $band $half end] {lindex $item 0}]
    set north [lsort -integer -index 1 [lmap flop $west {list $flop [lindex [centre $flop] 1]}]]
    set south [lsort -integer -decreasing -index 1 [lmap flop $east {list $flop [lindex [centre $flop] 1]}]]
    lappend orders [lmap item [concat $north $south] {lindex $item 0}]
  }
  return $orders
}

# A scan output that RTL ties low loses its tie cell, and any buffer
# between, once the chain drives it.
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# The net on a scan output when a hardened block drives it (a slice's chain
# at the top), or else NULL.
proc block_driven {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $net
    }
  }
  return NULL
}

# A chain is appended after the hardened block that drives the scan output
# of its index (the slices' chains at the top), so that the blocks keep the
# scan inputs that the RTL gives them; or else it runs from the scan input
# to the scan output of its index.
proc scan_stitch {flops first_chain chains report} {
  set block  [ord::get_db_block]
  set handle [open $report a]
  set chain  $first_chain
  foreach order [chain_orders $flops $chains] {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
      utl::error FLW 15 "no port scan_out\[$chain\]"
    }
    set previous [block_driven $scan_out]
    if {$previous ne "NULL"} {
      $scan_out disconnect
    } else {
      set previous [port_net "scan_in\[$chain\]"]
      free_output $scan_out
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $handle "$chain [$flop getName]"
    }
    $scan_out connect $previous
    utl::info FLW 12 "chain $chain holds [llength $order] flops"
    incr chain
  }
  close $handle
}

# ----------------------------------------------------------------
# Restitching by clock branch
# ----------------------------------------------------------------

# Once the tree is built, each chain is reordered so that flops on one leaf
# net follow each other. A link between leaves can meet most of the tree's
# skew in hold, and one inside a leaf meets almost none. The chain keeps its
# flops, its first and its last flop, so the scan ports stay as stitched.
proc scan_restitch {chain_report new_report} {
  set block  [ord::get_db_block]
  set chains {}
  set handle [open $chain_report]
  while {[gets $handle line] >= 0} {
    regexp {^(\S+) (.*)$} $line -> chain name
    dict lappend chains $chain $name
  }
  close $handle

  set handle [open $new_report w]
  set moved  0
  dict for {chain names} $chains {
    set flops [lmap name $names {$block findInst $name}]
    if {"NULL" in $flops} {
      utl::error FLW 14 "chain $chain names a flop that the design lacks"
    }
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set groups {}
    foreach flop [lrange $flops 1 end-1] {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [list $first]
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    lappend order $last

    for {set index 1} {$index < [llength $order]} {incr index} {
      set flop     [lindex $order $index]
      set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      set scan_in  [$flop findITerm SI]
      if {[$scan_in getNet] ne $previous} {
        $scan_in disconnect
        $scan_in connect $previous
        incr moved
      }
    }
    foreach flop $order {
      puts $handle "$chain [$flop getName]"
    }
  }
  close $handle

  # Buffers that fed only a moved link drive nothing now
  set removed 1
  set buffers 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match {BUF*} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
        incr buffers
      }
    }
  }
  utl::info FLW 13 "$moved scan links moved by clock branch, $buffers idle buffers removed"
}
