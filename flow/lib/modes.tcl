# TIMING BY SIGN-OFF MODE
# The flow times scan enable free; this stage reports the placed design in one
# sign-off mode, at the slow corner, with placement parasitics.
source $::env(FLOW_DIR)/lib/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set ::corners slow
set ::SIGNOFF_MODE $mode
load_stage $stage
estimate_parasitics -placement
set wns [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set line [format "%s mode, slow corner: WNS %.1f ps, TNS %.1f ps" $mode $wns $tns]
set handle [open $::build/reports/${stage}_$mode.rpt w]
puts $handle $line
close $handle
report_checks -path_delay max -group_path_count 3 -format end >> $::build/reports/${stage}_$mode.rpt
report_checks -path_delay max >> $::build/reports/${stage}_$mode.rpt
puts $line
