# ----------------------------------------------------------------
# route_polish.tcl  further router rounds on a routed database
# ----------------------------------------------------------------

# The route and ECO stages stop the router after its first rounds, which
# rip up and route every tile of the die again: on a database that already
# has wires the router runs its rounds 0 to 2 in that mode (about 50
# minutes a round on the top at four threads, run 28), and each ECO pass
# ended near where the one before began (16,907 violations on the top,
# 16,364 on the slice). Only the later rounds, which route again just the
# tiles that hold a violation, bring the count down. This stage runs those
# on a routed database in single steps: one round over every tile, which
# keeps the wires and finds the violations, then POLISH_ROUNDS rounds over
# the tiles with violations, with the router's own settings for its rounds
# 3 onwards. It stops early when no violation is left. No cell changes, so
# timing changes only by the wires.
#
#   env LEVEL OUT_DIR IN_DB SDC THREADS POLISH_ROUNDS STAGE

source flow/open.tcl
source flow/util.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set stage  $::env(STAGE)
set rounds $::env(POLISH_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 1 || $rounds > 30} {
  utl::error FLW 110 "Polish: POLISH_ROUNDS is '$rounds'; it takes 1 to 30"
}

# Fill goes out while the router works and comes back in route_finish.tcl,
# as in the ECO stage.
remove_fillers

global signal_layers
set_routing_layers -signal $signal_layers -clock M4-M6
set drc_report $out_dir/reports/${stage}_drc.rpt

# The router's costs: a route shape costs 8 and a violation 32 (its
# defaults). A round's arguments are: tile size in gcells, offset, maze
# iterations, shape cost, violation cost, fixed-shape cost, violation
# decay, rip-up mode (0 tiles with violations, 3 incremental) and whether
# the route keeps to its guides.
set shape  8
set marker 32
set schedule [list \
  [list 7  0 3 $shape 0       $shape           0.95 3 1] \
  [list 7  0 8 $shape $marker [expr {2*$shape}] 0.95 0 0] \
  [list 7 -1 8 $shape $marker [expr {2*$shape}] 0.95 0 0] \
  [list 7 -2 8 $shape $marker [expr {2*$shape}] 0.95 0 0] \
  [list 7 -3 8 $shape $marker [expr {2*$shape}] 0.95 0 0] \
  [list 7 -4 8 $shape $marker [expr {2*$shape}] 0.95 0 0] \
  [list 7 -5 8 $shape $marker [expr {2*$shape}] 0.95 0 0] \
  [list 7 -6 8 $shape $marker [expr {2*$shape}] 0.95 0 0] \
  [list 7  0 8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.95 0 0] \
  [list 7 -4 8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.95 0 0] \
  [list 7 -5 8 [expr {2*$shape}] $marker [expr {4*$shape}] 0.95 0 0] \
  [list 7 -6 8 [expr {2*$shape}] $marker [expr {4*$shape}] 0.95 0 0] \
  [list 7  0 8 [expr {4*$shape}] $marker [expr {4*$shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {4*$shape}] $marker [expr {4*$shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.95 0 0] \
  [list 7 -4 8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.95 0 0] \
  [list 7 -5 8 $shape $marker [expr {10*$shape}] 0.95 2 0] \
  [list 7 -6 8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.95 0 0] \
  [list 7  0 8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.95 0 0] \
  [list 7 -4 8 $shape $marker [expr {50*$shape}] 0.95 2 0] \
  [list 7 -5 8 [expr {8*$shape}] [expr {2*$marker}] [expr {50*$shape}] 0.95 0 0] \
  [list 7 -6 8 [expr {8*$shape}] [expr {2*$marker}] [expr {50*$shape}] 0.95 0 0] \
  [list 7  0 8 [expr {16*$shape}] [expr {4*$marker}] [expr {50*$shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {16*$shape}] [expr {4*$marker}] [expr {50*$shape}] 0.95 0 0]]

# The first round can stop with DRT-1231 (a pin without an access point)
# on a net with wires, as the ECO stage's router can. On run 29's routed
# top it stopped so on a different scan input at each of three starts
# (cpl_column_data[993]_reg/SI, cpl_column_data[2959]_reg/SI and
# u_rdreq_arb.g_slice[6].in_request[90]_reg/SI), and each start costs
# the router's whole pin access. So the wires of each named pin's net are
# taken up, and once a scan input has been named, those of every net into
# a scan input as well; the first round then routes those nets from their
# guides. The router starts again up to four times.
proc take_up_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

set scan_nets_taken 0
for {set attempt 1} {1} {incr attempt} {
  set started [clock seconds]
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    drt::step_dr {*}[lindex $schedule 0]
  } result]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt >= 4 || ![string match *DRT-1231* $result] || $pins eq {}} {
    utl::error FLW 114 "Polish: the router stopped ($result) in attempt $attempt"
  }
  set scan_named 0
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 115 "Polish: the router names pin $pin, which has no net in the database"
    }
    set net [$iterm getNet]
    take_up_wires $net
    utl::warn FLW 116 "Polish: $pin has no access point; the wires of [$net getName] are taken up"
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set scan_named 1
    }
  }
  if {$scan_named && !$scan_nets_taken} {
    set taken 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          incr taken [take_up_wires $net]
          break
        }
      }
    }
    set scan_nets_taken 1
    utl::warn FLW 117 "Polish: the wires of $taken nets into scan inputs are taken up"
  }
}

set violations -1
for {set round 0} {$round <= $rounds} {incr round} {
  if {$round > 0} {
    set started [clock seconds]
    drt::step_dr {*}[lindex $schedule $round]
  }
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 111 [format "Polish round %d: %d router violations, %d s" \
                       $round $violations [expr {[clock seconds] - $started}]]
  if {$violations == 0} {
    break
  }
}
drt::step_end

# The count is read back from the router's report, as droute.tcl reads it.
set counted 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set counted [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
} elseif {$violations != 0} {
  utl::error FLW 112 "Polish: the router wrote no report at $drc_report"
}
if {$counted != $violations} {
  utl::warn FLW 113 "Polish: the report lists $counted violations, the router counted $violations"
}
set violations $counted
utl::info FLW 82 "$violations router violations"

set final_db $out_dir/$stage.odb
source flow/route_finish.tcl
