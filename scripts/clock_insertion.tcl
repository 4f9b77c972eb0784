source scripts/sta_setup.tcl

set corner $::env(CORNER)
set parasitics [read_corner $corner $::env(DESIGN) $::env(SDC) $::env(PARASITICS)]

# The chip's tree sees the block as built, so the derates are left out.
unset_timing_derate

set report [open $::env(REPORT) w]
puts $report "clock insertion delay at $corner, parasitics $parasitics"
puts $report "rising edge from the clock port to the clock pins, in ns, without derates\n"
puts $report [format "%-8s %-9s %6s %8s %8s %8s" clock sinks pins min mean max]
foreach clock [all_clocks] {
  set arrivals {}
  foreach entry [clock_tree_pins $clock] {
    lassign $entry pin kind
    if {$kind ni {register memory}} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "the clock does not reach [get_full_name $pin]"
    }
    dict lappend arrivals $kind $value
  }
  if {![dict exists $arrivals register]} {
    error "clock [get_name $clock] reaches no register"
  }
  dict for {kind values} $arrivals {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $report [format "%-8s %-9s %6d %8.3f %8.3f %8.3f" [get_name $clock] [dict get {register registers memory memories} $kind] [llength $values] \
      [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
  }
}
close $report
