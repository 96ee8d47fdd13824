# ----------------------------------------------------------------
# views.tcl  abstract and timing views of the slice
# ----------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from a copy of the SDC without drivers.
# The top's own stages read views of the globally routed slice, so that the
# top can be built while the slice is in detailed route; the top's sign-off
# reads views of the routed slice, written to a folder of their own
# (VIEW_DIR).
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(OUT_DIR)/views"}]
file mkdir $view_dir
set view_sdc $view_dir/txs_slice_views.sdc
exec grep -v set_driving_cell $::env(SDC) > $view_sdc
set ::env(SDC) $view_sdc

# A database with a clock tree gives views with its insertion, a globally
# routed one with the wires that global route estimates, and a routed one
# with extracted wires.
set source_stage [file rootname [file tail $::env(IN_DB)]]
set ::clock_tree_built [expr {$source_stage ne "4_place"}]

source flow/open.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# Extracted wires reach the timer only through a SPEF read back. Without
# it every net was timed with its pin loads alone, which put the fast
# view's clock 56 ps early. The abstract needs no parasitics.
if {$::env(VIEW) eq "lef"} {
  # no timing
} elseif {$source_stage in {7_final 8_eco 9_eco 10_polish}} {
  set view_spef $view_dir/${level}_$::env(CORNERS).spef
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $view_spef
  read_spef $view_spef
} elseif {$source_stage eq "6_groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------

# Each Liberty view is written in a session with its corner alone, because
# with several corners loaded every view takes the slow clock-to-output.
# Functional test mode is held, or the reset pin's scan bypass gives the
# views combinational arcs from rst_core_n to seven outputs, which the top
# then sees as its raw reset reaching the spine's logic.
set_case_analysis 0 [get_ports test_mode]
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
  set corner $::env(CORNERS)
  write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
}
