source flow/setup.tcl
source flow/parasitics.tcl
source flow/repair.tcl
read_checkpoint $::env(BASE_DB)
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set eco $::env(BUILD_DIR)
file mkdir $eco/parasitics $eco/reports

# FUNC_SDC names the ECO's functional constraints, which the flow reads with
# scan_en and test_mode free, so that shift paths are timed and repaired for
# hold in the same session as the functional ones.
# The constraints set the port delays from the register that sits nearest the
# mean clock arrival, and that register is chosen when they are read. Sign-off
# reads its extraction first, so the ECO reads sign-off's extraction of the
# base ahead of them too. Read on unloaded wires, the choice put the scan
# inputs' hold 18 to 23 ps better here than in a session of one corner (eco_r12:
# +0.008 ns here at scan_in[7], -0.015 ns in the views readback).
set ::clock_tree_built 1
proc read_base_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list % [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]] $::env(BASE_PARASITICS)]
  }
}
read_base_parasitics
read_flow_constraints

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# base cells
remove_fillers
set base_masters {}
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
puts "base instances: [dict size $base_masters]"

# Every net of the clock trees, from the clock ports through buffers,
# inverters, delay cells and clock gates.
proc tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach name {clk_core clk_fe} {
    lappend queue [[$block findBTerm $name] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# The tree is frozen, so its nets and its buffers are dont_touch while the
# repair runs. A dont_touch cell takes no buffer ahead of its inputs (RSZ-3006
# on a register's SCD), so registers and clock gates are kept by leaving
# their masters out of the resizer's choice, and macros have no other size.
set_dont_use {sg13g2_dfrbp* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp* sg13g2_slgcp*}

proc hold_tree {value} {
  set nets 0
  set insts 0
  foreach net [tree_nets] {
    $net setDoNotTouch $value
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![string match *lgcp* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $value
        incr insts
      }
    }
  }
  return "$nets nets, $insts buffers"
}

# Unchanged cells are LOCKED while the new and resized ones are legalized,
# so that only those move, and get their status back afterwards.
proc legalize_changed {base_masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  puts "cells locked for legalization: [dict size $held]"
  detailed_placement
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Hold misses, each with the delay cell that it can take where setup has
# room for it at the slow corner: {fixes skipped}. Tiers is a list of {room
# cell}, largest room first. Misses are pins with hold slack below slack_max.
# A miss without room for the smallest tier's cell, or at a port, is skipped
# and listed.
proc hold_candidates {tiers slack_max} {
  # The pins are kept as objects, since their names hold brackets, and
  # collected before the setup search, which frees the hold paths.
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack_max] {
    lappend pins [list [get_property $path endpoint] [get_property $path slack]]
  }
  set fixes {}
  set skipped {}
  foreach entry $pins {
    lassign $entry pin slack
    set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set room [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
    set cell ""
    foreach {least candidate} $tiers {
      if {$room >= $least} {
        set cell $candidate
        break
      }
    }
    if {$cell eq "" || [$pin is_top_level_port]} {
      lappend skipped [format "%s hold %.4f setup %.4f" [get_full_name $pin] $slack $room]
    } else {
      lappend fixes [list $pin $cell]
    }
  }
  return [list $fixes $skipped]
}

# Each delay cell is placed beside the pin that it feeds.
proc repair_hold_at_sinks {tag tiers slack_max} {
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    lassign [hold_candidates $tiers $slack_max] fixes skipped
    set index 0
    foreach fix $fixes {
      lassign $fix pin cell
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name hold_delay_${tag}_${pass}_$index -net_name hold_delay_net_${tag}_${pass}_$index
      incr index
    }
    puts "hold delay cells, pass $pass: $index, [llength $skipped] misses skipped"
    incr total $index
    if {!$index} break
  }
  return $total
}

# Nets with a cell's input over a transition in ns (share of the SDC's
# 1.0 ns). Memory inputs are left to repair_design, which knows their own
# Liberty limit.
proc slow_nets {share} {
  set found {}
  dict for {name entry} [slow_loads $share] {
    lassign $entry driver master loads
    set loads [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
    if {[llength $loads]} {
      dict set found $name [list $driver $master $loads]
    }
  }
  return $found
}

proc slew_summary {} {
  puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_count 3
}

proc misses {} {
  set count 0
  foreach corner {slow fast} {
    if {[sta::worst_slack_scene $corner max] < 0} {
      incr count
    }
  }
  # a miss that no tier can fix still counts
  lassign [hold_candidates $::hold_tiers 0.0] fixes skipped
  incr count [llength $fixes]
  incr count [llength $skipped]
  foreach miss $skipped {
    puts "hold miss left: $miss"
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [check_antennas]
  return $count
}

proc detailed_route_step {name} {
  detailed_route -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/reports/${name}_drc.rpt -verbose 1
}

# The detailed router can't read back its own patches at the memories' pins
# and at the ports (DRT-1010), so every wire is removed and the design is
# routed again along the global routes, which change only on the nets that
# the ECO changed.
proc remove_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Round 1 times the base on sign-off's extraction of it. Each later round
# extracts the ECO's own layout as sign-off does, which drops the router's
# patches from the database in memory, so the database and DEF are written
# at the end of each round, before that extraction. A round follows while a
# miss remains, at most five. Each route moves nets that no round changed:
# on r15 the route of round 3 took _153829_/Y from under 0.665 ns to 0.712 ns
# at slow, so from round 4 on, nets over 0.63 ns (90% of the 0.7 ns limit)
# get a buffer, where the first three rounds buffer those over 0.665 ns.
set hold_target 0.015
# A buf_1 before a register costs 0.105 to 0.121 ns at slow on eco_r12
# (scan_in[7] to the first register of its chain), and 0.097 to 0.105 ns on
# r15 (scan_in[6] and scan_in[7], sign-off's report), where it gives 0.037 ns
# at fast. On r15 the scan inputs' first registers have 0.148 to 0.161 ns of
# room at slow in the function, where the scan ports keep their 10 ns budget,
# so 0.13 ns of room keeps at least 0.025 ns after a buf_1 on r15's cost.
set hold_tiers {0.4 sg13g2_dlygate4sd1_1 0.13 sg13g2_buf_1}
file delete $eco/6_final.odb $eco/6_final.def
for {set round 1} {$round <= 6} {incr round} {
  puts "== eco round $round"
  estimate_parasitics -placement
  if {$round == 1} {
    read_base_parasitics
  } else {
    read_extracted_parasitics $eco/parasitics/eco_round$round.spef
  }
  report_corner_slack
  slew_summary
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -slack_max $hold_target
  set found [misses]
  puts "misses before round $round: $found"
  if {!$found || $round == 6} break

  puts "tree held: [hold_tree 1]"
  set slow [slow_nets [expr {$round < 4 ? 0.665 : 0.63}]]
  global_route -start_incremental

  # transitions, then slow nets that repair_design left with their driver
  repair_design -slew_margin 10 -cap_margin 10
  buffer_slow_nets $slow eco$round
  if {[sta::worst_slack_scene slow max] < 0} {
    repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
  }
  repair_hold_at_sinks eco$round $hold_tiers $hold_target
  report_corner_slack
  slew_summary
  hold_tree 0

  legalize_changed $base_masters
  global_route -end_incremental -congestion_iterations 100
  remove_wires
  detailed_route_step eco_round$round

  # antennas, after the route that made them
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route_step eco_round${round}_antenna$pass
  }

  # IHP: plain fill cells only, since the decap cells break M1.b.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  write_db $eco/6_final.odb
  write_def $eco/6_final.def
  remove_fillers
}

# A base without misses is written as it is.
if {![file exists $eco/6_final.odb]} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $eco/6_final.odb
  write_def $eco/6_final.def
}

report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
