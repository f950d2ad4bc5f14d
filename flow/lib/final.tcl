source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl

load_stage 8_route
file mkdir $build/reports

# FILL
# Every row is filled, decaps first, so that the wells run unbroken between
# the taps.
set fillers {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {DECAP* FILLER* TAPCELL*} $build/final_pg.v

# PARASITICS
# The kit has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
report_stage final
report_clock_skew > $build/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
foreach corner $corners {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full -digits 1 >> $build/reports/final.rpt
}
