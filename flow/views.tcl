# ----------------------------------------------------------------
# views.tcl  abstract and timing views of the placed slice
# ----------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from a copy of the SDC without drivers.
set view_dir $::env(OUT_DIR)/views
file mkdir $view_dir
set view_sdc $view_dir/txs_slice_views.sdc
exec grep -v set_driving_cell $::env(SDC) > $view_sdc
set ::env(SDC) $view_sdc

source flow/open.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------

# Each Liberty view is written in a session with its corner alone, because
# with several corners loaded every view takes the slow clock-to-output.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
  set corner $::env(CORNERS)
  write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
}
