# STAGE REPORTS
proc vt_mix {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  return [list $total $counts]
}

proc report_stage {name} {
  file mkdir $::build/reports
  set file $::build/reports/$name.rpt
  lassign [vt_mix] total counts
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} { incr flops }
  }
  set lines {}
  lappend lines "level $::level, stage $name"
  lappend lines [format "cells %d, sequential %d, utilization %.1f%%" $total $flops [util_percent]]
  set mix {}
  dict for {vt count} $counts {
    lappend mix [format "%s %.1f%%" $vt [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  lappend lines "threshold mix: [join $mix {, }]"
  foreach corner $::corners {
    set wns [sta::worst_slack_scene [sta::find_scene $corner] max]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
    lappend lines [format "%s corner: WNS %.1f ps, TNS %.1f ps" $corner [expr {min(0.0, $wns * 1e12)}] [expr {$tns * 1e12}]]
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  foreach corner $::corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
