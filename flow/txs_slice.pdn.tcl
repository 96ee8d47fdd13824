# ----------------------------------------------------------------
# txs_slice.pdn.tcl  slice grid with supply pins on M7
# ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

# ----------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 straps are the slice's supply pins. Their pitch equals the top's M8
# pitch, so every V7 crossing above the slice feeds it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $supply_pin_pitch \
  -spacing [expr {$supply_pin_pitch / 2.0 - 0.544}] -offset 2.7 -extend_to_boundary

# ----------------------------------------------------------------
# Straps where rows meet a memory
# ----------------------------------------------------------------

# The rails stop at a memory's halo, so their ends beside it are fed from
# one side only and can reach up to a strap pitch past the last strap.
# Clock buffers drawing 78 uW on such ends beside a staging bank dropped
# VDD by 1.43% (run 32), where the rest of the core stayed under 0.9%. A
# strap pair is added inside every row end that lies more than 1 um from
# a regular pair. A pair's centre is its VSS strap's, at the offset from
# the core's west edge.
set block      [ord::get_db_block]
set core_box   [$block getCoreArea]
set core_west  [um [$core_box xMin]]
set core_east  [um [$core_box xMax]]
set row_starts {}
set row_ends   {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] > [$core_box xMin]} { lappend row_starts [um [$row_box xMin]] }
  if {[$row_box xMax] < [$core_box xMax]} { lappend row_ends [um [$row_box xMax]] }
}

set side_pairs {}
foreach start [lsort -unique -real $row_starts] {
  set next [expr {ceil(($start + 0.06 - $core_west - $m5_offset) / 5.4)}]
  set next_far [expr {$core_west + $m5_offset + $next * 5.4 + 0.252}]
  if {$next_far - $start > 1.0} { lappend side_pairs [expr {$start + 0.11 - $core_west}] }
}
foreach end [lsort -unique -real $row_ends] {
  set last [expr {floor(($end - 0.252 - $core_west - $m5_offset) / 5.4)}]
  set last_far [expr {$core_west + $m5_offset + $last * 5.4 - 0.06}]
  if {$end - $last_far > 1.0} { lappend side_pairs [expr {$end - 0.302 - $core_west}] }
}
foreach offset $side_pairs {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [format %.3f $offset] -number_of_straps 1
}
utl::info FLW 20 "[llength $side_pairs] strap pairs beside the memories"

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
