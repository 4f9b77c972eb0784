source scripts/sta_setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics [read_corner $corner $::env(DESIGN) $::env(SDC) $::env(PARASITICS)]
sta::set_recovery_removal_checks_enabled 1

set report [open $::env(REPORT) w]
puts $report "worst paths, mode $mode, corner $corner, parasitics $parasitics"
puts $report "constraints $::env(SDC)\n"
set failures {}
set summary {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] [get_full_name [[$end path] pin]]]
    }
  }
  if {$worst eq ""} {
    lappend failures "no $check path"
    continue
  }
  lassign $worst slack endpoint
  puts $report "worst $check path"
  sta::redirect_string_begin
  report_checks -path_delay $side -to [get_pins $endpoint] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3
  puts $report [sta::redirect_string_end]
  lappend summary "$check [format %+.3f [expr {$slack * 1e9}]] ns at $endpoint"
}

foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "worst paths $mode $corner: [join $summary {; }]"
close $report
if {[llength $failures]} {
  error "worst paths $mode $corner: [llength $failures] failures, in $::env(REPORT)"
}
