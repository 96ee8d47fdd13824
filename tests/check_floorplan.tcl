# ----------------------------------------------------------------
# check_floorplan.tcl  floorplan and scan targets of the slice
# ----------------------------------------------------------------

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set slice_odb  [input CHECK_ODB       build/txs_slice/4_1_global_place.odb]
set slice_def  [input CHECK_DEF       ""]
set slice_cfg  [input CHECK_SLICE_CFG flow/txs_slice.cfg.tcl]
set top_cfg    [input CHECK_TOP_CFG   flow/txs_top.cfg.tcl]
set pending    [input CHECK_PENDING   signoff/pending]

# ================================================================
# Targets
# ================================================================

set target_utilization_pct  54.0
# one resize step of the outline, about 4 um on each edge, moves the placed utilization by about 3 points
set utilization_tolerance   3.0
set flush_um                1.0
set token_offset_um         {10.0 30.0}
set channel_um              {20.0 40.0}
set bank_gap_min_um         14.0
set clock_pin_window_pct    10.0
set scan_chains             8
set slice_top_layer         M6
set top_top_layer           M7
set monitor_size_um         {20.0 30.0}
set monitor_blocked_layers  {M1 M2 M3 M4 M5 M6 M7}

set spine_prefixes   {db_ rate_ csr_ rdreq_ cpl_ scan_ mbist_ test_mode rst_core_n clk_core}
set north_prefixes   {egress_}

# ================================================================
# Reporting
# ================================================================

set failures 0
set open_rows [dict create]
set reported  [dict create]

# Rows of the pending list under floorplan/TARGET keep a known miss open
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan/(\S+)\s+(.+)$} $line -> target reason]} {
      dict set open_rows $target $reason
    }
  }
  close $handle
}

proc result {name ok detail} {
  dict set ::reported $name $ok
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } elseif {[dict exists $::open_rows $name]} {
    puts [format "OPEN  %-22s %s (pending: %s)" $name $detail [dict get $::open_rows $name]]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc fmt {value} {
  return [format %.1f $value]
}

# ================================================================
# Slice database
# ================================================================

set kit $::env(FLOW_HOME)/platforms/asap7/lef
if {$slice_def ne ""} {
  read_lef $kit/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $kit/$sram.lef
  }
  read_def $slice_def
  set source $slice_def
} elseif {[file exists $slice_odb]} {
  read_db $slice_odb
  set source $slice_odb
} else {
  result database 0 "$slice_odb is missing"
  puts "FLOORPLAN FAIL"
  exit 1
}

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]]  die_x0  die_y0  die_x1  die_y1
puts "slice $source: core [fmt [expr {$core_x1 - $core_x0}]] x [fmt [expr {$core_y1 - $core_y0}]] um"

# ================================================================
# Utilization
# ================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance}] \
  "[fmt $utilization]% (cells [fmt $cell_area], macros [fmt $macro_area] um2), target $target_utilization_pct +- $utilization_tolerance"

# ================================================================
# Macros
# ================================================================

# The kit's SRAMs carry every pin on their west edge in R0
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set centre [expr {($px0 + $px1) / 2.0}]
    if {$centre < ($x0 + $x1) / 2.0} {
      incr left
    } else {
      incr right
    }
  }
  if {$left > 0 && $right == 0} {
    return west
  }
  if {$right > 0 && $left == 0} {
    return east
  }
  return mixed
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc near {a b} {
  return [expr {abs($a - $b) <= $::flush_um}]
}

set context [macros_of fakeram_256x128]
set token   [macros_of fakeram7_256x32]
set banks   [macros_of fakeram7_64x256]
result macro_count [expr {[llength $context] == 1 && [llength $token] == 1 && [llength $banks] == 4}] \
  "context [llength $context], token [llength $token], staging [llength $banks]"

if {[llength $context] == 1} {
  set context [lindex $context 0]
  lassign [box_um [$context getBBox]] cx0 cy0 cx1 cy1
  set side [pin_side $context]
  result context_ram [expr {$side eq "east" && [near $cx0 $core_x0] && [near $cy0 $core_y0]}] \
    "[$context getOrient] at ([fmt $cx0], [fmt $cy0]), pins $side, planned flush west and south with pins east"
}

if {[llength $token] == 1 && [llength $context] == 1} {
  set token [lindex $token 0]
  lassign [box_um [$token getBBox]] tx0 ty0 tx1 ty1
  set side   [pin_side $token]
  set offset [expr {$tx0 - $cx1}]
  lassign $token_offset_um low high
  result token_ram [expr {$side eq "east" && [near $ty1 $core_y1] && $offset >= $low && $offset <= $high}] \
    "[$token getOrient] at ([fmt $tx0], [fmt $ty0]), pins $side, [fmt $offset] um east of the context RAM"
}

if {[llength $banks] == 4} {
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  set west_column {}
  set east_column {}
  foreach bank $banks {
    lassign [box_um [$bank getBBox]] bx0 by0 bx1 by1
    if {[near $bx1 $core_x1]} {
      lappend east_column $bank
    } else {
      lappend west_column $bank
    }
  }
  set ok [expr {[llength $east_column] == 2 && [llength $west_column] == 2}]
  set detail "east column [llength $east_column], west column [llength $west_column]"

  if {$ok} {
    set channel_low  $core_x1
    set channel_high $core_x0
    foreach column [list $west_column $east_column] facing {east west} {
      set lows  {}
      set highs {}
      foreach bank $column {
        lassign [box_um [$bank getBBox]] bx0 by0 bx1 by1
        set side [pin_side $bank]
        if {$side ne $facing || $bx0 < $middle} {
          set ok 0
        }
        lappend lows  $by0
        lappend highs $by1
        append detail ", [$bank getOrient] pins $side"
        if {$facing eq "east"} {
          set channel_low [expr {min($channel_low, $bx1)}]
        } else {
          set channel_high [expr {max($channel_high, $bx0)}]
        }
      }
      set bottom [tcl::mathfunc::min {*}$lows]
      set top    [tcl::mathfunc::max {*}$highs]
      set gap    [expr {[lindex [lsort -real $lows] 1] - [lindex [lsort -real $highs] 0]}]
      if {![near $bottom $core_y0] || ![near $top $core_y1] || $gap < $bank_gap_min_um} {
        set ok 0
      }
      append detail ", gap [fmt $gap] um"
    }
    set channel [expr {$channel_high - $channel_low}]
    lassign $channel_um low high
    if {$channel < $low || $channel > $high} {
      set ok 0
    }
    append detail ", channel [fmt $channel] um"
  }
  result staging_banks $ok $detail
}

# ================================================================
# Pin sides
# ================================================================

proc prefix_of {name} {
  foreach prefix [concat $::spine_prefixes $::north_prefixes] {
    if {[string match $prefix* $name]} {
      return $prefix
    }
  }
  return ""
}

set misplaced {}
set unknown   {}
set pin_x     [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name   [$bterm getName]
  set prefix [prefix_of $name]
  lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
  set x [expr {($px0 + $px1) / 2.0}]
  set y [expr {($py0 + $py1) / 2.0}]
  if {$prefix eq ""} {
    lappend unknown $name
    continue
  }
  set want [expr {$prefix in $north_prefixes ? "north" : "south"}]
  set have [expr {abs($y - $die_y1) < $flush_um ? "north" : (abs($y - $die_y0) < $flush_um ? "south" : "side")}]
  if {$have ne $want} {
    lappend misplaced "$name ($have)"
  }
  dict lappend pin_x $prefix $x
}
result pin_prefixes [expr {[llength $unknown] == 0}] "[llength $unknown] pins with no planned edge [lrange $unknown 0 4]"
result pin_edges    [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

proc span {prefixes} {
  set xs {}
  foreach prefix $prefixes {
    if {[dict exists $::pin_x $prefix]} {
      lappend xs {*}[dict get $::pin_x $prefix]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [fmt [tcl::mathfunc::min {*}$xs]] [fmt [tcl::mathfunc::max {*}$xs]]]
}

# south edge order, west to east
set host_span  [span {db_ rate_ csr_}]
set rdreq_span [span {rdreq_}]
set cpl_span   [span {cpl_}]
set ok [expr {[llength $host_span] && [llength $rdreq_span] && [llength $cpl_span]}]
if {$ok} {
  set ok [expr {[lindex $host_span 1] < [lindex $rdreq_span 0] && [lindex $rdreq_span 1] < [lindex $cpl_span 0]}]
}
result pin_order $ok "db/rate/csr $host_span, rdreq $rdreq_span, cpl $cpl_span um"

# no completion pin under a macro that stands on the south edge
set covered {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {[near $my0 $core_y0]} {
      if {[dict exists $::pin_x cpl_]} {
        foreach x [dict get $::pin_x cpl_] {
          if {$x > $mx0 && $x < $mx1} {
            lappend covered "cpl_ at [fmt $x] um under [$inst getName]"
          }
        }
      }
    }
  }
}
result pins_clear [expr {[llength $covered] == 0}] \
  "[llength $covered] completion pins under macros[expr {[llength $covered] ? ", first [lindex $covered 0]" : ""}]"

# egress over the builder channel
set egress_span [span {egress_}]
set ok [expr {[llength $egress_span] > 0}]
if {$ok && [info exists channel_low]} {
  set centre [expr {([lindex $egress_span 0] + [lindex $egress_span 1]) / 2.0}]
  set ok [expr {$centre >= $channel_low && $centre <= $channel_high}]
}
result egress_pins $ok "egress $egress_span um"

# clock pin at the centre of the south edge
set clock_span [span {clk_core}]
set width [expr {$die_x1 - $die_x0}]
set ok [expr {[llength $clock_span] > 0}]
if {$ok} {
  set offset [expr {100.0 * abs([lindex $clock_span 0] - ($die_x0 + $die_x1) / 2.0) / $width}]
  set ok [expr {$offset <= $clock_pin_window_pct}]
}
result clock_pin $ok "clk_core at $clock_span um"

# ================================================================
# Scan chains
# ================================================================

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
  return [string match DFFHQN* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Scan inputs and scan outputs that a net reaches, through buffers and inverters
proc chain_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[is_plain_flop $inst]} {
    incr plain_flops
  }
}

set chained  0
set lengths  {}
set problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set seen   [dict create]
  while 1 {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0 1]
      if {[dict exists $seen [$flop getName]]} {
        lappend problems "chain $chain loops at [$flop getName]"
        break
      }
      dict set seen [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at [lindex $ports 0 1]"
      }
      break
    } else {
      lappend problems "chain $chain forks or stops after $length flops"
      break
    }
  }
  incr chained $length
  lappend lengths $length
}
set ok [expr {[llength $problems] == 0 && $scan_flops > 0 && $chained == $scan_flops && $plain_flops == 0}]
result scan_chains $ok \
  "lengths {$lengths}, $chained of $scan_flops scan flops chained, $plain_flops flops not scanned [lrange $problems 0 3]"

# ================================================================
# Flow settings
# ================================================================

proc setting {file name} {
  if {![file exists $file]} {
    return -code error "$file is missing"
  }
  set reader [interp create -safe]
  $reader eval {array set env {NUM_QP 256}}
  $reader eval [list proc source {path} {}]
  set handle [open $file]
  set text [read $handle]
  close $handle
  $reader eval $text
  if {![$reader eval [list info exists $name]]} {
    interp delete $reader
    return -code error "$file sets no $name"
  }
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

# Cell pins sit on M1, so the router may start on M1 or M2, and the top layer is the target
foreach {level file want} [list slice $slice_cfg $slice_top_layer top $top_cfg $top_top_layer] {
  if {[catch {setting $file signal_layers} layers]} {
    result ${level}_layers 0 $layers
  } elseif {![regexp {^M([0-9])-M([0-9])$} $layers -> bottom top]} {
    result ${level}_layers 0 "$file gives signal_layers $layers"
  } else {
    result ${level}_layers [expr {$bottom <= 2 && "M$top" eq $want}] "$file routes signals on $layers, planned up to $want"
  }
}

# ================================================================
# Monitor keep-out at the top
# ================================================================

if {[catch {setting $top_cfg monitor_size_um} size]} {
  result keep_out_size 0 $size
} else {
  result keep_out_size [expr {$size eq $monitor_size_um}] "$size um, planned $monitor_size_um"
}
if {[catch {setting $top_cfg monitor_blocked_layers} blocked]} {
  result keep_out_layers 0 $blocked
} else {
  result keep_out_layers [expr {$blocked eq $monitor_blocked_layers}] "$blocked, planned $monitor_blocked_layers"
}

# ================================================================
# Verdict
# ================================================================

dict for {target reason} $open_rows {
  if {![dict exists $reported $target] || [dict get $reported $target]} {
    puts [format "FAIL  %-22s nothing fails under the pending row floorplan/%s" $target $target]
    incr failures
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures targets missed"
  exit 1
}
set open_count [llength [lsearch -all [dict values $reported] 0]]
if {$open_count} {
  puts "FLOORPLAN OPEN: $open_count targets pending"
} else {
  puts "FLOORPLAN PASS"
}
