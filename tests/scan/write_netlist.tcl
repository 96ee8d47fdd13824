# ----------------------------------------------------------------
# write_netlist.tcl  netlist of a placed or routed database
# ----------------------------------------------------------------

read_db $::env(IN_DB)

if {$::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# Verilog keeps nets and instances in one namespace, so an instance named
# like a net (the flow's fanout buffers) is renamed in this copy.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_NETLIST)
