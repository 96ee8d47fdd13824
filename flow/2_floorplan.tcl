# ----------------------------------------------------------------
# 2_floorplan.tcl  outline, macros, pins and tap cells
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl

# ----------------------------------------------------------------
# Outline, macros, pins and keep-outs
# ----------------------------------------------------------------

source flow/$level.floorplan.tcl

# ----------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

report_design_area
write_db $out_dir/2_floorplan.odb
