# ----------------------------------------------------------------
# 5_cts_top.tcl  top clock trees balanced to the slices
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl
source flow/clock.tcl
set_thread_count $::env(THREADS)

set_routing_layers -signal $signal_layers
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer   BUFx24_ASAP7_75t_SL
set delay_buffer  BUFx2_ASAP7_75t_L
set hold_margin   10.0
set block         [ord::get_db_block]

# ----------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------

# Every port meets one buffer at its pin, between it and any logic or
# slice pin. Clock ports are left to the trees.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Slice insertion from its pin to the mean flop, from the slice's tree stage
set handle [open [file join [file dirname $out_dir] $block_clock_report]]
set figures [dict create]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $handle
set slice_insertion [expr {[dict get $figures flop_arrival_mean_ps] - [dict get $figures clock_pin_arrival_ps]}]
utl::info FLW 54 [format "slice insertion %.1f ps to the mean flop" $slice_insertion]

# ----------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------

# Every load comes off the port net. The slice pins and the spine's sinks
# (clock gates and ungated flops) then hang on trunks of their own.
set port_net    [[$block findBTerm clk_core] getNet]
set port_loads  [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set slice_pins  {}
set spine_sinks {}
foreach iterm $port_loads {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq "txs_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}

proc place_buffer {name master x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# A delay buffer goes in front of a group of input pins on one net
proc delay_pins {pins name master x y} {
  set net    [[lindex $pins 0] getNet]
  set buffer [place_buffer $name $master $x $y]
  [$buffer findITerm A] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  return $buffer
}

# A branch runs along x, then along y, and is cut into equal pieces no
# longer than the repeater span. Branches of one length so get the same
# repeaters and the same delay.
proc clock_branch {name master input x0 y0 x1 y1} {
  global repeater_span trunk_buffer
  set run_x  [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / double($repeater_span))))}]
  set net    $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set along [expr {double($length) * $piece / $pieces}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    if {$piece < $pieces} {
      set buffer [place_buffer ${name}_repeater_$piece $trunk_buffer $x $y]
    } else {
      set buffer [place_buffer $name $master $x $y]
    }
    [$buffer findITerm A] connect $net
    set net [output_net $buffer]
  }
  return $buffer
}

# ----------------------------------------------------------------
# Trunk from the port
# ----------------------------------------------------------------

# The port's driving cell is a BUFx4, so a BUFx24 takes the clock right
# below the pin and drives the trunk down the channel between slices 1 and
# 2 to the root at the spine's centre. Repeaters are BUFx12f, whose pieces
# of about 135 um reached the slice pins 7 ps ahead of BUFx16f and 27 ps
# ahead of BUFx24, with their larger inputs. BUFx8 was 90 ps late.
set trunk_buffer  BUFx12f_ASAP7_75t_SL
set repeater_span [ord::microns_to_dbu 140.0]
set core          [$block getCoreArea]
set spine_west    [$core xMin]
set spine_width   [$core dx]
set centre_x      [expr {$spine_west + $spine_width / 2}]
set centre_y      [expr {int([mean [lmap iterm $slice_pins {lindex [iterm_centre $iterm] 1}]])}]
set port_box      [[$block findBTerm clk_core] getBBox]
set port_x        [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y        [expr {[$core yMax] - [ord::microns_to_dbu 2.0]}]

set port_buffer [place_buffer clock_port $root_buffer $port_x $port_y]
[$port_buffer findITerm A] connect $port_net
set root [clock_branch clock_root $root_buffer [output_net $port_buffer] $port_x $port_y $centre_x $centre_y]
set root_net [output_net $root]

# ----------------------------------------------------------------
# Slice H-tree
# ----------------------------------------------------------------

# The slice pins face the spine in four columns of two. The root feeds a
# buffer for each half and one for each column, which drives its north and
# south pin from the spine's centre line.
set columns {}
foreach iterm $slice_pins {
  lassign [iterm_centre $iterm] pin_x pin_y
  dict lappend columns $pin_x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  utl::error FLW 57 "slice pins stand in [llength $column_xs] columns, not 4"
}

set slice_inputs {}
foreach half {0 1} {
  set half_columns [lrange $column_xs [expr {2 * $half}] [expr {2 * $half + 1}]]
  set half_x       [expr {int([mean $half_columns])}]
  set half_buffer  [clock_branch slice_clock_half_$half $trunk_buffer $root_net $centre_x $centre_y $half_x $centre_y]
  foreach column $half_columns {
    set index [lsearch $column_xs $column]
    set column_buffer [clock_branch slice_clock_column_$index $trunk_buffer [output_net $half_buffer] $half_x $centre_y $column $centre_y]
    foreach iterm [dict get $columns $column] {
      $iterm connect [output_net $column_buffer]
    }
  }
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend slice_inputs $iterm
  }
}

# ----------------------------------------------------------------
# Spine taps
# ----------------------------------------------------------------

# The spine is cut into 16 stretches of equal length. A binary tree along
# the centre line reaches the tap at the middle of every stretch over the
# same length of wire and the same buffers, and each sink goes to the tap
# of its stretch.
set tap_levels  4
set tap_count   [expr {1 << $tap_levels}]
set tap_sinks   [dict create]
foreach iterm $spine_sinks {
  set index [expr {int(([lindex [iterm_centre $iterm] 0] - $spine_west) * $tap_count / $spine_width)}]
  dict lappend tap_sinks [expr {min($tap_count - 1, max(0, $index))}] $iterm
}

proc node_x {depth index} {
  global spine_west spine_width
  return [expr {$spine_west + int((2 * $index + 1) * $spine_width / double(1 << ($depth + 1)))}]
}

proc node_used {depth index} {
  global tap_levels tap_sinks
  set span [expr {1 << ($tap_levels - $depth)}]
  for {set tap [expr {$index * $span}]} {$tap < ($index + 1) * $span} {incr tap} {
    if {[dict exists $tap_sinks $tap]} {
      return 1
    }
  }
  return 0
}

set spine_root [place_buffer spine_clock_root $trunk_buffer $centre_x $centre_y]
[$spine_root findITerm A] connect $root_net
set spine_input [$spine_root findITerm A]
set depth_nodes [dict create 0 [output_net $spine_root]]
for {set depth 1} {$depth <= $tap_levels} {incr depth} {
  set next_nodes [dict create]
  dict for {index net} $depth_nodes {
    set parent_x [expr {$depth == 1 ? $centre_x : [node_x [expr {$depth - 1}] $index]}]
    foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      if {![node_used $depth $child]} {
        continue
      }
      set name [expr {$depth == $tap_levels ? "spine_clock_tap_$child" : "spine_clock_node_${depth}_$child"}]
      set buffer [clock_branch $name $trunk_buffer $net $parent_x $centre_y [node_x $depth $child] $centre_y]
      dict set next_nodes $child [output_net $buffer]
    }
  }
  set depth_nodes $next_nodes
}
set tap_nets $depth_nodes

# A gated flop sits behind its clock gate and the gate's own leaf tree. The
# ungated flops of a tap hang on a buffer of their own, so that their leaf
# tree has the same depth and they are not clocked about 100 ps early.
set free_buffer BUFx4_ASAP7_75t_SL
dict for {tap net} $tap_nets {
  set free_pins {}
  foreach iterm [dict get $tap_sinks $tap] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $net
    } else {
      lappend free_pins $iterm
    }
  }
  if {[llength $free_pins] > 0} {
    set centre [lmap axis {0 1} {expr {int([mean [lmap iterm $free_pins {lindex [iterm_centre $iterm] $axis}]])}}]
    set free [place_buffer spine_clock_free_$tap $free_buffer {*}$centre]
    [$free findITerm A] connect $net
    foreach iterm $free_pins {
      $iterm connect [output_net $free]
    }
  }
}
utl::info FLW 59 [format "%d spine sinks on %d taps, %s per tap" [llength $spine_sinks] [dict size $tap_nets] \
  [join [lmap tap [lsort -integer [dict keys $tap_sinks]] {llength [dict get $tap_sinks $tap]}] /]]
detailed_placement

# ----------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------

# The builder gets every net below the taps, gated ones too, and the whole
# clk_cfg tree. A net left out of the list gets no tree, and without the
# list the builder buffers the trunks above again.
proc nets_below {roots} {
  set nets $roots
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        continue
      }
      if {$next ne "NULL" && $next ni $nets} {
        lappend nets $next
      }
    }
  }
  return $nets
}

set leaf_nets [nets_below [concat [dict values $tap_nets] [list [[$block findBTerm clk_cfg] getNet]]]]
utl::info FLW 61 "tree builder runs on [llength $leaf_nets] nets"

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets [join [lmap net $leaf_nets {$net getName}]] \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 80 \
  -distance_between_buffers 100 \
  -no_insertion_delay

# The tree builder clones clock gates and buffers whose sinks lie far apart.
# In run 23 it cloned spine tap 10 and a completion-column gate behind it:
# the cloned gate drove 42 flops without a tree (768 ps of clock slew at SS,
# the flops 300 ps after the rest), and the cloned tap escaped the tap
# trims below, which delay the original alone. Each cloned tap buffer is
# merged back into its original. Each clock net that still drives more
# flops directly than the builder's clusters hold (30) has them cut by x
# into equal groups of at most 30, each behind a buffer at its centre.
set tap_merges 0
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(spine_clock_tap_[0-9]+)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    utl::error FLW 68 "cloned tap buffer [$inst getName] has no original"
  }
  set clone_net [output_net $inst]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [output_net $original]
    }
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
  incr tap_merges
}
set cluster_limit 30
set crowd_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list {*}[iterm_centre $iterm] $iterm]
    }
  }
  if {[llength $sinks] <= $cluster_limit + 2} {
    continue
  }
  set groups [expr {int(ceil([llength $sinks] / double($cluster_limit)))}]
  set size   [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sorted [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set x [mean [lmap sink $group {lindex $sink 0}]]
    set y [mean [lmap sink $group {lindex $sink 1}]]
    incr crowd_splits
    delay_pins [lmap sink $group {lindex $sink 2}] clock_crowd_split_$crowd_splits BUFx12f_ASAP7_75t_SL $x $y
  }
}
utl::info FLW 69 "$tap_merges cloned tap buffers merged back, $crowd_splits buffers on clock nets with more than [expr {$cluster_limit + 2}] flops"

# The builder left some gated leaves long: in run 22 a BUFx24 drove six
# completion-column flops over 165 um of M5, whose clock slew read 171 ps
# at TT against 60 ps (35 flops over). In run 25 the flops of a crowd split
# lay 38 um apart in x and 102 um in y (104.7 ps at TT on
# cpl_column_data[3564]_reg), and a tap drove a cloned clock gate 202 um
# away. The sinks of a leaf whose span (x plus y, driver included) is over
# leaf_span, clock gates among them, are halved along their longer side
# until each group spans at most leaf_group, and every group gets a buffer
# of its own at its centre, so that the driver's net carries buffer inputs
# alone and the flops of one leaf stay one buffer deep.
set leaf_span  [ord::microns_to_dbu 60.0]
set leaf_group [ord::microns_to_dbu 40.0]
proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc span_groups {sinks limit} {
  lassign [span_of $sinks] span_x span_y
  if {[llength $sinks] < 2 || $span_x + $span_y <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [span_groups [lrange $sorted $half end] $limit]]
}
set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list {*}[iterm_centre $iterm] $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  lassign [iterm_centre $driver] driver_x driver_y
  lassign [span_of [concat $sinks [list [list $driver_x $driver_y $driver]]]] span_x span_y
  if {$span_x + $span_y <= $leaf_span} {
    continue
  }
  foreach group [span_groups $sinks $leaf_group] {
    set x [mean [lmap sink $group {lindex $sink 0}]]
    set y [mean [lmap sink $group {lindex $sink 1}]]
    set master [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
    incr leaf_splits
    delay_pins [lmap sink $group {lindex $sink 2}] clock_leaf_split_$leaf_splits $master $x $y
  }
}
utl::info FLW 67 "$leaf_splits leaf buffers on clock leaves longer than [um $leaf_span] um"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
sta::find_timing

# ----------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------

# Each flop is filed under its tap, and an ungated one under its free buffer
set core_pins [flop_clock_pins clk_core]
set pin_tap   [dict create]
set pin_free  [dict create]
dict for {tap net} $tap_nets {
  foreach net [nets_below [list $net]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set pin_tap [iterm_name $iterm] $tap
      }
    }
  }
  set free [$block findInst spine_clock_free_$tap]
  if {$free ne "NULL"} {
    foreach net [nets_below [list [output_net $free]]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set pin_free [iterm_name $iterm] $tap
        }
      }
    }
  }
}

# Mean, earliest and latest arrival and flop count of each tap, or of the
# gated and the ungated flops of each tap
proc group_figures {{part all}} {
  global core_pins pin_tap pin_free
  set groups [dict create]
  foreach pin $core_pins {
    if {![dict exists $pin_tap $pin]} {
      continue
    }
    set free [dict exists $pin_free $pin]
    if {$part eq "all" || ($part eq "free") == $free} {
      dict lappend groups [dict get $pin_tap $pin] [arrival_ps $pin]
    }
  }
  set figures [dict create]
  dict for {tap values} $groups {
    dict set figures $tap [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $figures
}

# ----------------------------------------------------------------
# Ungated flops
# ----------------------------------------------------------------

# A few ungated flops get a shallower leaf tree than a clock gate's 50 to
# 130 flops. Their free buffer is delayed until they meet the gated flops
# of their tap.
set free_trims 0
for {set round 0} {$round < 8} {incr round} {
  set gated [group_figures gated]
  set early {}
  dict for {tap free_figures} [group_figures free] {
    if {[dict exists $gated $tap] && [lindex $free_figures 0] < [lindex [dict get $gated $tap] 0] - 10.0} {
      lappend early $tap
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach tap $early {
    set free_input [[$block findInst spine_clock_free_$tap] findITerm A]
    incr free_trims
    delay_pins [list $free_input] spine_clock_free_trim_$free_trims $delay_buffer {*}[iterm_centre $free_input]
  }
  estimate_parasitics -placement
  sta::find_timing
}
utl::info FLW 66 "$free_trims trim buffers in front of the ungated flops"

# ----------------------------------------------------------------
# Tap trim
# ----------------------------------------------------------------

# Tap means differ by the depth of their leaf trees. Every tap that comes
# early gets small delay buffers in front of it until it meets the latest
# tap. The aim is fixed before the first round, because aiming at the
# latest tap of each round ratchets every tap upwards.
set means [group_figures]
dict for {tap tap_figures} $means {
  lassign $tap_figures tap_mean tap_min tap_max tap_flops
  utl::info FLW 65 [format "tap %2d before trim: %4d flops, %.1f to %.1f ps, mean %.1f ps" $tap $tap_flops $tap_min $tap_max $tap_mean]
}

set latest [tcl::mathfunc::max {*}[lmap {tap tap_figures} $means {lindex $tap_figures 0}]]
set trim_count 0
for {set round 0} {$round < 12} {incr round} {
  set early [dict keys [dict filter $means script {tap tap_figures} {expr {[lindex $tap_figures 0] < $latest - 10.0}}]]
  if {[llength $early] == 0} {
    break
  }
  foreach tap $early {
    set tap_input [[$block findInst spine_clock_tap_$tap] findITerm A]
    incr trim_count
    delay_pins [list $tap_input] spine_clock_trim_$trim_count $delay_buffer {*}[iterm_centre $tap_input]
  }
  estimate_parasitics -placement
  sta::find_timing
  set means [group_figures]
}
dict for {tap tap_figures} $means {
  lassign $tap_figures tap_mean tap_min tap_max tap_flops
  utl::info FLW 62 [format "tap %2d: %4d flops, %.1f to %.1f ps, mean %.1f ps" $tap $tap_flops $tap_min $tap_max $tap_mean]
}
utl::info FLW 63 "$trim_count trim buffers in front of the taps"

# ----------------------------------------------------------------
# Spine and slice balance
# ----------------------------------------------------------------

# The slices' flops sit a slice insertion behind the slice pins. If the
# spine's flops come early, a chain of small buffers goes in front of the
# spine's root until the two means agree. If the slices come early, the
# chain is of repeaters in front of both slice halves.
proc means {} {
  global slice_pins slice_insertion core_pins
  set slice_mean [expr {[mean [lmap iterm $slice_pins {arrival_ps [iterm_name $iterm]}]] + $slice_insertion}]
  return [list $slice_mean [mean [lmap pin $core_pins {arrival_ps $pin}]]]
}

lassign [means] slice_mean spine_mean
utl::info FLW 55 [format "slice flops %.1f ps, spine flops %.1f ps before balance" $slice_mean $spine_mean]
if {$spine_mean < $slice_mean} {
  set early_pins  [list $spine_input]
  set early_index 1
  set chain_buffer $delay_buffer
} else {
  set early_pins  $slice_inputs
  set early_index 0
  set chain_buffer $trunk_buffer
}

# A buffer that leaves the two means further apart than before is taken
# out again: with 11.3 ps between them, one delay buffer of about 29 ps
# put the spine 18.7 ps late, and every spine flop 29 ps later.
proc undo_delay {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [output_net $buffer]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set chain_count 0
while {abs($slice_mean - $spine_mean) > 10.0 && [lindex [means] $early_index] < [lindex [means] [expr {1 - $early_index}]] && $chain_count < 40} {
  set gap [expr {abs($slice_mean - $spine_mean)}]
  incr chain_count
  set buffer [delay_pins $early_pins clock_balance_$chain_count $chain_buffer $centre_x $centre_y]
  estimate_parasitics -placement
  sta::find_timing
  lassign [means] slice_mean spine_mean
  set after [expr {abs($slice_mean - $spine_mean)}]
  if {$after > $gap} {
    undo_delay $buffer
    incr chain_count -1
    estimate_parasitics -placement
    sta::find_timing
    lassign [means] slice_mean spine_mean
    utl::info FLW 58 [format "balance buffer taken out again: it left the means %.1f ps apart against %.1f ps" $after $gap]
    break
  }
}
detailed_placement
estimate_parasitics -placement
sta::find_timing
lassign [means] slice_mean spine_mean
set spine_arrivals [lmap pin $core_pins {arrival_ps $pin}]
set pin_arrivals   [lmap iterm $slice_pins {arrival_ps [iterm_name $iterm]}]
set slice_latest   [expr {[tcl::mathfunc::max {*}$pin_arrivals] + [dict get $figures flop_arrival_max_ps] - [dict get $figures clock_pin_arrival_ps]}]
utl::info FLW 56 [format "%d balance buffers, spine flops %.1f to %.1f ps, mean %.1f ps, slice flops %.1f ps" \
  $chain_count [tcl::mathfunc::min {*}$spine_arrivals] [tcl::mathfunc::max {*}$spine_arrivals] $spine_mean $slice_mean]
utl::info FLW 64 [format "slice pins %.1f to %.1f ps, latest slice flop %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $slice_latest]

# ----------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_report $out_dir/reports/5_cts_clock.rpt
sta::find_timing
set pin_arrivals [lmap iterm $slice_pins {arrival_ps [iterm_name $iterm]}]
set spine_arrivals [lmap pin $core_pins {arrival_ps $pin}]
set handle [open $clock_report w]
puts $handle [format "%-24s %.1f" slice_insertion_ps $slice_insertion]
puts $handle [format "%-24s %.1f" slice_pin_min_ps [tcl::mathfunc::min {*}$pin_arrivals]]
puts $handle [format "%-24s %.1f" slice_pin_max_ps [tcl::mathfunc::max {*}$pin_arrivals]]
puts $handle [format "%-24s %.1f" spine_flop_min_ps [tcl::mathfunc::min {*}$spine_arrivals]]
puts $handle [format "%-24s %.1f" spine_flop_max_ps [tcl::mathfunc::max {*}$spine_arrivals]]
puts $handle [format "%-24s %.1f" spine_flop_mean_ps [mean $spine_arrivals]]
puts $handle [format "%-24s %.1f" slice_flop_mean_ps $slice_mean]
puts $handle [format "%-24s %d" balance_buffers $chain_count]
close $handle
puts [exec cat $clock_report]
report_clock_skew -scenes slow >> $clock_report

# ----------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------

repair_timing -setup \
  -setup_margin $setup_margin \
  -max_passes $setup_repair_passes \
  -max_utilization $setup_repair_utilization

# Delay cells, which the platform bars, make the fewest hold buffers
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold \
  -hold_margin $hold_margin \
  -max_utilization $setup_repair_utilization

detailed_placement -max_displacement {80 40}
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
set stage 5_cts
source flow/report.tcl
write_db $out_dir/5_cts.odb
