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

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -balance_levels
set spine_roots [lmap iterm [$port_net getITerms] {$iterm}]

# ----------------------------------------------------------------
# Slice trunk
# ----------------------------------------------------------------

set port_box  [lindex [[lindex [$block findBTerm clk_core] 0] getBPins] 0]
set trunk     [odb::dbNet_create $block slice_clock_trunk]
set trunk_buf [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] slice_clock_root]
$trunk setSigType CLOCK
[$trunk_buf findITerm A] connect $port_net
[$trunk_buf findITerm Y] connect $trunk
set box [$port_box getBBox]
$trunk_buf setLocation [$box xMin] [expr {[$box yMin] - 4000}]
$trunk_buf setPlacementStatus PLACED
foreach iterm $slice_pins {
  $iterm connect $trunk
}
clock_tree_synthesis \
  -clk_nets slice_clock_trunk \
  -buf_list $clock_buffers \
  -root_buf $root_buffer

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
sta::find_timing

# ----------------------------------------------------------------
# Spine delay
# ----------------------------------------------------------------

# The spine's flops must be clocked as late as the slices' flops, which sit
# a slice insertion behind the slice pins. A chain of small buffers between
# the port and the spine's tree roots supplies the difference.
set core_pins  [flop_clock_pins clk_core]
set pin_mean   [mean [lmap iterm $slice_pins {arrival_ps [iterm_name $iterm]}]]
set target     [expr {$pin_mean + $slice_insertion}]
set spine_mean [mean [lmap pin $core_pins {arrival_ps $pin}]]
utl::info FLW 55 [format "slice pins %.1f ps, slice flops %.1f ps, spine flops %.1f ps" $pin_mean $target $spine_mean]

set core_roots {}
foreach iterm $spine_roots {
  set clocks [get_property [sta::find_pin [iterm_name $iterm]] clocks]
  if {"clk_core" in [lmap item $clocks {get_name $item}]} {
    lappend core_roots $iterm
  }
}

set chain_input $port_net
set chain_count 0
lassign [iterm_centre [lindex $core_roots 0]] root_x root_y
while {$spine_mean < $target - 10.0 && $chain_count < 40} {
  incr chain_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] spine_clock_delay_$chain_count]
  set output [odb::dbNet_create $block spine_clock_delay_$chain_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $chain_input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  foreach iterm $core_roots {
    $iterm disconnect
    $iterm connect $output
  }
  set chain_input $output
  estimate_parasitics -placement
  sta::find_timing
  set spine_mean [mean [lmap pin $core_pins {arrival_ps $pin}]]
}
detailed_placement
estimate_parasitics -placement
sta::find_timing
set spine_arrivals [lmap pin $core_pins {arrival_ps $pin}]
set spine_mean [mean $spine_arrivals]
utl::info FLW 56 [format "%d delay buffers, spine flops %.1f to %.1f ps, mean %.1f ps against %.1f ps" \
  $chain_count [tcl::mathfunc::min {*}$spine_arrivals] [tcl::mathfunc::max {*}$spine_arrivals] $spine_mean $target]

# ----------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_report $out_dir/reports/5_cts_clock.rpt
set root_arrival [arrival_ps [iterm_name [lindex [$port_net getITerms] 0]]]
set pin_arrivals [lmap iterm $slice_pins {arrival_ps [iterm_name $iterm]}]
set spine_arrivals [lmap pin $core_pins {arrival_ps $pin}]
set handle [open $clock_report w]
puts $handle [format "%-24s %.1f" slice_insertion_ps $slice_insertion]
puts $handle [format "%-24s %.1f" slice_pin_min_ps [tcl::mathfunc::min {*}$pin_arrivals]]
puts $handle [format "%-24s %.1f" slice_pin_max_ps [tcl::mathfunc::max {*}$pin_arrivals]]
puts $handle [format "%-24s %.1f" spine_flop_min_ps [tcl::mathfunc::min {*}$spine_arrivals]]
puts $handle [format "%-24s %.1f" spine_flop_max_ps [tcl::mathfunc::max {*}$spine_arrivals]]
puts $handle [format "%-24s %.1f" spine_flop_mean_ps [mean $spine_arrivals]]
puts $handle [format "%-24s %d" spine_delay_buffers $chain_count]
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

repair_timing -hold \
  -hold_margin $hold_margin \
  -max_utilization $setup_repair_utilization

detailed_placement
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
