# Post-route repair on the routed design, in rounds. Each round extracts the
# layout as sign-off does, repairs transitions, capacitance, setup and hold
# on those parasitics, and routes the design again along its global routes,
# which change only on the nets that the repair changed. Antenna breaks that
# the detailed router leaves are repaired after each route. A round follows
# while a miss remains, at most four.
source flow/setup.tcl
source flow/parasitics.tcl
source flow/repair.tcl
source flow/clocks.tcl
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
# more than 200 um gets a buffer beside its pin, in every round, in case setup
# repair has taken one out again (r13: a net of 246 um on the context
# memory's A_DOUT[42] extracted to 73.4 fF).
proc buffer_memory_outputs {round} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 200.0]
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

# Clock balance on the extraction
# The tree's branches were balanced on the placement estimate, which put the
# taps of rings 2 to 4 about 0.4 ns early once extracted (run r09). In the
# first two rounds each branch is moved toward the mean register arrival at
# the slow corner by adding or removing balancing buffers ahead of its head,
# and each ring memory's clock toward 0.65 ns ahead of its port slice by
# adding or removing buffers ahead of its own. A buffer takes about 0.13 ns.
set balance_step 0.13

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The latest arrival at a pin at the slow corner, without the constraints'
# late derate of 1.05 on cells and nets, as the project's clock tree check
# measures it.
proc slow_arrival {iterm} {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value / 1.05}]
}

proc tap_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clock_tap_* [$net getName]]} continue
    set last 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_tap_*_buffer_* [[$iterm getInst] getName]]} {
        set last 0
      }
    }
    if {$last && [tree_driver $net] ne ""} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc head_of {iterm taps} {
  while 1 {
    set net [$iterm getNet]
    if {[$net getName] in $taps} {
      return $iterm
    }
    set driver [tree_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_balance_buffer_* [$inst getName]]} {
      return $iterm
    }
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      return $input
    }
    set iterm [$inst findITerm A]
  }
}

# a buffer ahead of a pin, or the balancing buffer that drives it removed
proc add_delay {pin name} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$pin getNet]
  [$delay findITerm X] connect $net
  $pin disconnect
  $pin connect $net
  $delay setLocation {*}[[$pin getInst] getLocation]
  $delay setPlacementStatus PLACED
}

proc remove_delay {pin pattern} {
  set driver [tree_driver [$pin getNet]]
  if {$driver eq "" || ![string match $pattern [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [$pin getNet]
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  return 1
}

proc shift_pin {pin steps name pattern} {
  set done 0
  for {set step 0} {$step < abs($steps)} {incr step} {
    if {$steps > 0} {
      add_delay $pin ${name}_$step
      incr done
    } elseif {[remove_delay $pin $pattern]} {
      incr done -1
    } else {
      break
    }
  }
  return $done
}

proc balance_clock_on_extraction {round} {
  global balance_step
  set block [ord::get_db_block]
  set taps [tap_nets]
  set groups {}
  set all {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {[clock_root [$clock getNet]] ne "clk_core"} continue
    set value [slow_arrival $clock]
    if {$value eq ""} continue
    set head [head_of $clock $taps]
    if {$head eq ""} continue
    dict lappend groups $head $value
    lappend all $value
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set shifts {}
  set moved 0
  set index 0
  dict for {head values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set steps [expr {int(round(($target - $mean) / $balance_step))}]
    set done 0
    if {$steps} {
      set done [shift_pin $head $steps clock_balance_route${round}_$index clock_balance_*]
      incr moved [expr {abs($done)}]
    }
    foreach value $values {
      lappend shifts $done
    }
    dict set groups $head [list $mean $done]
    incr index
  }
  puts [format "clock balance round %d: mean register arrival %.3f ns at slow, %d buffers added or removed over %d branches" \
    $round $target $moved [dict size $groups]]

  # Each slice register moves with its branch's buffers, so the memory's
  # clock is set against the slice's shifted window.
  set index 0
  foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    regexp {^(.*)\.u_ring\.u_macro$} [$memory getName] -> position
    set low ""
    set high ""
    foreach inst [$block getInsts] {
      if {[string first "$position.u_ring_port." [$inst getName]] != 0 || [$inst findITerm SCD] eq "NULL"} continue
      set clock [$inst findITerm CLK]
      set value [slow_arrival $clock]
      set head [head_of $clock $taps]
      if {$value eq "" || $head eq "" || ![dict exists $groups $head]} continue
      set value [expr {$value + $balance_step * [lindex [dict get $groups $head] 1]}]
      if {$low eq "" || $value < $low} { set low $value }
      if {$high eq "" || $value > $high} { set high $value }
    }
    set pin [$memory findITerm A_CLK]
    set buffer_input [[[tree_driver [$pin getNet]] getInst] findITerm A]
    set memory_arrival [slow_arrival $pin]
    set steps [expr {int(round((($low + $high) / 2.0 - 0.65 - $memory_arrival) / $balance_step))}]
    set done [shift_pin $buffer_input $steps memory_clock_route${round}_$index memory_clock_*]
    puts [format "memory clock %s: slice %.3f to %.3f ns, clock %.3f ns, %d buffers" [$memory getName] $low $high \
      $memory_arrival $done]
    incr index
  }
  detailed_placement

  # The timer's extracted parasitics no longer match the netlist: the new nets
  # are estimated and the rest read again from this round's extraction.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/parasitics/5_5_eco_round${round}_$corner.spef
  }
}

# Pins of the tree over 0.17 ns at the slow corner on the extraction (about
# 0.13 ns at typical, against the plan's 150 ps) get a stronger driver, or,
# behind an sg13g2_buf_16 already, a buffer of that size halfway to them. Run
# r09 had one trunk pin at 0.195 ns at slow (0.151 ns at typical) that the
# estimate at the tree's stage had put under 0.14 ns.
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
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# A buffer in front of some loads of a net, by odb alone: the timer's
# extracted parasitics stay readable (the resizer's insert_buffer stops on
# them with EST-0104), and the new net is estimated before the next reading.
proc repair_clock_slew_on_extraction {round} {
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set index 0
  foreach net [tree_nets] {
    set slow {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew] && $slew > 0.17} {
        lappend slow $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {![llength $slow]} continue
    set driver [tree_driver $net]
    if {$driver ne "" && [dict exists $stronger [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      set master [dict get $stronger [[$inst getMaster] getName]]
      puts [format "clock slew %s: %.3f ns at slow, driver %s to %s" [$net getName] $worst [$inst getName] $master]
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    if {$driver ne ""} {
      set source [$driver getBBox]
    } else {
      set source [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
    }
    set x 0
    set y 0
    foreach iterm $slow {
      set box [$iterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {(([$source xMin] + [$source xMax]) / 2 + $x / [llength $slow]) / 2}]
    set y [expr {(([$source yMin] + [$source yMax]) / 2 + $y / [llength $slow]) / 2}]
    set name clock_slew_route${round}_$index
    buffer_loads $slow sg13g2_buf_16 $name $x $y
    puts [format "clock slew %s: %.3f ns at slow, %d pins behind %s_buffer" [$net getName] $worst [llength $slow] $name]
    incr index
  }
}

# Trims of single registers
# Balancing whole branches leaves two misses that a branch can't mend (run
# r10): the arbiter's port registers on the ungated leaves of taps 3 and 4,
# 0.31 ns ahead of the port registers' mean, and a port slice's one ungated
# register (read_issued), up to 0.19 ns ahead of its 64 gated ones. Once the
# branches are balanced, each register that the plan holds to a window and
# that is early on the extraction gets buffers of its own in front of its
# clock pin, shared with the early registers on the same net: an
# sg13g2_buf_1 for one or two pins, sg13g2_buf_2 for more, each about
# 0.1 ns. A trim whose registers came out late is taken out again.
set trim_step 0.1
set port_window 0.3
set port_window_aim 0.2
set lead_window {0.5 0.8}
set lead_aim {0.56 0.74}

# the plan's port list (Ports): the ports whose paths start or end on clk_core
# registers
set core_port_inputs {cmd_valid cmd_data[*] cmd_last sts_ready sym_valid sym_data[*] sym_last dm_req_valid dm_req_addr[*]}
set core_port_outputs {cmd_ready sts_valid sts_data[*] sts_last sym_ready dm_req_ready dm_rsp_valid dm_rsp_data[*]}

proc core_register {inst} {
  if {[$inst findITerm SCD] eq "NULL"} {
    return 0
  }
  return [expr {[clock_root [[$inst findITerm CLK] getNet]] eq "clk_core"}]
}

proc port_registers {} {
  global core_port_inputs core_port_outputs
  set block [ord::get_db_block]
  set found {}
  set ends [get_fanout -from [get_ports $core_port_inputs] -endpoints_only -flat]
  lappend ends {*}[get_fanin -to [get_ports $core_port_outputs] -startpoints_only -flat]
  foreach pin $ends {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [core_register $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# each ring memory with its port slice's registers
proc ring_slices {} {
  set block [ord::get_db_block]
  set slices {}
  foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    regexp {^(.*)\.u_ring\.u_macro$} [$memory getName] -> position
    dict set slices $memory {}
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.u_ring_port\.} [$inst getName] -> position] || ![core_register $inst]} continue
    set memory [$block findInst $position.u_ring.u_macro]
    if {$memory ne "NULL"} {
      dict lappend slices $memory $inst
    }
  }
  return $slices
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the clock figures that the plan holds, on the current parasitics, as a
# list of misses against the aims (inside the plan's windows)
proc clock_window_misses {} {
  global port_window_aim lead_aim
  set misses {}
  set arrivals [lmap inst [port_registers] {slow_arrival [$inst findITerm CLK]}]
  set centre [mean $arrivals]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] - $centre}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - $centre}]
  puts [format "port registers: %d, %+.3f to %+.3f ns about their mean of %.3f ns" [llength $arrivals] $low $high $centre]
  if {-$low > $port_window_aim || $high > $port_window_aim} {
    lappend misses "port registers [format {%+.3f to %+.3f} $low $high] ns"
  }
  dict for {memory registers} [ring_slices] {
    set clock [slow_arrival [$memory findITerm A_CLK]]
    set leads [lmap inst $registers {expr {[slow_arrival [$inst findITerm CLK]] - $clock}}]
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    puts [format "memory clock lead %s: %.3f to %.3f ns" [$memory getName] $low $high]
    if {$low < [lindex $lead_aim 0] || $high > [lindex $lead_aim 1]} {
      lappend misses "[$memory getName] lead [format {%.3f to %.3f} $low $high] ns"
    }
  }
  return $misses
}

proc trim_clock_on_extraction {round} {
  global trim_step port_window_aim lead_aim balance_step
  set block [ord::get_db_block]
  # delay wanted at each register: positive where early, negative where late
  set wanted {}
  set ports [port_registers]
  set arrivals [lmap inst $ports {slow_arrival [$inst findITerm CLK]}]
  set centre [mean $arrivals]
  foreach inst $ports value $arrivals {
    if {$value < $centre - $port_window_aim} {
      dict set wanted $inst [expr {$centre - $port_window_aim + 0.05 - $value}]
    } elseif {$value > $centre + $port_window_aim} {
      dict set wanted $inst [expr {$centre + $port_window_aim - 0.05 - $value}]
    }
  }
  set memory_moves 0
  dict for {memory registers} [ring_slices] {
    set clock [slow_arrival [$memory findITerm A_CLK]]
    set leads {}
    foreach inst $registers {
      dict set leads $inst [expr {[slow_arrival [$inst findITerm CLK]] - $clock}]
    }
    # The memory's clock is moved by whole buffers (balance_step each, later
    # by adding, earlier by taking out one that a balance added), to the
    # move that leaves no register late of the aim, since a trim can only
    # delay, and then the fewest registers to trim.
    set pin [$memory findITerm A_CLK]
    set buffer_input [[[tree_driver [$pin getNet]] getInst] findITerm A]
    set removable 0
    set driver [tree_driver [$buffer_input getNet]]
    while {$driver ne "" && [string match memory_clock_* [[$driver getInst] getName]] && $removable < 2} {
      incr removable
      set driver [tree_driver [[[$driver getInst] findITerm A] getNet]]
    }
    set best_steps 0
    set best_cost ""
    for {set steps -$removable} {$steps <= 2} {incr steps} {
      set late 0.0
      set early 0
      foreach lead [dict values $leads] {
        set moved [expr {$lead - $balance_step * $steps}]
        set late [expr {max($late, $moved - [lindex $lead_aim 1])}]
        if {$moved < [lindex $lead_aim 0]} {
          incr early
        }
      }
      set cost [expr {10.0 * $late + 0.001 * $early + 0.0001 * abs($steps)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_steps $steps
      }
    }
    if {$best_steps} {
      set done [shift_pin $buffer_input $best_steps memory_clock_trim${round}_$memory_moves memory_clock_*]
      puts [format "memory clock %s: leads %.3f to %.3f ns, %d buffers" [$memory getName] \
        [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]] $done]
      set clock [expr {$clock + $balance_step * $done}]
      incr memory_moves
    }
    dict for {inst lead} $leads {
      set lead [expr {[slow_arrival [$inst findITerm CLK]] - $clock}]
      if {$lead < [lindex $lead_aim 0]} {
        set need [expr {0.62 - $lead}]
      } elseif {$lead > [lindex $lead_aim 1]} {
        set need [expr {0.68 - $lead}]
      } else {
        continue
      }
      if {![dict exists $wanted $inst] || abs($need) > abs([dict get $wanted $inst])} {
        dict set wanted $inst $need
      }
    }
  }

  # Registers that want delay are grouped by the net of their clock pin;
  # a late register behind a trim of its own has the trim taken out.
  set groups {}
  set removed 0
  dict for {inst need} $wanted {
    set clock [$inst findITerm CLK]
    if {$need < 0} {
      if {[remove_delay $clock clock_trim_*]} {
        incr removed
      }
      continue
    }
    set steps [expr {int(round($need / $trim_step))}]
    if {$steps < 1} continue
    dict lappend groups [[$clock getNet] getName] [list $clock [expr {min($steps, 3)}]]
  }
  set added 0
  set index 0
  dict for {name members} $groups {
    set steps [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    set clocks [lmap member $members {lindex $member 0}]
    set cell [expr {[llength $clocks] > 2 ? "sg13g2_buf_2" : "sg13g2_buf_1"}]
    set x 0
    set y 0
    foreach clock $clocks {
      set box [$clock getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength $clocks]}]
    set y [expr {$y / [llength $clocks]}]
    for {set step 0} {$step < $steps} {incr step} {
      buffer_loads $clocks $cell clock_trim_route${round}_${index}_$step $x $y
      incr added
    }
    incr index
  }
  puts "clock trims round $round: $added buffers added over $index nets, $removed taken out, $memory_moves memory clocks moved"
  detailed_placement
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/parasitics/5_5_eco_round${round}_$corner.spef
  }
}

proc detailed_route_step {name} {
  detailed_route -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/reports/${name}_drc.rpt -verbose 1
}

# Extraction drops the router's patches from the database in memory, so the
# stage's result is written right after each route, and is the routed input
# when no round is needed.
file copy -force $::env(BUILD_DIR)/5_4_route.odb $::env(BUILD_DIR)/5_5_eco.odb
for {set round 1} {$round <= 6} {incr round} {
  puts "== repair round $round"
  # Nets that the repair changes are estimated from placement.
  estimate_parasitics -placement
  read_extracted_parasitics $parasitics/5_5_eco_round$round.spef
  # The port delays take their reference register from the clock arrivals,
  # which the rounds' clock edits move, so the constraints are read again on
  # each extraction, as sign-off reads them on the final one (r13: a trimmed
  # reference put scan_in[0] 84 ps worse at sign-off than in the flow).
  read_flow_constraints
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set found [misses]
  puts "misses before round $round: $found"
  set clock_misses [clock_window_misses]
  puts "clock window misses before round $round: [llength $clock_misses] [join $clock_misses {; }]"
  if {$round <= 2 || ($round <= 4 && [llength $clock_misses])} {
    incr found [llength $clock_misses]
  }
  if {!$found || $round > 5} break

  set before [net_pins]
  set slow [slow_loads 0.95]
  # The clock edits come after the incremental routing has started, so that
  # their new nets get routes (run r11 made them before, and left 70 new
  # clock nets without a wire).
  global_route -start_incremental
  if {$round == 1} {
    repair_clock_slew_on_extraction $round
  }
  if {$round <= 2} {
    balance_clock_on_extraction $round
  } elseif {[llength $clock_misses]} {
    trim_clock_on_extraction $round
  }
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

# Every net with two pins or more has a wire in the stage's result.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wire: [lrange $unrouted 0 19]"
}
puts "every net with two pins or more has a wire"
