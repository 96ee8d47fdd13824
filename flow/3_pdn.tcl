# ----------------------------------------------------------------
# 3_pdn.tcl  power grid
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level.pdn.tcl

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $out_dir/3_pdn.odb
