# ----------------------------------------------------------------
# txs_top.pdn.tcl  top grid from the M9 bump straps to the slices
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_west  [um [$core xMin]]
set core_south [um [$core yMin]]

# ----------------------------------------------------------------
# Strap phases
# ----------------------------------------------------------------

# VDD on M8 runs along the spine's centre line, so the mirrored south row
# meets the same pattern as the north row, and VSS on M8 starts half a
# pitch off it. Each rail's M9 straps lie under its own bump columns. The
# two arrays together are centred on the die, VDD to the west and VSS
# 25 um further, so that each rail has the same number of columns and an
# edge column within about 11 um of the die's side. pdngen's offset counts
# to the first strap's centre.
set slices [instances_of txs_slice]
set spine_south [um [[[lindex $slices 4] getBBox] yMax]]
set spine_north [um [[[lindex $slices 0] getBBox] yMin]]
set spine_centre [expr {($spine_south + $spine_north) / 2.0}]

set die_width  [um [[$block getDieArea] dx]]
set bump_columns [expr {int(($die_width - $bump_pad - $bump_pitch / 2.0) / $bump_pitch) + 1}]
set vdd_bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch - $bump_pitch / 2.0) / 2.0}]

# M8 carries each rail from its nearest M9 column to the die's sides. At
# 1.6 um the VSS drop at the spine's west end read 1.918% against 1.9%
# (run 26), 41 um from the first VSS column; 2.0 um is the deck's widest
# M8 (M8.W.5).
set m8_width   2.0
set m8_offset  [expr {fmod($spine_centre - $core_south + $supply_pin_pitch / 2.0, $supply_pin_pitch)}]
set m9_width   4.0
set m9_offset  [expr {$vdd_bump_x - $core_west}]

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $supply_pin_pitch \
  -spacing [expr {$supply_pin_pitch / 2.0 - 0.544}] -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $supply_pin_pitch \
  -spacing [expr {$supply_pin_pitch / 2.0 - $m8_width}] -offset $m8_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
  -spacing [expr {$bump_pitch / 2.0 - $m9_width}] -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Stock V6 and V8 arrays stand closer than the deck's cut spacing. A full
# V8 array under every crossing held the grid build for many minutes, and
# 36 cuts already take a crossing's resistance below a milliohm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 6 -max_columns 6

# ----------------------------------------------------------------
# Slices
# ----------------------------------------------------------------

# Every crossing of a top M8 strap with a slice's M7 supply pin gets a V7
# array, which is where the slice is fed.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells txs_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# ----------------------------------------------------------------
# Routing over the slices
# ----------------------------------------------------------------

# The slice's abstract leaves M7 open between its supply pins, and top
# signals take M7 only in the spine and the channels.
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach slice $slices {
  set box [$slice getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
