# ----------------------------------------------------------------
# export_placed.tcl  netlist and estimated parasitics of a placed level
# ----------------------------------------------------------------

source flow/kit.tcl

set odb      $::env(HIER_ODB)
set out_dir  $::env(HIER_EXPORT_DIR)
set corners  $::env(HIER_CORNERS)
set_thread_count $::env(HIER_THREADS)

if {![file readable $odb]} {
  error "missing file $odb"
}
file mkdir $out_dir/layout $out_dir/parasitics

# ----------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------

foreach lib [concat [kit_liberty slow $vt_flavours] $sram_libs] {
  read_liberty $lib
}
read_db $odb
source $kit_dir/setRC.tcl

# ----------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------

# A SPEF node is read as an instance pin before a net node, so a repair
# buffer's output net that shares the buffer's name loses its parasitics.
# A net named like a port bit but not on that port is written unescaped and
# joined to the port when read back. Both kinds are renamed in this session.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name  [$net getName]
  set port  [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets"

# The platform gives every corner the same wire RC, so one estimate serves
# both corners' files.
write_verilog $out_dir/layout/final.v
estimate_parasitics -placement -spef_file $out_dir/parasitics/estimate.spef
foreach corner $corners {
  file copy -force $out_dir/parasitics/estimate.spef $out_dir/parasitics/$corner.spef
}
file delete $out_dir/parasitics/estimate.spef
puts "exported [file tail $odb] to $out_dir"
