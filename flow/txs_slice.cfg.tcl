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
set place_density     0.62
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
