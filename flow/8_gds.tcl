# ----------------------------------------------------------------
# 8_gds.tcl  final DEF, netlist and GDS
# ----------------------------------------------------------------

source flow/open.tcl

set def_file    $out_dir/7_final.def
set lyt_file    $out_dir/klayout.lyt
set gds_file    $out_dir/final.gds
if {![info exists block_gdss]} {
  set block_gdss {}
}
set block_gds   [lmap gds $block_gdss {file join [file dirname $out_dir] $gds}]
set block_lefs  [lmap lef $block_lefs {file join [file dirname $out_dir] $lef}]

# ----------------------------------------------------------------
# Net names
# ----------------------------------------------------------------

# Nets named like an instance or a port (net_names.tcl) are renamed; the ECO
# stage has renamed most of them already.
source flow/net_names.tcl
set block   [ord::get_db_block]
set renamed [llength [rename_colliding_nets $block]]
utl::info FLW 81 "$renamed nets renamed"
write_db $out_dir/final.odb

write_def $def_file
write_verilog $out_dir/final.v

# ----------------------------------------------------------------
# Stream
# ----------------------------------------------------------------

# The LEF paths in the technology file count from the DEF's folder, so the
# DEF is streamed where it was written, or the GDS loses its vias.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt \
  --output $lyt_file \
  --lef-files $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$block_lefs \
  --reference-dir $out_dir

set cell_gds [glob $kit_dir/gds/asap7sc7p5t_28_*_220121a.gds]
file delete $gds_file
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=$def_file \
  -rd in_files=[join [concat $cell_gds $block_gds]] \
  -rd seal_file= \
  -rd out_file=$gds_file \
  -rd tech_file=$lyt_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $gds_file]} {
  utl::error FLW 80 "no GDS written"
}
