set root [file normalize $::env(ROOT)]
set corner $::env(CORNER)
set sdc $::env(SDC)
set spef $::env(SPEF)

proc fail {message} {
  puts stderr "handoff_sdc_check: $message"
  exit 1
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { fail $message }
  return $text
}

set ::env(FLOW_DIR) $root/flow
set ::env(BUILD_ROOT) $root/build
set ::env(BUILD) $root/build/$::env(LEVEL)
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}
source $root/flow/lib/common.tcl

# DESIGN
suppress_msg 1212
foreach file [concat [kit_libraries $corner] [list $build/final.v $sdc $spef]] {
  if {![file exists $file]} { fail "missing $file" }
}
foreach file [kit_libraries $corner] { read_liberty $file }
read_verilog $build/final.v
set text [captured { link_design $level }]
if {[string trim $text] ne ""} { fail "link: [lindex [split [string trim $text] \n] 0]" }

# The hand-off SDC must stand alone: no helper, no reference pin.
set handle [open $sdc]
set content [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $content] || [string match "*-reference_pin*" $content]} {
  fail "$sdc sources a file or names a reference pin"
}
set text [captured { read_sdc $sdc }]
set warnings [regexp -all -inline -line {^Warning.*$} $text]
if {[llength $warnings]} { fail "$sdc: [lindex $warnings 0]" }
set text [captured { read_spef $spef }]
set warnings [regexp -all -inline -line {^Warning.*$} $text]
if {[llength $warnings]} { fail "$spef: [lindex $warnings 0]" }

# SLACK
set handle [open $::env(SLACK) w]
puts $handle [format "setup %.1f\nhold %.1f\nunconstrained %d" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [unconstrained_endpoints]]]
close $handle
