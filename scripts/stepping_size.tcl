source scripts/sta_setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics [read_corner $corner $::env(DESIGN) $::env(SDC) $::env(PARASITICS)]
sta::set_recovery_removal_checks_enabled 1

# The second stepping adds 20 ps of hold uncertainty and lowers the
# transition limit to 0.7 ns; the base constraints are kept, so that each
# count is what the ECO starts from.
set hold_margin 0.020
set transition_limit 0.700
set hold_corners {slow fast}

set report [open $::env(REPORT) w]
puts $report "second stepping size, mode $mode, corner $corner, parasitics $parasitics"
puts $report "constraints $::env(SDC), base hold uncertainty and transition limit\n"
set failures {}
set summary {}

proc unit_of {name} {
  if {[regexp {^(g_\w+\[\d+\]|u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return "flat cells"
}

# hold endpoints within the added uncertainty, with the setup slack at each
if {$corner in $hold_corners} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]

  # Path ends are freed by the next search, so they are read before any
  # setup slack is asked for.
  set found {}
  foreach end $ends {
    lappend found [list [[$end path] pin] [expr {[$end slack] * 1e9}]]
  }
  set rows {}
  foreach entry $found {
    lassign $entry pin hold
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      lappend failures "no setup slack at [get_full_name $pin]"
      continue
    }
    if {abs($setup) > 1e6} {
      set setup inf
    }
    lappend rows [list $hold $setup [get_full_name $pin]]
  }
  set rows [lsort -real -index 0 $rows]

  set bins {0.0 0.1 0.3 0.5 1.0}
  set binned {}
  set units {}
  foreach row $rows {
    lassign $row hold setup name
    dict incr units [unit_of $name]
    set label "over [lindex $bins end] ns"
    if {$setup ne "inf"} {
      for {set index 0} {$index < [llength $bins]} {incr index} {
        if {$setup < [lindex $bins $index]} {
          set label [expr {$index ? "[lindex $bins [expr {$index - 1}]] to [lindex $bins $index] ns" : "below 0 ns"}]
          break
        }
      }
    } else {
      set label "no setup check"
    }
    dict incr binned $label
  }
  puts $report "[llength $rows] endpoints with hold slack below $hold_margin ns"
  if {[llength $rows]} {
    set worst [lindex $rows 0]
    puts $report "worst hold slack [format %.3f [lindex $worst 0]] ns at [lindex $worst 2]"
    puts $report "\nsetup slack left at those endpoints"
    foreach label [concat {{below 0 ns}} [lmap low [lrange $bins 0 end-1] high [lrange $bins 1 end] \
        {string cat "$low to $high ns"}] [list "over [lindex $bins end] ns" "no setup check"]] {
      if {[dict exists $binned $label]} {
        puts $report [format "  %-14s %5d" $label [dict get $binned $label]]
      }
    }
    puts $report "\nby unit"
    foreach unit [lsort [dict keys $units]] {
      puts $report [format "  %-14s %5d" $unit [dict get $units $unit]]
    }
    puts $report "\n[format {%9s %9s  %s} {hold ns} {setup ns} endpoint]"
    foreach row $rows {
      lassign $row hold setup name
      if {$setup ne "inf"} {
        set setup [format %.3f $setup]
      } else {
        set setup none
      }
      puts $report [format "%9.3f %9s  %s" $hold $setup $name]
    }
    puts $report ""
  }
  lappend summary "[llength $rows] hold endpoints below $hold_margin ns"

  set channel [open [file rootname $::env(REPORT)].endpoints w]
  foreach row $rows {
    puts $channel [lindex $row 2]
  }
  close $channel
}

# A hold fix at one corner costs setup at the other, so the setup slack of
# the other corner's hold endpoints is read here too.
if {[info exists ::env(OTHER_ENDPOINTS)] && $::env(OTHER_ENDPOINTS) ne ""} {
  set other [lindex [split [file rootname [file tail $::env(OTHER_ENDPOINTS)]] _] end]
  set channel [open $::env(OTHER_ENDPOINTS)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  puts $report "setup slack at $corner on the [llength $names] hold endpoints found at $other"
  set worst {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend failures "hold endpoint $name found at $other is not in the design"
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      lappend failures "no setup slack at $name"
      continue
    }
    puts $report [format "%9.3f  %s" $setup $name]
    if {$worst eq "" || $setup < $worst} {
      set worst $setup
    }
  }
  puts $report ""
  if {$worst ne ""} {
    lappend summary "setup [format %.3f $worst] ns at worst on the [llength $names] hold endpoints at $other"
  }
}

# nets with a pin over the transition limit
set over {}
set pins 0
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} continue
  incr pins
  if {$slew <= $transition_limit} continue
  set net [get_nets -quiet -of_objects $pin]
  set net_name [expr {$net eq "" ? [get_full_name $pin] : [get_full_name $net]}]
  if {![dict exists $over $net_name] || $slew > [lindex [dict get $over $net_name] 0]} {
    dict set over $net_name [list $slew [get_full_name $pin]]
  }
}
if {!$pins} {
  lappend failures "no pin has a slew"
}
set rows {}
dict for {net facts} $over {
  lappend rows [list {*}$facts $net]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts $report "[llength $rows] nets over $transition_limit ns transition, of $pins pins read"
if {[llength $rows]} {
  puts $report "\n[format {%9s  %-50s %s} {slew ns} {worst pin} net]"
  foreach row $rows {
    puts $report [format "%9.3f  %-50s %s" {*}$row]
  }
}
lappend summary "[llength $rows] nets over $transition_limit ns"

foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "\nsecond stepping size $mode $corner: [join $summary {, }]"
close $report
if {[llength $failures]} {
  error "second stepping size $mode $corner: [llength $failures] failures, in $::env(REPORT)"
}
