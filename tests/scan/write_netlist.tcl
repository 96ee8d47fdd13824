# ----------------------------------------------------------------
# write_netlist.tcl  netlist of a placed or routed database
# ----------------------------------------------------------------

read_db $::env(IN_DB)

if {$::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# Verilog keeps nets, ports and instances in one namespace, so in this copy
# an instance named like a net (the flow's fanout buffers) and a net named
# like a port that it no longer reaches (the top's scan outputs after
# stitching and output buffering) are renamed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_inside"
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_NETLIST)
