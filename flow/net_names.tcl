# ----------------------------------------------------------------
# net_names.tcl  nets named like an instance or a port
# ----------------------------------------------------------------

# Verilog gives instances and nets one name space, and write_verilog joins
# a net named like a port to that port. Buffers that the flow names after
# their output net (fanout_N), and scan nets left with a port's name after
# stitching, would make the netlist illegal or short a port. In a SPEF such
# a net's inner nodes (fanout_N:12) read back as pins of the instance, so
# the timer drops part of its parasitics (STA-1652). Those nets are renamed
# with the suffix _net; the list of old names is returned.
proc rename_colliding_nets {block} {
  set renamed {}
  foreach net [$block getNets] {
    set name  [$net getName]
    set bterm [$block findBTerm $name]
    if {[$block findInst $name] ne "NULL" || ($bterm ne "NULL" && [$bterm getNet] ne $net)} {
      $net rename ${name}_net
      lappend renamed $name
    }
  }
  return $renamed
}

# Copies a SPEF written before rename_colliding_nets into out, with the
# renamed nets' entries of the name map renamed too. A colliding name is in
# the map twice, as a net and as an instance: the net's index is the one
# that a *D_NET line names. Returns the number of entries renamed, and
# stops if that is not the number of renamed nets that the SPEF holds.
proc spef_with_renamed_nets {in out renamed} {
  set old [dict create]
  foreach name $renamed {
    dict set old $name 1
  }
  set handle [open $in]
  set nets [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET (\*[0-9]+) } $line -> index]} {
      dict set nets $index 1
    }
  }
  close $handle
  set handle [open $in]
  set target [open $out w]
  set in_map 0
  set count  0
  set expect 0
  while {[gets $handle line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && $line eq ""} {
      set in_map 0
    } elseif {$in_map && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
      if {[dict exists $old [string map {\\ {}} $name]] && [dict exists $nets $index]} {
        set line "$index ${name}_net"
        incr count
      }
    }
    puts $target $line
  }
  close $handle
  close $target
  # Every renamed net with wires has a *D_NET line, and so an entry.
  foreach name $renamed {
    set net [[ord::get_db_block] findNet ${name}_net]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr expect
    }
  }
  if {$count != $expect} {
    utl::error FLW 85 "SPEF $in: $count of $expect renamed nets found in its name map"
  }
  return $count
}
