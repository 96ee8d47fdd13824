# ----------------------------------------------------------------
# txs_slice.floorplan.tcl  slice macros and pin order
# ----------------------------------------------------------------

initialize_outline {*}$die_size $core_margin

set core       [[ord::get_db_block] getCoreArea]
set core_west  [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east  [um [$core xMax]]
set core_north [um [$core yMax]]

# ----------------------------------------------------------------
# Scheduler memories
# ----------------------------------------------------------------

# Both face east into the scheduler, the token RAM clear of the context
# RAM's pins.
set context_ram [instances_of fakeram_256x128]
set token_ram   [instances_of fakeram7_256x32]
if {[llength $context_ram] != 1 || [llength $token_ram] != 1} {
  utl::error FLW 2 "expected one context RAM and one token RAM"
}
lassign [master_size $context_ram] context_width context_height
lassign [master_size $token_ram] token_width token_height

place_flush $context_ram MY $core_west $core_south

set token_west [expr {$core_west + $context_width + $token_ram_offset}]
place_flush $token_ram MY $token_west [expr {$core_north - $token_height}]

# ----------------------------------------------------------------
# Staging banks
# ----------------------------------------------------------------

# Two columns face each other across the builder channel, the west column
# mirrored. Each column's banks are flush with the north and south edges.
set banks [instances_of fakeram7_64x256]
if {[llength $banks] != 4} {
  utl::error FLW 3 "expected four staging banks, found [llength $banks]"
}
lassign [master_size [lindex $banks 0]] bank_width bank_height

set east_column [expr {$core_east - $bank_width}]
set west_column [expr {$east_column - $builder_channel - $bank_width}]
set bank_gap    [expr {$core_north - $core_south - 2 * $bank_height}]
if {$bank_gap < 14.0} {
  utl::error FLW 4 "bank gap of $bank_gap um leaves rows without taps"
}

foreach bank $banks {x orientation y} [list \
    $west_column MY [expr {$core_north - $bank_height}] \
    $west_column MY $core_south \
    $east_column R0 [expr {$core_north - $bank_height}] \
    $east_column R0 $core_south] {
  place_flush $bank $orientation $x $y
}

foreach inst [instances_of fake*] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

set channel_west [expr {$west_column + $bank_width}]
set intake_east  [expr {$token_west + $token_width}]

# No pin stands under a bank. With the completion pins under the south
# banks, 1,038 wires had only the core margin to escape along, and global
# route overflowed 6,085 gcell edges there. They now fill the edge from the
# test pins to the west banks on both sides of the clock pin, and the few
# left over go to the builder channel.
set centre    [expr {($core_west + $core_east) / 2.0}]
set cpl_pins  [ports_matching {cpl_*}]
set cpl_west  [expr {$intake_east + 13.0}]
set cpl_first [expr {int(($centre - 1.0 - $cpl_west) / 0.096)}]
set cpl_next  [expr {$cpl_first + int(($west_column - 0.5 - $centre - 1.0) / 0.096)}]

place_pin_row [ports_matching {db_* rate_* csr_*}] south $core_west $intake_east
place_pin_row [ports_matching {rdreq_*}] south $intake_east [expr {$intake_east + 8.0}]
place_pin_row [ports_matching {rst_core_n test_mode scan_* mbist_*}] south \
  [expr {$intake_east + 8.0}] [expr {$intake_east + 12.5}]
place_pin_row [ports_matching {clk_core}] south [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_pin_row [lrange $cpl_pins 0 [expr {$cpl_first - 1}]] south $cpl_west [expr {$centre - 1.0}]
place_pin_row [lrange $cpl_pins $cpl_first [expr {$cpl_next - 1}]] south [expr {$centre + 1.0}] [expr {$west_column - 0.5}]
place_pin_row [lrange $cpl_pins $cpl_next end] south [expr {$channel_west + 1.0}] [expr {$east_column - 1.0}]

place_pin_row [ports_matching {egress_*}] north \
  [expr {$channel_west - 10.0}] [expr {$east_column + 10.0}]

# ----------------------------------------------------------------
# Register bands
# ----------------------------------------------------------------

# Registers whose placement would split them across a bank are held in a
# band. Placed freely, a third of one completion word's registers went
# east of the south-west bank while the rest stayed west of it, and the
# gated tree that clocked both sides was routed 240 um round the bank:
# those registers read 535 ps of clock against a mean of 321.5 ps, and hold
# repair put delay chains on their inputs. The write queues split the same
# way between the intake and their banks' pins.
proc hold_in_band {name pattern least west south east north} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $west $south $east $north] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set held 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr held
    }
  }
  if {$held < $least} {
    utl::error FLW 6 "only $held cells of $pattern found for band $name"
  }
}

# Completion input registers over their pins
hold_in_band completion_inputs {u_staging.g_input*} 1024 \
  $cpl_west $core_south [expr {$west_column - $macro_row_halo}] [expr {$core_south + $input_register_depth}]

# Each write queue beside its bank's pins
foreach bank $banks {
  regexp {g_bank\\?\[(\d)\\?\]} [$bank getName] -> index
  set box   [$bank getBBox]
  set south [um [$box yMin]]
  set north [um [$box yMax]]
  if {[um [$box xMin]] < $channel_west} {
    set west [expr {[um [$box xMax]] + $macro_row_halo}]
    set east [expr {$west + $queue_band_width}]
  } else {
    set east [expr {[um [$box xMin]] - $macro_row_halo}]
    set west [expr {$east - $queue_band_width}]
  }
  hold_in_band write_queue_$index "u_staging.g_queue\\\[$index\\\]*" 256 $west $south $east $north
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 5 "pins without a place: [lrange $unplaced 0 9]"
}
