set sdc_mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]

# CLOCKS
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1066.7}]
set hclk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 4000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 32 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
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
} else {
  # Only the shift paths' hold needs the free enable. Its own setup paths to
  # several thousand SE pins across the die are left unrepaired, since both
  # sign-off modes hold it constant at the flops.
  set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partitions' views carry no slew limit on their pins, although each
# partition was closed with driven inputs. The kit's limit is set on every
# pin, so that repair and sign-off see the top's nets into the partitions:
# top-route-5 brought 192 of them to the partitions above 320 ps, up to
# 1.46 ns (scan_in[3] of g_lp[2]).
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# ISSUE AND LOAD RETURN
# The ready outputs take the budget of their link's inputs.
set_input_delay {*}$core_clock -max 430 [get_ports {issue_valid issue_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {issue_valid issue_data*}]
set_output_delay {*}$core_clock -max 430 [get_ports issue_ready]
set_output_delay {*}$core_clock -min 0 [get_ports issue_ready]
set_input_delay {*}$core_clock -max 480 [get_ports {ldret_valid ldret_tag* ldret_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ldret_valid ldret_tag* ldret_data*}]
set_output_delay {*}$core_clock -max 480 [get_ports ldret_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ldret_ready]

# STORE, RELEASE AND FAULT
set store_outputs [get_ports {st_valid st_tag* st_mask* st_error st_data*}]
set_output_delay {*}$core_clock -max 480 $store_outputs
set_output_delay {*}$core_clock -min 0 $store_outputs
set_input_delay {*}$core_clock -max 480 [get_ports st_ready]
set_input_delay {*}$core_clock -min 0 [get_ports st_ready]
set_output_delay {*}$core_clock -max 535 [get_ports sb_*]
set_output_delay {*}$core_clock -min 0 [get_ports sb_*]
set_output_delay {*}$core_clock -max 480 [get_ports fault_*]
set_output_delay {*}$core_clock -min 0 [get_ports fault_*]

# AHB
# hresetn rises after an hclk edge, as AHB-Lite deasserts it, and that rise
# releases the AHB side's registers without the synchronizer. It is timed as
# a bus input. Its fall, which can come at any time, reaches them only
# through the synchronizer.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$bus_clock -max 2000 $ahb_inputs
set_input_delay {*}$bus_clock -min 0 $ahb_inputs
set_output_delay {*}$bus_clock -max 2000 $ahb_outputs
set_output_delay {*}$bus_clock -min 0 $ahb_outputs

# SCAN
# Half a period for the chain ends in shift mode. In the functional mode the
# chain ends carry nothing, so they keep only a tenth of a period there.
# Chain 23 shifts on hclk, the others on clk. The enable changes only between shift bursts and arrives early, which
# leaves most of the cycle to its buffer tree.
set_input_delay {*}$core_clock -max 200 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set clk_scan_in [get_ports scan_in*]
set clk_scan_out [get_ports scan_out*]
set hclk_scan_in [get_ports {scan_in[23]}]
set hclk_scan_out [get_ports {scan_out[23]}]
set clk_scan_in [lsearch -all -inline -not -exact $clk_scan_in $hclk_scan_in]
set clk_scan_out [lsearch -all -inline -not -exact $clk_scan_out $hclk_scan_out]
set scan_share [expr {$sdc_mode eq "shift" ? 0.5 : 0.1}]
set_input_delay {*}$core_clock -max [expr {$clk_period * $scan_share}] $clk_scan_in
set_input_delay {*}$core_clock -min 0 $clk_scan_in
set_output_delay {*}$core_clock -max [expr {$clk_period * $scan_share}] $clk_scan_out
set_output_delay {*}$core_clock -min 0 $clk_scan_out
set_input_delay {*}$bus_clock -max [expr {$hclk_period * $scan_share}] $hclk_scan_in
set_input_delay {*}$bus_clock -min 0 $hclk_scan_in
set_output_delay {*}$bus_clock -max [expr {$hclk_period * $scan_share}] $hclk_scan_out
set_output_delay {*}$bus_clock -min 0 $hclk_scan_out

# CORE RESET
# rst_n is asynchronous at its pin and reaches only the synchronizer first
# stages of clk and hclk. It is bounded to one core clock period and has no
# hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 1066.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Requests and acknowledges cross through
# synchronizers and the address and data they carry are held until the
# synchronized handshake samples them, so every crossing path is bounded to
# one core clock period, launch to capture, and has no hold check.
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1066.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
