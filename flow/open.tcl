# ----------------------------------------------------------------
# open.tcl  libraries, design and constraints of a stage
# ----------------------------------------------------------------

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level.cfg.tcl
file mkdir $out_dir/reports

set_thread_count $flow_threads
suppress_message STA 1212
suppress_message PPL 70

# ----------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------

# Standard cells are read first, so SDC units are ps and fF.
set stage_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach lib [concat [kit_liberty $corner $vt_flavours] $sram_libs] {
    read_liberty -corner $corner $lib
  }
  foreach lib [dict get $block_libs $corner] {
    read_liberty -corner $corner [file join [file dirname $out_dir] $lib]
  }
}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach lef $block_lefs {
    read_lef [file join [file dirname $out_dir] $lef]
  }
  read_verilog $::env(IN_NETLIST)
  link_design $level
}
set_dont_use $dont_use_cells

# The SDC's messages are kept, so that a check can reject a constraint that
# matches nothing.
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
source $kit_dir/setRC.tcl
