set sdc_mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]

# CLOCK
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1066.7}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Capture holds the scan enable low and shift holds it high. The flow leaves
# it free so that placement and hold repair see the functional and the shift
# paths together.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift holds the enable at the scan flops' SE pins and leaves the clock
  # gates' SE free. A gate whose SE is held at 1 stops its clock in OpenSTA,
  # which left the registers behind the gates untimed. Before scan insertion
  # no flop has an SE pin, and nothing is held.
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Every input gets a driving cell, the clock too, as in sign-off's modes.
# Without it on the clock the flow ranked the registers' clock arrivals
# otherwise and took another reference register for the port budgets (see
# at_mean_arrival below): on the shuffle revision's clean lane pair its
# stages read -0.2 ps of setup on an input path where sign-off read
# -8.6 ps, and -9.0 ps with the driver. Only the
# timing views are written without it (flow/lib/abstract.tcl sets
# timing_view), since write_timing_model would count it into every arc.
set data_inputs [all_inputs]
if {[info exists ::timing_view] && $::timing_view} {
  set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports clk]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TOP
# Register to register across the top: 267 ps in the sender, 533 ps of top
# wiring and 267 ps in the receiver.
set_input_delay {*}$outside -max 800 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# LANE PAIR BUSES
set_input_delay {*}$outside -max 800 [get_ports {op_* res_*}]
set_input_delay {*}$outside -min 0 [get_ports {op_* res_*}]
set_output_delay {*}$outside -max 800 [get_ports rot_*]
set_output_delay {*}$outside -min 0 [get_ports rot_*]

# The release decision leaves without a register and reaches the rel_
# registers of the lane pairs and the top in the same cycle: 767 ps here,
# 113 ps of top wiring and 187 ps in the receiver. It must not change
# within 60 ps of the clock, which the lane pairs' hold window counts on.
set_output_delay {*}$outside -max 300 [get_ports rel_*]
set_output_delay {*}$outside -min -60 [get_ports rel_*]

# SCAN
# The enable changes only between shift bursts and arrives early, which
# leaves most of the cycle to its buffer tree of several thousand loads.
set_input_delay {*}$outside -max 200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 800 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
