# ----------------------------------------------------------------
# 2_floorplan.tcl  outline, macros, pins and tap cells
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl

# ABC buffers wide nets as chains of BUFx2, four deep on some paths. They
# are removed here so that placement sees the nets whole and the flow
# buffers them by location.
remove_buffers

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
