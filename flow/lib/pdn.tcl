source $::env(FLOW_DIR)/lib/common.tcl

load_stage 2_floorplan 0

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow/$level/pdn.tcl
pdngen
check_supply
save_stage 3_pdn
