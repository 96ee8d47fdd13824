# ----------------------------------------------------------------
# txs_top.floorplan.tcl  slice rows, spine keep-out and top pins
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

set slices [instances_of txs_slice]
if {[llength $slices] != 8} {
  utl::error FLW 20 "expected eight slices, found [llength $slices]"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign $edge_margin edge_x edge_y

set die_width  [expr {2 * $edge_x + 4 * $slice_width + 3 * $slice_channel}]
set die_height [expr {2 * $edge_y + 2 * $slice_height + $spine_height}]
initialize_outline $die_width $die_height $core_margin

# tapcell cuts rows only at macros, so rows through a keep-out are cut
# here and keep no taps or cells inside it.
proc cut_rows {cut_west cut_east cut_low cut_high} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_low || [$box yMin] >= $cut_high ||
        [$box xMax] <= $cut_west || [$box xMin] >= $cut_east} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set step   [$site getWidth]
    set orient [$row getOrient]
    set west   [$box xMin]
    set east   [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_west - $west) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $west $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$west + (($cut_east - $west + $step - 1) / $step) * $step}]
    set east_sites [expr {($east - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# ----------------------------------------------------------------
# Slices
# ----------------------------------------------------------------

# The south row is mirrored, so both rows turn their spine edge inward.
set spine_south [expr {$edge_y + $slice_height}]
set spine_north [expr {$spine_south + $spine_height}]
set spine_centre [expr {($spine_south + $spine_north) / 2.0}]
foreach slice $slices {
  regexp {u_slice([0-9])} [$slice getName] -> index
  set x [expr {$edge_x + ($index % 4) * ($slice_width + $slice_channel)}]
  if {$index < 4} {
    place_macro -macro_name [$slice getName] -orientation R0 -location [list $x $spine_north]
  } else {
    place_macro -macro_name [$slice getName] -orientation MX -location [list $x $edge_y]
  }
  $slice setPlacementStatus FIRM
}

# ----------------------------------------------------------------
# Pin bands
# ----------------------------------------------------------------

# A slice's spine pins stand on M5 about 0.12 um apart. The rows in a band
# in front of them are cut, so that the router has M2 to M4 free to turn
# wires onto the pins. In run 20, 56% of the top's router violations lay
# within 10 um of these edges.
foreach slice $slices {
  set box [$slice getBBox]
  set spine_edge [expr {[$slice getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  set xs {}
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([$pin yMin] - $spine_edge) < 1000 || abs([$pin yMax] - $spine_edge) < 1000} {
      lappend xs [$pin xMin] [$pin xMax]
    }
  }
  set band_far [expr {$spine_edge + ([$slice getOrient] eq "R0" ? -1 : 1) * [ord::microns_to_dbu $pin_band_depth]}]
  set margin [ord::microns_to_dbu 2.0]
  cut_rows [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
    [expr {min($spine_edge, $band_far)}] [expr {max($spine_edge, $band_far)}]
}

# ----------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------

# The monitor sits on the spine's centre line under the builder channel of
# slices 1 and 5, which lies under their egress pins.
proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set slice1 [lindex $slices 1]
lassign [pin_span $slice1 egress_*] egress_west egress_east
set monitor_x [expr {($egress_west + $egress_east) / 2.0}]
lassign $monitor_size_um monitor_width monitor_height
set monitor_box [list \
  [expr {$monitor_x - $monitor_width / 2.0}] [expr {$spine_centre - $monitor_height / 2.0}] \
  [expr {$monitor_x + $monitor_width / 2.0}] [expr {$spine_centre + $monitor_height / 2.0}]]

create_blockage -region $monitor_box
set block [ord::get_db_block]

cut_rows [ord::microns_to_dbu [expr {[lindex $monitor_box 0] - $macro_row_halo}]] \
  [ord::microns_to_dbu [expr {[lindex $monitor_box 2] + $macro_row_halo}]] \
  [ord::microns_to_dbu [lindex $monitor_box 1]] [ord::microns_to_dbu [lindex $monitor_box 3]]
foreach layer $monitor_blocked_layers {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer {*}[lmap value $monitor_box {ord::microns_to_dbu $value}]
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# Host and configuration pins enter at the spine's west end, the completion
# bus in the middle of it.
place_pin_row [ports_matching {host_db_* host_rate_* host_rdreq_*}] west \
  [expr {$spine_north - 30.0}] [expr {$spine_north + 10.0}]
place_pin_row [ports_matching {host_cpl_*}] west \
  [expr {$spine_south - 10.0}] [expr {$spine_north - 30.0}]
place_pin_row [ports_matching {cfg_* clk_cfg rst_cfg_n rst_core_n test_mode scan_* mbist_*}] west \
  [expr {$spine_south - 40.0}] [expr {$spine_south - 10.0}]

# Each egress stream leaves straight above its slice's own egress pins.
foreach slice $slices {
  regexp {u_slice([0-9])} [$slice getName] -> index
  lassign [pin_span $slice egress_*] west east
  set side [expr {$index < 4 ? "north" : "south"}]
  place_pin_row [ports_matching [list egress${index}_*]] $side [expr {$west - 2.0}] [expr {$east + 2.0}]
}

set slice2 [lindex $slices 2]
set clock_x [expr {([um [[$slice1 getBBox] xMax]] + [um [[$slice2 getBBox] xMin]]) / 2.0}]
place_pin_row [ports_matching {clk_core}] north [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 21 "pins without a place: [lrange $unplaced 0 9]"
}
