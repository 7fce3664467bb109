source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $flow_dir/$design/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/pdn.odb
report_stage pdn
