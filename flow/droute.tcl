# ----------------------------------------------------------------
# droute.tcl  detailed route with the router's violation count
# ----------------------------------------------------------------

# Routes on the level's layers and returns the number of violations that
# the router reports in drc_report after its last round.
proc detailed_route_counted {drc_report end_iter} {
  global signal_layers
  set_routing_layers -signal $signal_layers -clock M4-M6
  file delete $drc_report
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $end_iter \
    -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  return $violations
}
