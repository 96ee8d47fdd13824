# ----------------------------------------------------------------
# load_flat.tcl  flat hierarchy of one mode and corner
# ----------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

source flow/kit.tcl
sta::set_thread_count [setting HIER_THREADS]

set mode          [setting HIER_MODE]
set corner        [setting HIER_CORNER]
set clocks        [setting HIER_CLOCKS]
set top_netlist   [existing [setting HIER_TOP_NETLIST]]
set slice_netlist [existing [setting HIER_SLICE_NETLIST]]
set top_spef      [existing [string map [list %CORNER% $corner] [setting HIER_TOP_SPEF]]]
set slice_spef    [existing [string map [list %CORNER% $corner] [setting HIER_SLICE_SPEF]]]
set sdc           [existing constraints/txs_top_$mode.sdc]
if {$clocks ni {propagated ideal}} {
  error "HIER_CLOCKS is $clocks, not propagated or ideal"
}

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

# Corners are named by the Liberty tag (SS, FF), as sign-off names them.
set kit_corner ""
dict for {name tag} $corner_tags {
  if {$tag eq $corner} {
    set kit_corner $name
  }
}
if {$kit_corner eq ""} {
  error "corner $corner is not one of [dict values $corner_tags]"
}
foreach lib [concat [kit_liberty $kit_corner $vt_flavours] $sram_libs] {
  read_liberty [existing $lib]
}

# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------

# The slice's own netlist is linked under each instance, so its Liberty
# view is never read here.
read_verilog $top_netlist
read_verilog $slice_netlist
link_design txs_top

set slice_instances {}
foreach cell [get_cells u_slice*] {
  if {[get_property $cell ref_name] eq "txs_slice"} {
    lappend slice_instances [get_full_name $cell]
  }
}
set slice_instances [lsort -dictionary $slice_instances]
if {[llength $slice_instances] != 8} {
  error "expected eight txs_slice instances in $top_netlist, found [llength $slice_instances]"
}
if {[get_cells -quiet u_slice0/*] eq ""} {
  error "u_slice0 holds no cells, so $slice_netlist did not link under it"
}

# A net that write_verilog names like a port bit is joined to that port
# when the netlist is read back, which shorts two drivers. Such a netlist is
# refused.
set shorted {}
foreach net [concat [get_nets *] [get_nets [lindex $slice_instances 0]/*]] {
  set drivers 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {([$pin is_top_level_port] || [$pin is_leaf]) && [$pin is_driver]} {
      incr drivers
    }
  }
  $pins finish
  if {$drivers > 1} {
    lappend shorted [get_full_name $net]
  }
}
if {[llength $shorted] > 0} {
  error "[llength $shorted] nets have more than one driver, first [lindex $shorted 0]"
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

read_spef $top_spef
foreach instance $slice_instances {
  read_spef -path $instance $slice_spef
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# The mode's SDC measures the mean clock arrival for its port budgets, so it
# is read after the parasitics.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The reset pin clears each synchronizer asynchronously, and the cleared
# output gates the credit, request and valid outputs. The timer follows
# those clear arcs only when told to, as the routed slice's views do
# (flow/views_final.tcl), so that the pin's one-cycle bound to the gated
# outputs is timed through the slices.
sta::set_preset_clr_arcs_enabled 1

# The top's SDCs see no memory, so the slice's derate of its typical-only
# memories is applied here.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
