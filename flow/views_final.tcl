# ----------------------------------------------------------------
# views_final.tcl  timing views of the routed slice
# ----------------------------------------------------------------

# The routed slice's views, which the top's ECO stages and the top's
# sign-off read, carry the arcs that the reset pin takes through the
# clear pins of the slice's reset synchronizer. In function mode the pin
# clears the synchronizer's flops asynchronously, and their output gates
# the credit, request and valid outputs (specification section 8), so a
# falling pin reaches egress_tvalid through the flop's clear arc. The
# timer follows no clear arc unless told to; without these arcs the view
# had no path from rst_core_n to egress_tvalid, and the top's one-cycle
# bound to its egressN_tvalid outputs matched no path. The views of the
# globally routed slice, which the top's placement, tree and route
# stages read, are written without them (flow/views.tcl alone).
#
#   env as flow/views.tcl, with VIEW=lib

sta::set_preset_clr_arcs_enabled 1
source flow/views.tcl

# The view must hold the arc from the reset pin to each gated output;
# a view without one stops the stage.
set lib_file $view_dir/${level}_$corner.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
foreach gated {egress_tvalid db_credit rate_credit csr_credit rdreq_valid} {
  set start [string first "pin(\"$gated\")" $text]
  if {$start < 0} {
    utl::error FLW 120 "Views: $lib_file has no pin $gated"
  }
  set next [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$next < 0} {
    set next [string length $text]
  }
  set body [string range $text $start $next]
  if {![regexp {related_pin : "rst_core_n";\s*timing_type : combinational;} $body]} {
    utl::error FLW 121 "Views: $lib_file has no arc from rst_core_n to $gated"
  }
}
utl::info FLW 122 "Views: $lib_file holds the reset arcs to the gated outputs"
