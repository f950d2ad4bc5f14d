source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl

load_stage 11_eco
file mkdir $build/reports

# THRESHOLD SWAPS
# The level's last repairs, which flow/lib/window.py finds on the last ECO
# round's layout (BUILD/swaps.tcl): the kit's flavours share their
# footprint, so no cell moves and no net is routed again. Each name must
# exist and keep its cell, only the flavour changes.
if {![file exists $build/swaps.tcl]} { error "swaps: no $build/swaps.tcl" }
source $build/swaps.tcl
foreach {name master} $swaps {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {"\\" ""} $name]] }
  if {$inst eq "NULL"} { error "swaps: no instance $name" }
  set old [[$inst getMaster] getName]
  if {[regsub {_(R|L|SL)$} $old {}] ne [regsub {_(R|L|SL)$} $master {}] || $old eq $master} {
    error "swaps: $name is $old, which $master is not another flavour of"
  }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { error "swaps: no cell $master" }
  $inst swapMaster $new
  puts "swaps: $name $old -> $master"
}

# FILL
# Every row is filled, decaps first, so that the wells run unbroken between
# the taps. Each threshold flavor needs its own fillers beside its cells.
set fillers {}
foreach vt $vts {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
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
read_constraints
report_stage final
report_clock_skew > $build/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
foreach corner $corners {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full -digits 1 >> $build/reports/final.rpt
}
