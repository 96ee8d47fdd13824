# ----------------------------------------------------------------
# txs_slice.pdn.tcl  slice grid with supply pins on M7
# ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

# ----------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# ----------------------------------------------------------------
# M5 straps and the rail ends beside the memories
# ----------------------------------------------------------------

# The rails stop at each memory's halo, so their ends beside it are fed
# from one side only. Clock buffers on such ends in front of a staging
# bank's pins drew 78 uW through 4.8 um of M1 and M2 rail and dropped VDD
# by 1.43% (run 32). The M5 pairs are therefore aligned so that one pair
# stands just inside the rows in front of the west banks' pins; the east
# banks' pins, 30 um across the channel, then face a pair within 1 um.
# Extra pairs stand only beside a memory's sides without pins, because
# their via stacks take the M4 tracks that reach the pins, and a pair in
# front of the banks' pins cost 367 ps of detours at global route.
set block     [ord::get_db_block]
set core_box  [$block getCoreArea]
set core_west [um [$core_box xMin]]

set row_starts {}
set row_ends   {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] > [$core_box xMin]} { lappend row_starts [um [$row_box xMin]] }
  if {[$row_box xMax] < [$core_box xMax]} { lappend row_ends [um [$row_box xMax]] }
}
set row_starts [lsort -unique -real $row_starts]
set row_ends   [lsort -unique -real $row_ends]

# A pair's position is its VSS strap's centre, and its VDD strap's centre
# is 0.192 um east of it.
set bank_pins [tcl::mathfunc::min {*}[lmap bank [instances_of fakeram7_64x256] {
  um [[$bank getBBox] xMax]
}]]
set bank_rows [lindex [lsort -real [lmap start $row_starts {
  if {$start < $bank_pins} continue
  set start
}]] 0]
set m5_offset [expr {fmod($bank_rows + 0.11 - $core_west, 5.4)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [format %.3f $m5_offset]

# The memories' pins are on the west edge of their masters (section 9.2
# of the specification), so a mirrored memory's pins face east.
set side_pairs {}
foreach inst [instances_of fake*] {
  set box        [$inst getBBox]
  set pins_east  [expr {[$inst getOrient] eq "MY"}]
  set west_edge  [um [$box xMin]]
  set east_edge  [um [$box xMax]]
  foreach start $row_starts {
    if {$pins_east || $start < $east_edge || $start > $east_edge + $macro_row_halo + 0.2} continue
    set pair [expr {ceil(($start + 0.06 - $core_west - $m5_offset) / 5.4)}]
    set stub [expr {$core_west + $m5_offset + $pair * 5.4 + 0.252 - $start}]
    if {$stub > 1.0} { lappend side_pairs [expr {$start + 0.11 - $core_west}] }
  }
  foreach end $row_ends {
    if {!$pins_east || $end > $west_edge || $end < $west_edge - $macro_row_halo - 0.2} continue
    set pair [expr {floor(($end - 0.252 - $core_west - $m5_offset) / 5.4)}]
    set stub [expr {$end - ($core_west + $m5_offset + $pair * 5.4 - 0.06)}]
    if {$stub > 1.0} { lappend side_pairs [expr {$end - 0.302 - $core_west}] }
  }
}
foreach offset [lsort -unique -real $side_pairs] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [format %.3f $offset] -number_of_straps 1
}
utl::info FLW 20 [format "M5 pairs at %.3f um from the core's west edge, %d more beside the memories' backs" \
  $m5_offset [llength [lsort -unique -real $side_pairs]]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 straps are the slice's supply pins. Their pitch equals the top's M8
# pitch, so every V7 crossing above the slice feeds it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $supply_pin_pitch \
  -spacing [expr {$supply_pin_pitch / 2.0 - 0.544}] -offset 2.7 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock V6 arrays stand closer than the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------
# Memories
# ----------------------------------------------------------------

# The memories' supply pins are M4 bars, reached by the M5 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
