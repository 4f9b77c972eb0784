source scripts/sta_setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)

# Each exception command is recorded as the SDC calls it, with its objects
# already found, so that the same objects can be handed to the path search.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}
set captured {}
foreach command $exception_commands {
  rename $command ::recorded_$command
  proc $command {args} [format {
    lappend ::captured [list %1$s $args]
    uplevel 1 [linsert $args 0 ::recorded_%1$s]
  } $command]
}

set parasitics [read_corner $corner $::env(DESIGN) $sdc $::env(PARASITICS)]

foreach command $exception_commands {
  rename $command {}
  rename ::recorded_$command $command
}
sta::set_recovery_removal_checks_enabled 1

# the SDC's own lines and reasons, in the order that it calls them
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set comment {}
for {set number 0} {$number < [llength $lines]} {incr number} {
  set text [string trim [lindex $lines $number]]
  if {[string match "#*" $text]} {
    lappend comment [string trim [string range $text 1 end]]
    continue
  }
  if {[regexp {^(\w+)} $text -> command] && $command in $exception_commands} {
    lappend written [list [expr {$number + 1}] $text [join $comment " "]]
  }
  set comment {}
}
if {[llength $written] != [llength $captured]} {
  error "$sdc writes [llength $written] exception commands but [llength $captured] were called"
}

# Endpoint names are grouped by bus and pin, dropping Yosys's cell suffix.
proc endpoint_group {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Z0-9_]+_/} $name / name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# A long list is cut down to one line for each unit and pin.
proc groups_text {pins} {
  set counts {}
  foreach pin $pins {
    dict incr counts [endpoint_group $pin]
  }
  if {[dict size $counts] > 20} {
    set units {}
    dict for {group count} $counts {
      if {![regexp {^(g_\w+\[\*\]\.\w+|u_\w+)\.} $group -> unit]} {
        set unit "flat cells"
      }
      dict incr units "$unit, [lindex [split $group /] end]" $count
    }
    set counts $units
  }
  set text {}
  foreach group [lsort -dictionary [dict keys $counts]] {
    lappend text "    [format %5d [dict get $counts $group]]  $group"
  }
  return [join $text "\n"]
}

proc path_ends {side options} {
  return [find_timing_paths -path_delay $side {*}$options -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
}

# the search options of an exception: its -from, -through and -to
proc search_options {arguments} {
  set options {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      incr index
      lappend options $word [lindex $arguments $index]
    }
  }
  return $options
}

set report [open $::env(REPORT) w]
puts $report "exception endpoints, mode $mode, corner $corner, parasitics $parasitics"
puts $report "constraints $sdc\n"

set covered_total 0
set unique {}
foreach call $captured entry $written {
  lassign $call command arguments
  lassign $entry line text reason
  puts $report "line $line: $text"
  puts $report "  reason: $reason"

  if {$command eq "set_case_analysis"} {
    continue
  }
  set options [search_options $arguments]
  set hold_only [expr {"-hold" in $arguments && "-setup" ni $arguments}]
  set setup_only [expr {"-setup" in $arguments && "-hold" ni $arguments}]

  # A hold-only cut is found through the setup paths that it shares, and
  # must leave none of them a hold check.
  switch $command {
    set_max_delay - set_multicycle_path {
      set side [expr {$hold_only ? "min" : "max"}]
    }
    set_min_delay {
      set side min
    }
    default {
      set side [expr {$hold_only ? "max" : ($setup_only ? "min" : "max")}]
    }
  }
  set pins {}
  foreach end [path_ends $side $options] {
    if {[$end is_unconstrained]} continue
    if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} continue
    lappend pins [[$end path] pin]
  }
  if {$command eq "set_false_path"} {
    set left [llength [path_ends [expr {$side eq "max" ? "min" : "max"}] $options]]
    if {$hold_only || $setup_only} {
      set checked [expr {$hold_only ? "hold" : "setup"}]
      puts $report "  $checked paths left through it: $left"
    }
  }
  set count [llength $pins]
  incr covered_total $count
  foreach pin $pins {
    dict set unique [get_full_name $pin] 1
  }
  puts $report "  endpoints: $count ($side paths)"
  if {$count} {
    puts $report [groups_text $pins]
  }

  # each start port of several on its own
  set from [lindex $options [expr {[lsearch -exact $options -from] + 1}]]
  if {"-from" in $options && [llength $from] > 1 && [get_ports -quiet $from] ne ""} {
    foreach port $from {
      set alone [dict replace $options -from $port]
      set reached {}
      foreach end [path_ends $side $alone] {
        if {[$end is_unconstrained]} continue
        if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} continue
        lappend reached [[$end path] pin]
      }
      puts $report "  from [get_full_name $port] alone: [llength $reached] endpoints"
      if {[llength $reached] && [llength $reached] <= 40} {
        puts $report [groups_text $reached]
      }
    }
  }
  puts $report ""
}

# Case analysis is counted by the input pins that it holds constant, over
# those that the tie cells hold already.
proc constant_pins {} {
  set found {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set found [get_full_name $pin] [list [get_property [$pin instance] ref_name] \
        [get_property $pin lib_pin_name] $value]
    }
  }
  return $found
}
set held [constant_pins]
set cases {}
foreach call $captured entry $written {
  lassign $call command arguments
  if {$command ne "set_case_analysis"} continue
  lassign $arguments value objects
  lappend cases [list $value $objects [lindex $entry 0]]
  unset_case_analysis $objects
}
set tied [constant_pins]
foreach case $cases {
  lassign $case value objects
  set_case_analysis $value $objects
}
set counts {}
dict for {name facts} $held {
  if {[dict exists $tied $name]} continue
  lassign $facts master pin value
  if {[regexp {^sg13g2_(s?df|s?lgcp|dl[hl])} $master]} {
    dict incr counts "[regsub {_\d+$} $master {}] $pin at $value"
  } else {
    dict incr counts "other cells, input pins at $value"
  }
}
foreach case $cases {
  lassign $case value objects line
  set names [lmap object $objects {get_full_name $object}]
  puts $report "case analysis at line $line: [join $names {, }] at $value"
}
set constant_total 0
foreach key [lsort [dict keys $counts]] {
  puts $report "    [format %5d [dict get $counts $key]]  $key"
  incr constant_total [dict get $counts $key]
}
puts $report ""

set exceptions [expr {[llength $captured] - [llength $cases]}]
puts $report "$exceptions path exceptions reach $covered_total endpoints, [dict size $unique] of them distinct;\
  [llength $cases] case analysis commands hold $constant_total input pins constant"
puts $report "exception endpoints $mode $corner: $exceptions exceptions over $covered_total endpoints"
close $report
