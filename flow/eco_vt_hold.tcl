# ----------------------------------------------------------------
# eco_vt_hold.tcl  the last hold misses, mended by threshold-voltage swaps
# ----------------------------------------------------------------

# After the ECO passes a few endpoints can still miss hold by some ps. Each
# new buffer would cost a further router pass over the whole die (52 minutes
# at four threads on the top, run 28) and lose again part of what it
# gained, because the repair sees the global route's estimate of the nets
# it changes. A cell of another threshold voltage has the same outline,
# pins and metal, so swapping one changes no wire: the database's
# extraction stays valid, the timing read here is the routed timing, and
# the GDS is streamed again without routing.
#
# For each endpoint under the target (hold_vt_target, ps, at any corner),
# every cell of its worst hold path's data part may take the next slower
# threshold voltage (SL to L, L to R), the capturing flop either
# neighbouring one, and the clock buffers that drive the two registers one
# step in the direction that delays launch or hastens capture. A swap is
# kept only if the endpoint gains, setup stays at or above min(its slack
# before, hold_vt_setup_floor) and the design's worst hold slack and its
# hold TNS do not fall; of the swaps that qualify the one that gains most
# is kept first, until the endpoint meets the target or no swap gains.
# Endpoints that stay under the target are listed at the end of the log;
# the stage writes its database all the same, and sign-off judges it.

source flow/open.tcl
source flow/util.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

set in_spef $::env(ECO_SPEF)
set stage   $::env(STAGE)
if {![file exists $in_spef]} {
  utl::error FLW 100 "Vt hold: no SPEF of the input database at $in_spef"
}
foreach corner $stage_corners {
  read_spef -corner $corner $in_spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set target      [expr {[info exists hold_vt_target] ? $hold_vt_target : 2.0}]
set setup_floor [expr {[info exists hold_vt_setup_floor] ? $hold_vt_setup_floor : 10.0}]

proc vt_slacks {when} {
  utl::info FLW 101 [format "Vt hold %s: setup %.1f ps, hold %.1f ps (TNS %.1f ps)" $when \
                       [worst_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
vt_slacks before

# The master of the same cell in another flavour, if the libraries hold one
# with the same outline and it is not barred.
proc vt_variant {master_name step} {
  global db dont_use_cells
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  set old [$db findMaster $master_name]
  set new [$db findMaster $name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return ""
  }
  # The barred list names cell families, not flavours: a flavour of a cell
  # in use is barred only by a pattern that the cell itself escapes.
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && ![string match $pattern $master_name]} {
      return ""
    }
  }
  return $name
}

# A cell that drives a clock net belongs to the tree and is left alone.
proc vt_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc pin_hold_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_min]
  if {![string is double -strict $slack]} {
    utl::error FLW 108 "Vt hold: no hold slack at $pin_name ('$slack')"
  }
  return $slack
}

# Candidate swaps of one endpoint's worst hold path, as {instance step}:
# the instance as the timer's object (names with brackets are escaped in
# the database), the step +1 towards a slower flavour and -1 towards a
# faster one. They are gathered for every endpoint before any swap, since
# a swap leaves the timer's earlier paths behind.
proc vt_candidates {path_end} {
  set end_inst [get_cells -of_objects [$path_end pin]]
  set end_name [get_full_name $end_inst]
  set pins [[$path_end path] pins]
  set candidates {}
  set seen [dict create]
  set launch ""
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    if {$inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {$name eq $end_name || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [vt_drives_clock $db_inst]} {
      continue
    }
    lappend candidates [list $inst 1]
    # The path's pins run from the endpoint back to the clock: the first
    # register met is the launching one.
    set master [$db_inst getMaster]
    if {$launch eq "" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set launch $db_inst
    }
  }
  # The capturing flop's hold time and clock pin differ between flavours
  # in either direction, so both of its neighbours are tried.
  lappend candidates [list $end_inst -1] [list $end_inst 1]
  # The clock buffer that drives a register of the path may take a step
  # too: slower at the launching register, faster at the capturing one.
  # It moves every register on its net, which the checks below weigh.
  foreach register [list $launch [sta::sta_to_db_inst $end_inst]] step {1 -1} {
    if {$register eq ""} {
      continue
    }
    set driver [vt_clock_driver $register]
    if {$driver ne ""} {
      lappend candidates [list [get_cells [$driver getName]] $step]
    }
  }
  return $candidates
}

# The buffer that drives a register's clock pin, if that is a buffer.
proc vt_clock_driver {register} {
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# ----------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------

set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -sort_by_slack -slack_max $target]
set end_list {}
foreach path_end $ends {
  set end_pin [get_full_name [$path_end pin]]
  utl::info FLW 110 "Vt hold: path to $end_pin: [lmap pin [[$path_end path] pins] {get_full_name $pin}]"
  lappend end_list [list $end_pin [vt_candidates $path_end]]
}
utl::info FLW 102 "Vt hold: [llength $end_list] endpoints under $target ps"

set swaps 0
set missed {}
foreach entry $end_list {
  lassign $entry end_pin candidates
  set slack [pin_hold_slack $end_pin]
  set start $slack
  utl::info FLW 109 [format "Vt hold: %s at %.1f ps, %d candidates" $end_pin $slack [llength $candidates]]
  while {$slack < $target} {
    set setup_before [worst_slack -max]
    set hold_before  [worst_slack -min]
    set tns_before   [total_negative_slack -min]
    set best {}
    set best_gain 0.05
    foreach candidate $candidates {
      lassign $candidate inst step
      set old [[[sta::sta_to_db_inst $inst] getMaster] getName]
      set master [vt_variant $old $step]
      if {$master eq ""} {
        continue
      }
      replace_cell $inst $master
      set gain  [expr {[pin_hold_slack $end_pin] - $slack}]
      set setup [worst_slack -max]
      set hold  [worst_slack -min]
      set tns   [total_negative_slack -min]
      replace_cell $inst $old
      utl::info FLW 107 [format "Vt hold: try %s %s -> %s: gain %.2f ps, setup %.1f ps, hold %.1f ps, TNS %.1f ps" \
                           [get_full_name $inst] $old $master $gain $setup $hold $tns]
      if {$gain > $best_gain && $setup >= min($setup_before, $setup_floor)
          && $hold >= $hold_before && $tns >= $tns_before - 1e-3} {
        set best [list $inst $master]
        set best_gain $gain
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best inst master
    set old [[[sta::sta_to_db_inst $inst] getMaster] getName]
    replace_cell $inst $master
    incr swaps
    set slack [pin_hold_slack $end_pin]
    utl::info FLW 103 [format "Vt hold: %s %s -> %s, %s at %.1f ps" [get_full_name $inst] $old $master $end_pin $slack]
  }
  if {$slack < $target} {
    lappend missed [format "%s %.1f ps (%.1f ps before)" $end_pin $slack $start]
  }
}
utl::info FLW 104 "Vt hold: $swaps cells swapped"
vt_slacks after

write_db $out_dir/$stage.odb
source flow/report.tcl
foreach miss $missed {
  utl::warn FLW 105 "Vt hold: still under the target: $miss"
}
if {$missed ne {}} {
  utl::info FLW 106 "Vt hold: [llength $missed] endpoints remain under $target ps"
} else {
  utl::info FLW 106 "Vt hold: every endpoint meets $target ps"
}
