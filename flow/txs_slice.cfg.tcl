# ----------------------------------------------------------------
# txs_slice.cfg.tcl  settings of the slice partition
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

set synth_parameters  [expr {$::env(NUM_QP) eq "" ? {} : [list NUM_QP $::env(NUM_QP)]}]
set synth_blackboxes  {}
set synth_period_ps   1111

# ----------------------------------------------------------------
# Views of hardened blocks
# ----------------------------------------------------------------

set block_lefs  {}
set block_libs  {slow {} fast {} typical {}}

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

set die_size          {259.74 130.95}
set core_margin       1.08
set macro_row_halo    1.0
set builder_channel   30.0
set token_ram_offset  20.0

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------

set supply_pin_pitch    10.8
set grid_check_nets     {VDD VSS}
set grid_check_options  {}

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

set signal_layers     M2-M6
set tree_fanout       24
# Global placement sees 42% of the free area taken (GPL-0019). At a density
# of 0.62 it packed the logic into the middle, repair grew it in place, and
# 10 um bins reached 70 to 87% while a third of the area stayed empty; the
# first detailed route left 52,187 violations after its first round. At
# 0.50 the logic spreads over the whole core, with room for repair. A free
# site each side of every cell at legalization was tried as well, and
# pushed the banks' write-data gates away from their pins (-357.9 ps).
set place_density     0.50
set scan_domains      {0 8 clk_core}
set scan_exclude      {*u_reset_sync.*}

# ----------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------

# The margin covers the slack that legalization and routing take from
# placement estimates. Passes bound the run time, and the utilization bound
# keeps repair from filling the free area.
set setup_margin              20.0
set setup_repair_passes       100
set setup_repair_utilization  70
