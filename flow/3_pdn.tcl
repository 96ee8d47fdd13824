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

foreach net $grid_check_nets {
  check_power_grid -net $net -floorplanning {*}$grid_check_options
}
write_db $out_dir/3_pdn.odb
