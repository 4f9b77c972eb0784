source scripts/sta_setup.tcl

set corner $::env(CORNER)
set parasitics [read_corner $corner $::env(DESIGN) $::env(SDC) $::env(PARASITICS)]

# The tree is judged as built, so arrivals are taken without the SDC's
# on-chip variation derates.
unset_timing_derate

set failures {}
set report [open $::env(REPORT) w]
puts $report "clock tree, corner $corner, parasitics $parasitics"
puts $report "arrivals of the rising edge in ns, without derates\n"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "the clock does not reach [get_full_name $pin]"
  }
  return $value
}

proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# insertion delay and skew at the registers of each clock
set register_arrival {}
set register_instance {}
puts $report [format "%-8s %9s %8s %8s %8s %8s" clock registers min mean max skew]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  foreach entry [clock_tree_pins $clock] {
    lassign $entry pin kind
    if {$kind eq "register"} {
      set value [arrival $pin]
      dict set register_arrival [get_full_name [$pin instance]] $value
      if {$clock_name eq "clk_core"} {
        dict set register_instance [get_full_name [$pin instance]] [$pin instance]
      }
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    lappend failures "clock $clock_name reaches no register"
    continue
  }
  lassign [spread $arrivals] low mean high
  puts $report [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f" $clock_name [llength $arrivals] $low $mean $high \
    [expr {$high - $low}]]
}

# Port registers are the registers that a port's path starts or ends on.
# Each clock's are held within 0.3 ns of their mean.
set port_groups {
  clk_core {
    inputs {cmd_valid cmd_data[*] cmd_last sts_ready sym_valid sym_data[*] sym_last dm_req_valid dm_req_addr[*]}
    outputs {cmd_ready sts_valid sts_data[*] sts_last sym_ready dm_req_ready dm_rsp_valid dm_rsp_data[*]}
  }
  clk_fe {
    inputs {fe_valid fe_data[*] fe_slot_start fe_subframe_start}
    outputs {}
  }
}
set port_window 0.3
puts $report "\nport registers within $port_window ns of their mean"
puts $report [format "%-8s %9s %8s %8s %8s  %s" clock registers mean "low" "high" "farthest register"]
dict for {clock_name group} $port_groups {
  set ends [get_fanout -from [get_ports [dict get $group inputs]] -endpoints_only -flat]
  if {[llength [dict get $group outputs]]} {
    lappend ends {*}[get_fanin -to [get_ports [dict get $group outputs]] -startpoints_only -flat]
  }
  set registers {}
  set memories {}
  foreach pin $ends {
    if {[$pin is_top_level_port]} continue
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $register_arrival $name]} {
      dict set registers $name [dict get $register_arrival $name]
    } elseif {[string match RM_* [get_property $instance ref_name]]} {
      dict set memories $name 1
    }
  }
  set arrivals {}
  dict for {name value} $registers {
    lappend arrivals [list $name $value]
  }
  if {![llength $arrivals]} {
    lappend failures "no port register found on $clock_name"
    continue
  }
  lassign [spread [lmap entry $arrivals {lindex $entry 1}]] low mean high
  set farthest [lindex [lsort -real -decreasing -index 1 [lmap entry $arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
  }]] 0]
  puts $report [format "%-8s %9d %8.3f %+8.3f %+8.3f  %s" $clock_name [llength $arrivals] $mean \
    [expr {$low - $mean}] [expr {$high - $mean}] [lindex $farthest 0]]
  lassign $farthest register distance
  if {$distance > $port_window} {
    lappend failures "$clock_name port register $register is [format %.3f $distance] ns from the mean"
  }
  if {[dict size $memories]} {
    puts $report "  memories on $clock_name port paths, not counted: [dict keys $memories]"
  }
}

# Each ring memory is clocked ahead of its port slice, whose registers are
# named after the memory's ring position.
set lead_window {0.5 0.8}
puts $report "\nring memory lead over its port slice registers, [join $lead_window { to }] ns at the slow corner"
puts $report [format "%-28s %9s %8s %8s %8s" memory registers A_CLK "min lead" "max lead"]
set rings [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
if {[llength $rings] != 8} {
  lappend failures "found [llength $rings] ring memories, not 8"
}
foreach ring [lsort -dictionary [lmap ring $rings {get_full_name $ring}]] {
  if {![regexp {^(.*)\.u_ring\.u_macro$} $ring -> position]} {
    lappend failures "ring memory $ring is not named <position>.u_ring.u_macro"
    continue
  }
  set memory_arrival [arrival [sta::find_pin $ring/A_CLK]]
  set leads {}
  dict for {register value} $register_arrival {
    if {[string first "$position.u_ring_port." $register] == 0} {
      lappend leads [expr {$value - $memory_arrival}]
    }
  }
  if {![llength $leads]} {
    lappend failures "no port slice register for $ring"
    continue
  }
  lassign [spread $leads] low mean high
  puts $report [format "%-28s %9d %8.3f %8.3f %8.3f" $ring [llength $leads] $memory_arrival $low $high]
  if {$corner eq "slow" && ($low < [lindex $lead_window 0] || $high > [lindex $lead_window 1])} {
    lappend failures "$ring leads its port slice by [format %.3f $low] to [format %.3f $high] ns"
  }
}

# Registers by the nearest tap of the planned tree (a ring memory's centre at
# the clock pin's height, and the north-west tap below the context and symbol
# memories), for the record only.
if {[file extension $::env(DESIGN)] eq ".odb"} {
  set block [ord::get_db_block]
  set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
  set tap_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set taps {}
  set stores {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
      regexp {(\d+)\D*$} [$inst getName] -> ring
      dict set taps "ring $ring" [list [expr {([$box xMin] + [$box xMax]) / 2}] $tap_y]
    } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      lappend stores [$box yMin]
    }
  }
  set taps [lsort -stride 2 -dictionary $taps]
  set first_pair [expr {([lindex [dict get $taps "ring 0"] 0] + [lindex [dict get $taps "ring 1"] 0]) / 2}]
  dict set taps "north-west" [list $first_pair [expr {[tcl::mathfunc::min {*}$stores] - [ord::microns_to_dbu 30.0]}]]
  set by_tap {}
  dict for {name instance} $register_instance {
    set value [dict get $register_arrival $name]
    set inst [sta::sta_to_db_inst $instance]
    set location [$inst getLocation]
    set best ""
    set best_distance ""
    dict for {tap point} $taps {
      set distance [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    dict lappend by_tap $best $value
  }
  puts $report "\nclk_core registers by nearest tap"
  puts $report [format "%-12s %9s %8s %8s %8s %8s" tap registers min mean max skew]
  dict for {tap point} $taps {
    if {![dict exists $by_tap $tap]} continue
    lassign [spread [dict get $by_tap $tap]] low mean high
    puts $report [format "%-12s %9d %8.3f %8.3f %8.3f %8.3f" $tap [llength [dict get $by_tap $tap]] $low $mean $high \
      [expr {$high - $low}]]
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "clock tree $corner: $verdict"
close $report
if {[llength $failures]} {
  error "clock tree $corner: [llength $failures] failures, in $::env(REPORT)"
}
