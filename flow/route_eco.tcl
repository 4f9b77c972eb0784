# Post-route repair on the routed design, in rounds. Each round extracts the
# layout as sign-off does, repairs transitions, capacitance, setup and hold
# on those parasitics, and routes the design again along its global routes,
# which change only on the nets that the repair changed. Antenna breaks that
# the detailed router leaves are repaired after each route. A round follows
# while a miss remains, at most four.
source flow/setup.tcl
source flow/parasitics.tcl
source flow/repair.tcl
read_checkpoint $::env(BUILD_DIR)/5_4_route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set parasitics $::env(BUILD_DIR)/parasitics
file mkdir $parasitics

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# the pins of each net, with their cells' masters and places, so that a net
# whose pins changed or moved is known after the repair
proc net_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# nets with more loads than the limit, antenna diodes aside, as sign-off
# counts them (the timer's own count takes the diodes in, and saw a miss on a
# net with two loads and eight diodes)
proc fanout_misses {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}

# misses on the current parasitics: setup and hold at each corner, transition,
# capacitance and fanout, and antenna breaks
proc misses {} {
  set count 0
  foreach corner {slow fast} {
    foreach delay {max min} {
      if {[sta::worst_slack_scene $corner $delay] < 0} {
        incr count
      }
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [fanout_misses 8]
  incr count [check_antennas]
  return $count
}

# The detailed router can't read back its own patches at the memories' pins
# and at the ports (DRT-1010, non-orthogonal wire), so every wire is removed
# and the design is routed again along the global routes, which stay as they
# were except on the nets that the repair changed.
proc count_changed {before} {
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      incr changed
    }
  }
  puts "nets changed by the repair: $changed"
}

proc remove_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# repair_design leaves the capacitance limit of a memory's output pin (64 fF
# on A_DOUT) alone: the first routed run broke it on a context memory output
# with a net that spans the logic band. Each memory output whose net spans
# more than 250 um (about 55 fF of extracted wire) gets a buffer beside its
# pin, in every round, in case setup repair has taken one out again.
proc buffer_memory_outputs {round} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 250.0]
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set xs {}
      set ys {}
      foreach load [$net getITerms] {
        set box [$load getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span <= $reach} continue
      set box [$iterm getBBox]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name memory_output_buffer_${round}_$index -net_name memory_output_net_${round}_$index
      incr index
    }
  }
  puts "memory outputs buffered: $index"
}

proc detailed_route_step {name} {
  detailed_route -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/reports/${name}_drc.rpt -verbose 1
}

# Extraction drops the router's patches from the database in memory, so the
# stage's result is written right after each route, and is the routed input
# when no round is needed.
file copy -force $::env(BUILD_DIR)/5_4_route.odb $::env(BUILD_DIR)/5_5_eco.odb
for {set round 1} {$round <= 4} {incr round} {
  puts "== repair round $round"
  # Nets that the repair changes are estimated from placement.
  estimate_parasitics -placement
  read_extracted_parasitics $parasitics/5_5_eco_round$round.spef
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set found [misses]
  puts "misses before round $round: $found"
  if {!$found} break

  set before [net_pins]
  set slow [slow_loads 0.95]
  global_route -start_incremental
  buffer_memory_outputs $round
  # A 30% margin (0.7 ns, the second stepping's target): with 15%, each route
  # left new pins over the limit. Each slow net that the repair did not change
  # gets a buffer.
  repair_design -slew_margin 30 -cap_margin 20
  buffer_slow_nets $slow eco$round
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.04

  # On extracted parasitics, with the smallest buffer for the last picoseconds
  # and 5 ps to spare.
  repair_hold_by_delay_cells eco$round {1.0 sg13g2_dlygate4sd3_1 0.7 sg13g2_dlygate4sd2_1 0.4 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_1} 0.005
  report_corner_slack
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -slack_max 0.0
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -slack_max 0.0
  detailed_placement
  check_placement -verbose

  count_changed $before
  global_route -end_incremental -congestion_iterations 100
  remove_wires
  detailed_route_step 5_5_eco_round$round

  # antennas, after the route that made them
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route_step 5_5_eco_round${round}_antenna$pass
  }
  write_db $::env(BUILD_DIR)/5_5_eco.odb
}
