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
# Spine trees
# ----------------------------------------------------------------

# The slice pins are taken off clk_core, so the tree builder sees only the
# spine's flops. They get a trunk of their own below.
set port_net   [[$block findBTerm clk_core] getNet]
set slice_pins {}
foreach inst [instances_of txs_slice] {
  set iterm [$inst findITerm clk_core]
  $iterm disconnect
  lappend slice_pins $iterm
}

# The builder's latency balancing chained 205 delay buffers behind the
# spine's clock gates and clocked flops up to 2.2 ns late, and level
# balancing changed nothing, so both are off here. Repeaters 100 um apart
# and wider clusters took the spine's flops from 348 to 843 ps to 288 to
# 749 ps before the balance below.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 80 \
  -distance_between_buffers 100 \
  -no_insertion_delay

# ----------------------------------------------------------------
# Slice trunk
# ----------------------------------------------------------------

# The slice pins face the spine in four columns of two. A second run of the
# tree builder on them stops with CTS-0065, so they get an H-tree by hand:
# a root at the spine's centre, a buffer for each half and one for each
# column, which drives its north and south pin. repair_clock_nets then puts
# repeaters on the long branches, alike on both halves.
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

set columns {}
foreach iterm $slice_pins {
  lassign [iterm_centre $iterm] pin_x pin_y
  dict lappend columns $pin_x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  utl::error FLW 57 "slice pins stand in [llength $column_xs] columns, not 4"
}
set centre_y [mean [lmap iterm $slice_pins {lindex [iterm_centre $iterm] 1}]]
set half_xs  [list [mean [lrange $column_xs 0 1]] [mean [lrange $column_xs 2 3]]]

set root [place_buffer slice_clock_root $root_buffer [mean $half_xs] $centre_y]
[$root findITerm A] connect $port_net
foreach half {0 1} {
  set half_buffer [place_buffer slice_clock_half_$half BUFx16f_ASAP7_75t_SL [lindex $half_xs $half] $centre_y]
  [$half_buffer findITerm A] connect [[$root findITerm Y] getNet]
  foreach column [lrange $column_xs [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set index [lsearch $column_xs $column]
    set column_buffer [place_buffer slice_clock_column_$index BUFx16f_ASAP7_75t_SL $column $centre_y]
    [$column_buffer findITerm A] connect [[$half_buffer findITerm Y] getNet]
    foreach iterm [dict get $columns $column] {
      $iterm connect [[$column_buffer findITerm Y] getNet]
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
sta::find_timing

# ----------------------------------------------------------------
# Spine and slice balance
# ----------------------------------------------------------------

# The slices' flops sit a slice insertion behind the slice pins. Whichever
# of them and the spine's flops come early get a chain of small buffers
# between the port and their roots, until the two means agree.
set core_pins   [flop_clock_pins clk_core]
# repair_clock_nets may have put repeaters after the port, so each load of
# the port's net is followed through buffers to see which tree it feeds.
proc feeds_inst {iterm target} {
  set inst [$iterm getInst]
  while {$inst ne $target} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set loads [net_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
  }
  return 1
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set split_net $port_net
while {[llength [net_loads $split_net]] == 1} {
  set inst [[lindex [net_loads $split_net] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set split_net [[$inst findITerm Y] getNet]
}

set slice_roots {}
set core_roots  {}
foreach iterm [net_loads $split_net] {
  if {[feeds_inst $iterm $root]} {
    lappend slice_roots $iterm
  } else {
    lappend core_roots $iterm
  }
}
if {[llength $slice_roots] != 1 || [llength $core_roots] == 0} {
  utl::error FLW 58 "clock port feeds [llength $slice_roots] slice trunks and [llength $core_roots] spine roots"
}

proc means {} {
  global slice_pins slice_insertion core_pins
  set slice_mean [expr {[mean [lmap iterm $slice_pins {arrival_ps [iterm_name $iterm]}]] + $slice_insertion}]
  return [list $slice_mean [mean [lmap pin $core_pins {arrival_ps $pin}]]]
}

lassign [means] slice_mean spine_mean
utl::info FLW 55 [format "slice flops %.1f ps, spine flops %.1f ps before balance" $slice_mean $spine_mean]
if {$spine_mean < $slice_mean} {
  set early_roots $core_roots
  set early_index 1
} else {
  set early_roots $slice_roots
  set early_index 0
}
lassign [iterm_centre [lindex $early_roots 0]] chain_x chain_y

set chain_input $split_net
set chain_count 0
while {abs($slice_mean - $spine_mean) > 10.0 && [lindex [means] $early_index] < [lindex [means] [expr {1 - $early_index}]] && $chain_count < 40} {
  incr chain_count
  set buffer [place_buffer clock_balance_$chain_count $delay_buffer $chain_x $chain_y]
  [$buffer findITerm A] connect $chain_input
  foreach iterm $early_roots {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  set chain_input [[$buffer findITerm Y] getNet]
  estimate_parasitics -placement
  sta::find_timing
  lassign [means] slice_mean spine_mean
}
detailed_placement
estimate_parasitics -placement
sta::find_timing
lassign [means] slice_mean spine_mean
set spine_arrivals [lmap pin $core_pins {arrival_ps $pin}]
utl::info FLW 56 [format "%d balance buffers, spine flops %.1f to %.1f ps, mean %.1f ps, slice flops %.1f ps" \
  $chain_count [tcl::mathfunc::min {*}$spine_arrivals] [tcl::mathfunc::max {*}$spine_arrivals] $spine_mean $slice_mean]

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
