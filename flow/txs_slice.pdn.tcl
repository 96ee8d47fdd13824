# ----------------------------------------------------------------
# txs_slice.pdn.tcl  slice grid with supply pins on M7
# ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

# ----------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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
