source scripts/sta_setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics [read_corner $corner $::env(DESIGN) $::env(SDC) $::env(PARASITICS)]

# Sign-off's 150 ps at every clock pin holds at the typical corner. The tree
# is built to about 0.23 ns at the slow corner, which gives that at typical,
# and the fast corner, quicker than typical, is held to the typical limit.
set limits {slow 0.230 typ 0.150 fast 0.150}
set limit [dict get $limits $corner]

set rows {}
set failures {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend failures "clock $clock_name is ideal, so its slews are not the tree's"
  }
  set pins [clock_tree_pins $clock]
  if {![llength $pins]} {
    lappend failures "clock $clock_name reaches no pin"
  }
  foreach entry $pins {
    lassign $entry pin kind
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend failures "no slew at [get_full_name $pin]"
      continue
    }
    lappend rows [list $slew $clock_name $kind [get_full_name $pin]]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

# worst pin of each clock and kind
set worst {}
set counts {}
foreach row $rows {
  set key [lrange $row 1 2]
  dict incr counts $key
  if {![dict exists $worst $key]} {
    dict set worst $key $row
  }
}
set report [open $::env(REPORT) w]
puts $report "clock pin slew, mode $mode, corner $corner, parasitics $parasitics"
puts $report "limit $limit ns\n"
puts $report [format "%-8s %-12s %6s %9s  %s" clock kind pins "worst ns" pin]
dict for {key row} $worst {
  puts $report [format "%-8s %-12s %6d %9.3f  %s" {*}$key [dict get $counts $key] [lindex $row 0] [lindex $row 3]]
}

set over {}
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    lappend over $row
  }
}
if {[llength $over]} {
  lappend failures "[llength $over] clock pins over $limit ns"
}
puts $report "\n[llength $over] pins over $limit ns"
foreach row [lrange $over 0 199] {
  puts $report [format "%9.3f  %-8s %-12s %s" {*}$row]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
set worst_pin "no pin"
if {[llength $rows]} {
  lassign [lindex $rows 0] slew clock_name kind pin
  set worst_pin "worst [format %.3f $slew] ns at $pin ($clock_name $kind)"
}
puts $report "clock slew $mode $corner: $verdict, $worst_pin of [llength $rows] pins"
close $report
if {[llength $failures]} {
  error "clock slew $mode $corner: [llength $failures] failures, in $::env(REPORT)"
}
