source $::env(FLOW_DIR)/lib/common.tcl

set started [clock milliseconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set input $::env(FLAT_INPUT)
set report $::env(FLAT_REPORT)
set no_spef $::env(FLAT_NO_SPEF)
set ideal_clocks $::env(FLAT_IDEAL_CLOCKS)
set max_unannotated_pct 0.1
set top bomarea_exu
set partition_modules {exu_lanepair exu_check}

# RESULT ROWS
# Every check leaves one row in the summary: pass, FAIL (the design misses)
# or NOT RUN (the check could not be made, which never counts as a pass).
set rows {}
set lines {}

proc row {check value result} {
  lappend ::rows [join [list $check $value $result] \t]
}

proc note {text} {
  lappend ::lines $text
}

proc write_outputs {} {
  set handle [open $::report w]
  puts $handle [join $::lines \n]
  close $handle
  row "run time" [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]] ""
  set handle [open [file rootname $::report].summary w]
  puts $handle [join $::rows \n]
  close $handle
}

proc finish {} {
  write_outputs
  set status 0
  foreach line $::rows {
    set result [lindex [split $line \t] 2]
    if {$result eq "NOT RUN"} {
      set status 2
    } elseif {$result eq "FAIL" && $status == 0} {
      set status 1
    }
  }
  exit $status
}

proc stop {check message} {
  note "NOT RUN $check: $message"
  row $check $message "NOT RUN"
  finish
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

note "flat timing of $top, $mode mode, $corner corner"
note "inputs: $input"

# LIBRARIES
# The kit's views of the corner. The partitions come as netlists here, not
# as the views the top's own flow reads.
set ::blocks {}
suppress_msg 1212
foreach file [kit_libraries $corner] {
  if {![file exists $file]} { stop libraries "missing $file" }
  if {[catch {read_liberty $file} message]} { stop libraries $message }
}

# NETLISTS
foreach level [list $top {*}$partition_modules] {
  set file $input/$level/final.v
  if {![file exists $file]} { stop netlists "missing $file" }
  if {[catch {read_verilog $file} message]} { stop netlists "$file: $message" }
}

# A missing module or port only warns, and every warning stops the run.
if {[catch {captured { link_design -no_black_boxes $top }} text]} { stop link $text }
if {![sta::network_is_linked] || [string trim $text] ne ""} {
  stop link [join [lrange [split [string trim $text] \n] 0 2] "; "]
}

set top_instance [sta::top_instance]
set partitions {}
foreach inst [get_cells *] {
  set module [get_property $inst ref_name]
  if {$module in $partition_modules} { dict set partitions [get_full_name $inst] $module }
}
foreach module $partition_modules {
  if {$module ni [dict values $partitions]} { stop link "no instance of $module in $top" }
}
note "partitions: [join [lmap {name module} $partitions {string cat $name " (" $module ")"}] {, }]"
note "cells: [sta::network_leaf_instance_count]"
row netlists "[sta::network_leaf_instance_count] cells, [dict size $partitions] partitions" pass

# PARASITICS
# One extraction per level. The lane pairs share the lane pair's own, read
# under each instance path.
if {$no_spef} {
  note "parasitics: none read (--no-spef), wires count as zero"
  row parasitics "none read (--no-spef)" "NOT RUN"
} else {
  # A net or pin of the SPEF that the netlist lacks only warns, and is
  # counted here.
  set warnings {}
  foreach {name module} [list "" $top {*}$partitions] {
    set file $input/$module/final.spef
    if {![file exists $file]} { stop parasitics "missing $file" }
    set path [expr {$name eq "" ? {} : [list -path $name]}]
    if {[catch {captured { read_spef {*}$path $file }} text]} { stop parasitics "$file: $text" }
    lappend warnings {*}[regexp -all -inline -line {^Warning.*$} $text]
  }
  foreach warning [lrange $warnings 0 20] { note "SPEF: $warning" }
  if {[llength $warnings]} {
    row "SPEF reading" "[llength $warnings] warnings, such as [lindex $warnings 0]" "NOT RUN"
  } else {
    row "SPEF reading" "[expr {[dict size $partitions] + 1}] files, no warning" pass
  }
  # The report lists drivers one space in and their loads two. Drivers that
  # reach no load (unused inputs, the tree's dummy loads) have nothing to
  # annotate and are left out.
  set text [captured { report_parasitic_annotation -report_unannotated }]
  set unannotated {}
  set unloaded 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [$top_instance find_pin $name] }
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
    }
    $connected finish
    if {$loads} { lappend unannotated $name } else { incr unloaded }
  }
  set nets [sta::network_net_count]
  set share [expr {100.0 * [llength $unannotated] / $nets}]
  note [format "parasitics: %d loaded drivers not or partly annotated, %.3f%% of %d nets (%d drivers without load left out)" \
    [llength $unannotated] $share $nets $unloaded]
  foreach name [lrange $unannotated 0 40] { note "  not annotated: $name" }
  set value [format "%d loaded drivers not annotated (%.3f%%, limit %.1f%%)" [llength $unannotated] $share $max_unannotated_pct]
  row parasitics $value [expr {$share > $max_unannotated_pct ? "NOT RUN" : "pass"}]
}

# CONSTRAINTS
# The top's SDC, written for the partitions as macros. Every query goes
# through a wrapper that records the patterns which match nothing in the
# flat netlist, instead of leaving a warning in the log.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {!$ideal_clocks}]
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::query_count {}
set ::query_misses {}

proc recorded_query {command args} {
  set flags {}
  set patterns {}
  set whole 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-of_objects -filter}} {
      lappend flags $word [lindex $args [incr i]]
      set whole 1
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  dict incr ::query_count $command
  if {"-quiet" in $flags} { return [::recorded::$command {*}$args] }
  if {$whole || ![llength $patterns]} {
    set found [::recorded::$command -quiet {*}$args]
    if {![llength $found]} { lappend ::query_misses "$command $args" }
    return $found
  }
  set found {}
  foreach pattern $patterns {
    set part [::recorded::$command {*}$flags -quiet $pattern]
    if {![llength $part]} { lappend ::query_misses "$command $pattern" }
    lappend found {*}$part
  }
  return $found
}

namespace eval ::recorded {}
foreach command $queries {
  rename ::$command ::recorded::$command
  interp alias {} ::$command {} recorded_query $command
}
set sdc $::env(FLOW_DIR)/sdc/$top.sdc
set failed [catch {read_sdc $sdc} message]
foreach command $queries {
  interp alias {} ::$command {}
  rename ::recorded::$command ::$command
}
if {$failed} { stop SDC "$sdc: $message" }
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  note "SDC port budgets of $clock count from $pin"
}
set counts [join [lmap {command count} $::query_count {string cat $command " " $count}] {, }]
note "SDC $sdc: queries $counts"
if {[llength $::query_misses]} {
  foreach miss $::query_misses { note "SDC query matches nothing flat: $miss" }
  row "SDC queries" "[llength $::query_misses] match nothing, such as [lindex $::query_misses 0]" "NOT RUN"
} else {
  row "SDC queries" "all [tcl::mathop::+ 0 {*}[dict values $::query_count]] match ($counts)" pass
}

# The top's SDC has no SRAM inside, so it lacks the doubled derate that the
# lane pair's SDC gives the typical-only macro view. It is applied here so
# that the macro paths are timed as in the partition's own sign-off.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

if {$ideal_clocks} {
  note "clocks: ideal (--ideal-clocks), no tree is timed, no arrival is compared"
  row clocks "ideal (--ideal-clocks)" "NOT RUN"
}

# COVERAGE
set text [captured { check_setup -verbose -no_clock -unconstrained_endpoints }]
if {[string trim $text] ne ""} {
  note "check_setup:\n[join [lrange [split [string trim $text] \n] 0 40] \n]"
  set counts [lmap {match count what} [regexp -all -inline {There (?:are|is) (\d+) (unclocked register/latch pins?|unconstrained endpoints?)} $text] {string cat $count " " $what}]
  row constraints "[join $counts {, }]" "NOT RUN"
} else {
  row constraints "every register clocked, every endpoint constrained" pass
}

# SLACK
foreach {side label} {max setup min hold} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set wns [expr {min(0.0, $wns)}]
  note "$label: WNS [ps $wns] ps, TNS [ps $tns] ps"
  row "$label WNS / TNS" "[ps $wns] / [ps $tns] ps" [expr {$wns < 0 ? "FAIL" : "pass"}]
}
set text [captured { report_checks -path_delay max -group_path_count 20 -format end -digits 1 }]
note "\nWORST SETUP ENDPOINTS\n$text"
set text [captured { report_checks -path_delay min -group_path_count 20 -format end -digits 1 }]
note "\nWORST HOLD ENDPOINTS\n$text"
set text [captured { report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
note "\nWORST SETUP PATHS\n$text"
set text [captured { report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
note "\nWORST HOLD PATHS\n$text"

# Ideal clocks have no arrival to compare.
if {$ideal_clocks} { finish }

# CLOCK ARRIVAL BY LEVEL
# Arrivals are taken as in at_mean_arrival, midway between the early and
# the late latency of the register's active edge. The SRAMs are no sinks
# of the tree and are left out, as in the partitions' own SDC. Note that
# the top's SDC, read flat, takes its port budgets from the mean of all
# levels (the row "all"), where its own flow takes the top's alone.
proc level_of {inst} {
  while {[set parent [$inst parent]] ne "NULL" && $parent ne $::top_instance} {
    set inst $parent
  }
  if {[$inst is_leaf]} { return top }
  return [get_full_name $inst]
}

proc kind_of {level} {
  if {$level eq "top"} { return top }
  return [dict get {exu_lanepair lanepair exu_check check} [dict get $::partitions $level]]
}

set arrival {}
set level_of_register {}
set register_object {}
set sums {}
dict for {clock pins} [::clock_arrival::latencies {fakeram7_256x34}] {
  dict for {pin corners} $pins {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set level [level_of $inst]
    set time [lindex [dict values $corners] 0]
    dict set arrival $name $time
    dict set level_of_register $name $level
    dict set register_object $name $inst
    dict lappend sums [list $clock $level] $time
    dict lappend sums [list $clock all] $time
  }
}
note "\nMEAN CLOCK ARRIVAL AT THE REGISTERS (ps)"
note [format "%-6s %-16s %8s %10s %10s %10s" clock level registers mean min max]
set means {}
foreach key [lsort [dict keys $sums]] {
  lassign $key clock level
  set times [dict get $sums $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $key $mean
  note [format "%-6s %-16s %8d %10s %10s %10s" $clock $level [llength $times] [ps $mean] \
    [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]]
}
set value [lmap key [lsort [dict keys $means]] {
  lassign $key clock level
  string cat $clock " " $level " " [ps [dict get $means $key]]
}]
row "mean clock arrival, ps" [join $value {, }] report

# CROSSINGS BETWEEN LEVELS
# The worst setup and the worst hold path to every register of a level from
# the registers of the other levels. The difference is capture less launch,
# so a negative one eats into setup and a positive one into hold.
set crossings {}
set slacks {}
foreach level [list top {*}[dict keys $partitions]] {
  set inside {}
  set outside {}
  dict for {name inst} $register_object {
    if {[dict get $level_of_register $name] eq $level} { lappend inside $inst } else { lappend outside $inst }
  }
  if {![llength $inside] || ![llength $outside]} continue
  set ends [find_timing_paths -from $outside -to $inside -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
    set start [[[$end path] start_path] pin]
    if {[$start is_top_level_port]} continue
    set launch [get_full_name [$start instance]]
    set capture [get_full_name [[$end pin] instance]]
    if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} continue
    set from [dict get $level_of_register $launch]
    set pair [list $launch $capture]
    dict set crossings $pair [list "[kind_of $from] to [kind_of $level]" [dict get $arrival $launch] [dict get $arrival $capture]]
    dict set slacks $pair [expr {[$end min_max] eq "max" ? "setup" : "hold"}] [$end slack]
  }
}

set classes {}
dict for {pair crossing} $crossings {
  lassign $crossing class
  dict lappend classes $class $pair
}
note "\nCROSSINGS BETWEEN LEVELS (DR-14), arrivals in ps"
note [format "%-20s %6s %10s %10s %10s %10s %10s" class paths launch capture "mean diff" "min diff" "max diff"]
foreach class [lsort [dict keys $classes]] {
  set launches {}
  set captures {}
  set differences {}
  set worst 0.0
  set worst_pair ""
  foreach pair [dict get $classes $class] {
    lassign [dict get $crossings $pair] class launch capture
    lappend launches $launch
    lappend captures $capture
    set difference [expr {$capture - $launch}]
    lappend differences $difference
    if {$worst_pair eq "" || abs($difference) > abs($worst)} {
      set worst $difference
      set worst_pair $pair
    }
  }
  set count [llength $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
  note [format "%-20s %6d %10s %10s %10s %10s %10s" $class $count [ps [expr {[tcl::mathop::+ {*}$launches] / $count}]] \
    [ps [expr {[tcl::mathop::+ {*}$captures] / $count}]] [ps $mean] \
    [ps [tcl::mathfunc::min {*}$differences]] [ps [tcl::mathfunc::max {*}$differences]]]
  note "    worst: [lindex $worst_pair 0] to [lindex $worst_pair 1], [ps $worst] ps"
  row "skew $class, ps" "mean [ps $mean], worst [ps $worst] ($count paths)" report
}
if {![dict size $classes]} {
  row "skew between levels" "no register path crosses a level" "NOT RUN"
}

note "\nPATHS BETWEEN LEVELS (arrivals and slacks in ps)"
note [format "%-20s %9s %9s %9s %9s %9s  %s" class launch capture diff setup hold "launch register -> capture register"]
foreach pair [lsort [dict keys $crossings]] {
  lassign [dict get $crossings $pair] class launch capture
  set slack {}
  foreach side {setup hold} {
    lappend slack [expr {[dict exists $slacks $pair $side] ? [ps [dict get $slacks $pair $side]] : "-"}]
  }
  note [format "%-20s %9s %9s %9s %9s %9s  %s -> %s" $class [ps $launch] [ps $capture] \
    [ps [expr {$capture - $launch}]] {*}$slack {*}$pair]
}

finish
