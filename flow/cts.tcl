source flow/setup.tcl
source flow/clocks.tcl
source flow/repair.tcl
read_checkpoint $::env(BUILD_DIR)/5_1_scan.odb
read_flow_constraints

# The tree is routed on Metal3 to Metal5, whose resistance is a third of the
# platform's clock wire, so that trunks span a few buffers, not dozens.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}

set block [ord::get_db_block]
set memory_lead 0.65
set slices [ring_port_slices]

# The memories' clock pins stay off the tree while it is built and hang on it
# afterwards ahead of the leaves, so that each memory is clocked early.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  dict set memory_clocks $inst [$pin getNet]
  $pin disconnect
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_antennanp}

# The clock gates' outputs get plain names, since the tree builder reads no
# escaped brackets in its list of nets.
set gate_nets {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  $net rename clock_gate_net_$index
  lappend gate_nets clock_gate_net_$index
  incr index
}

# buffers along a straight wire, at most 820 um apart, the last at its end
set clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
proc buffered_wire {net from to name} {
  global block clock_buffer_master
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / 820.0)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set buffer [odb::dbInst_create $block $clock_buffer_master ${name}_buffer_$index]
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
}

# clk_core trunk and taps
# The trunk runs from the west pin, at the pin's height, to the middle of the
# ring row and splits there by halves. Each split point lies midway between
# the two below it, so every tap ends the same length of wire and the same
# number of buffers from the pin. The north-west tap hangs from the split
# above rings 0 and 1, beside their taps.
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]
set pin_box [lindex [[lindex [$core_port getBPins] 0] getBoxes] 0]
set trunk_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set rings {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    regexp {(\d+)\D*$} [$inst getName] -> ring
    lappend rings [list $ring $inst]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend stores $inst
  }
}
set rings [lmap entry [lsort -integer -index 0 $rings] {lindex $entry 1}]
set taps {}
foreach memory $rings {
  set box [$memory getBBox]
  lappend taps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $trunk_y]
}
set pairs [lmap {a b} $taps {midpoint $a $b}]
set halves [lmap {a b} $pairs {midpoint $a $b}]
set centre [midpoint {*}$halves]
set store_pin_y [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap store $stores {[$store getBBox] yMin}]]]
set north_west [list [lindex $pairs 0 0] [expr {$store_pin_y - 30.0}]]

set core_sinks {}
foreach iterm [$core_net getITerms] {
  lappend core_sinks $iterm
  $iterm disconnect
}
set centre_net [buffered_wire $core_net [list [ord::dbu_to_microns [$pin_box xMax]] $trunk_y] $centre clock_trunk]
set half_nets [list [buffered_wire $centre_net $centre [lindex $halves 0] clock_west] \
  [buffered_wire $centre_net $centre [lindex $halves 1] clock_east]]
set pair_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
  set half [expr {$pair / 2}]
  lappend pair_nets [buffered_wire [lindex $half_nets $half] [lindex $halves $half] [lindex $pairs $pair] clock_pair_$pair]
}
set tap_nets {}
for {set ring 0} {$ring < 8} {incr ring} {
  set pair [expr {$ring / 2}]
  lappend tap_nets [buffered_wire [lindex $pair_nets $pair] [lindex $pairs $pair] [lindex $taps $ring] clock_tap_$ring]
}
lappend tap_nets [buffered_wire [lindex $pair_nets 0] [lindex $pairs 0] $north_west clock_tap_north_west]
set tap_points [concat $taps [list $north_west]]

# Each register and clock gate joins the nearest tap.
foreach iterm $core_sinks {
  lassign [location $iterm] x y
  set best 0
  set best_distance ""
  set tap 0
  foreach point $tap_points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
    incr tap
  }
  $iterm connect [lindex $tap_nets $best]
}
foreach net $tap_nets {
  puts "[$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
}

# clk_fe trunk to the ingress at the centre channel
set fe_port [$block findBTerm clk_fe]
set fe_net [$fe_port getNet]
set fe_box [lindex [[lindex [$fe_port getBPins] 0] getBoxes] 0]
set fe_sinks {}
set fe_x 0.0
set fe_y 0.0
foreach iterm [$fe_net getITerms] {
  lappend fe_sinks $iterm
  lassign [location $iterm] x y
  set fe_x [expr {$fe_x + $x}]
  set fe_y [expr {$fe_y + $y}]
  $iterm disconnect
}
set fe_centre [list [expr {$fe_x / [llength $fe_sinks]}] [expr {$fe_y / [llength $fe_sinks]}]]
set fe_tap [buffered_wire $fe_net [list [ord::dbu_to_microns [$fe_box xMax]] [lindex $fe_centre 1]] $fe_centre clock_fe_trunk]
foreach iterm $fe_sinks {
  $iterm connect $fe_tap
}
detailed_placement

# leaves, built per tap and per clock gate
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] [list [$fe_tap getName]] $gate_nets] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none -repair_clock_nets

# Each clock gate drives one buffer, which takes its branch.
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set location [$inst getLocation]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name clock_gate_buffer_$index -net_name clock_gate_root_$index
  incr index
}

# Every net of the tree, found from the clock ports through buffers,
# inverters and clock gates, since the wire buffers that the tree builder adds
# on long nets leave their nets marked as signals.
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

# Sign-off holds every register's clock pin to 150 ps at typical, and the
# plan every pin of the tree. The tree builder's wire buffers on the root
# nets, and registers and clock gates that it hangs straight on a long net,
# left pins near 0.5 ns at slow. Each net of the tree with a pin over the
# target on the estimate gets a stronger driver, or once at sg13g2_buf_16,
# its slow pins are grouped by place (within 200 um of each other) and each
# group gets a buffer of that size halfway between the driver and the group.
# The target is 0.14 ns at slow: in run r05 a target of 0.18 ns on the
# estimate gave up to 0.25 ns at slow and 0.187 ns at typical once extracted.
proc slow_clock_pins {target nets} {
  set slow_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $target} {
        dict lappend slow_nets $net $iterm
      }
    }
  }
  return $slow_nets
}

# A group holds at most eight pins, the cells' fanout limit, so that a
# buffer for a net's whole load splits it rather than repeating it.
proc pin_groups {iterms reach} {
  set groups {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x y members
      if {[llength $members] < 8 && abs($x - [$box xCenter]) + abs($y - [$box yCenter]) <= $reach} {
        lappend members $iterm
        set count [llength $members]
        set x [expr {$x + ([$box xCenter] - $x) / $count}]
        set y [expr {$y + ([$box yCenter] - $y) / $count}]
        lset groups $index [list $x $y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [$box xCenter] [$box yCenter] [list $iterm]]
    }
  }
  return $groups
}

proc repair_clock_slew {target nets tag} {
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set reach [ord::microns_to_dbu 200.0]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set slow_nets [slow_clock_pins $target $nets]
    puts "clock slew $tag round $round: [dict size $slow_nets] nets over $target ns"
    if {![dict size $slow_nets]} {
      return
    }
    set index 0
    dict for {net loads} $slow_nets {
      set driver ""
      foreach bterm [$net getBTerms] {
        set source [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set source [$iterm getBBox]
        }
      }
      # A buffer behind one that this pass placed repeats its load and only
      # adds about 0.1 ns to the branch.
      if {$driver ne "" && [string match clock_slew_* [$driver getName]]} {
        continue
      }
      if {$driver ne "" && [dict exists $stronger [[$driver getMaster] getName]]} {
        replace_cell [get_cells [$driver getName]] [dict get $stronger [[$driver getMaster] getName]]
        continue
      }
      set source_x [expr {([$source xMin] + [$source xMax]) / 2}]
      set source_y [expr {([$source yMin] + [$source yMax]) / 2}]
      # Buffers go in through the database, since the resizer's insert_buffer
      # stops with EST-0104 once tune_memory_clocks has rewired the tree.
      foreach group [pin_groups $loads $reach] {
        lassign $group x y members
        set buffer [buffer_loads $members sg13g2_buf_16 clock_slew_${tag}_${round}_$index \
          [expr {($source_x + $x) / 2}] [expr {($source_y + $y) / 2}]]
        lappend nets [[$buffer findITerm X] getNet]
        incr index
      }
    }
    detailed_placement
  }
  estimate_parasitics -placement
  set slow_nets [slow_clock_pins $target $nets]
  puts "WARNING: [dict size $slow_nets] clock nets over $target ns remain after six rounds"
  dict for {net loads} $slow_nets {
    puts "  [$net getName]: [llength $loads] pins"
  }
}

set ::clock_tree_built 1
read_flow_constraints
repair_clock_slew 0.14 [tree_nets] tree
estimate_parasitics -placement
report_worst_slack -max

# the latest clock arrival at a pin, which is the slow corner's
proc arrival {iterm} {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The context and symbol memories are held to the 64 registers nearest their
# clock pins.
proc neighbours {memory} {
  set pin [[$memory findITerm A_CLK] getBBox]
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    lappend entries [list [expr {abs([$box xMin] - [$pin xCenter]) + abs([$box yMin] - [$pin yCenter])}] $inst]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $entries] 0 63] {lindex $entry 1}]
}

proc mean_arrival {insts} {
  set arrivals {}
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [clock_root [$clock getNet]] eq "clk_core"} {
      lappend arrivals {*}[arrival $clock]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set references $slices
dict for {memory net} $memory_clocks {
  if {![dict exists $references $memory]} {
    dict set references $memory [neighbours $memory]
  }
}

# Each memory's clock pin gets a buffer of its own, fed from a net of the tree
# above a register of its port slice (for the context and symbol memories, of
# the registers around them). The net is first chosen by arrival, with 0.15 ns
# for the buffer and 0.5 ns a millimetre of wire, then moved one level up or
# down the tree for up to six rounds while the lead misses its range.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The head of a register's branch is the nearest pin above it that is a clock
# gate's clock input or a load of a tap net.
proc branch_head {iterm} {
  global tap_net_names
  while 1 {
    set net [$iterm getNet]
    if {[$net getName] in $tap_net_names} {
      return $iterm
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      return $input
    }
    set iterm [$inst findITerm A]
  }
}

proc branches {} {
  global block
  set groups {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {[clock_root [$clock getNet]] ne "clk_core"} continue
    set head [branch_head $clock]
    if {$head ne ""} {
      dict lappend groups $head [arrival $clock]
    }
  }
  return $groups
}

proc report_branches {title} {
  set all {}
  puts "branches $title, register arrivals at slow on the estimate"
  dict for {head arrivals} [branches] {
    set arrivals [lsort -real $arrivals]
    lappend all {*}$arrivals
    puts [format "  %-48s %5d registers  min %.3f  mean %.3f  max %.3f ns" \
      "[[$head getInst] getName]/[[$head getMTerm] getName]" [llength $arrivals] [lindex $arrivals 0] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
  }
  set all [lsort -real $all]
  puts [format "  all %d registers: min %.3f  mean %.3f  max %.3f  skew %.3f ns" [llength $all] [lindex $all 0] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}

# Branches whose registers are clocked early get buffers ahead of their head
# until their mean arrival is within 0.1 ns of the latest branch's. Gated
# branches pass the clock gate and its buffer, and the leaves under each tap
# differ in depth with their number of registers.
proc balance_branches {rounds} {
  global block
  set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {head arrivals} [branches] {
      dict set means $head [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {head mean} $means {
      if {$latest - $mean <= 0.1} continue
      set inst [$head getInst]
      set delay [odb::dbInst_create $block $delay_master clock_balance_buffer_${round}_$added]
      set delay_net [odb::dbNet_create $block clock_balance_${round}_$added]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect [$head getNet]
      [$delay findITerm X] connect $delay_net
      $head disconnect
      $head connect $delay_net
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      incr added
    }
    puts "branch balance round $round: latest mean [format %.3f $latest] ns, $added delay buffers"
    if {!$added} break
    detailed_placement
  }
}

set tap_net_names [lmap net $tap_nets {$net getName}]
report_branches "as built"
balance_branches 12
estimate_parasitics -placement
report_branches "balanced"


# the ungated nets from the root down to a register's clock pin, with arrivals
proc ancestors {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set nets {}
    } elseif {[llength [$net getITerms]] < 8} {
      set nets [linsert $nets 0 [list $net [arrival $driver] $driver]]
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
  return $nets
}

proc median_register {insts} {
  set entries {}
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [clock_root [$clock getNet]] eq "clk_core"} {
      lappend entries [list [arrival $clock] $inst]
    }
  }
  set entries [lsort -real -index 0 $entries]
  return [lindex $entries [expr {[llength $entries] / 2}] 1]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
set hangs {}
dict for {memory reference} $references {
  set pin [[$memory findITerm A_CLK] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block memory_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  [$memory findITerm A_CLK] connect $buffer_net
  $buffer setLocation [$pin xCenter] [expr {[$pin yMax] + [ord::microns_to_dbu 8.0]}]
  $buffer setPlacementStatus PLACED
  set target [expr {[mean_arrival $reference] - $memory_lead}]
  set chain {}
  set lineage [ancestors [median_register $reference]]
  foreach entry $lineage {
    set box [[lindex $entry 2] getBBox]
    if {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yMax]) < [ord::microns_to_dbu 700.0]} {
      lappend chain $entry
    }
  }
  if {![llength $chain]} {
    puts "WARNING: no net of the tree within 700 um of [$memory getName]'s clock pin, [llength $lineage] farther"
    set chain $lineage
  }
  set best 0
  set best_cost ""
  for {set level 0} {$level < [llength $chain]} {incr level} {
    lassign [lindex $chain $level] net tap_arrival driver
    set box [$driver getBBox]
    set distance [ord::dbu_to_microns [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yMax])}]]
    set cost [expr {abs($tap_arrival + 0.15 + 0.0005 * $distance - $target)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $level
      set best_cost $cost
    }
  }
  [$buffer findITerm A] connect [lindex $chain $best 0]
  dict set hangs $memory [list $buffer $chain $best]
  incr index
}

# Below the lowest ungated net, the lead is cut by buffers in front of the
# memory's own, which keep the clock's slew.
proc tune_memory_clocks {rounds tag} {
  global block hangs references memory_lead
  set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    dict for {memory hang} $hangs {
      lassign $hang buffer chain level
      set lead [expr {[mean_arrival [dict get $references $memory]] - [arrival [$memory findITerm A_CLK]]}]
      set input [$buffer findITerm A]
      if {$lead > $memory_lead + 0.12 && $level < [llength $chain] - 1} {
        incr level
        $input disconnect
        $input connect [lindex $chain $level 0]
      } elseif {$lead > $memory_lead + 0.12} {
        set delay [odb::dbInst_create $block $delay_master [$buffer getName]_delay_${tag}$round]
        set net [odb::dbNet_create $block [[[$buffer findITerm X] getNet] getName]_delay_${tag}$round]
        $net setSigType CLOCK
        [$delay findITerm A] connect [$input getNet]
        [$delay findITerm X] connect $net
        $input disconnect
        $input connect $net
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
      } elseif {$lead < $memory_lead - 0.12 && $level > 0} {
        incr level -1
        $input disconnect
        $input connect [lindex $chain $level 0]
      }
      dict set hangs $memory [list $buffer $chain $level]
    }
  }
}
tune_memory_clocks 8 a
detailed_placement

# The memories' buffers add load to the nets that they hang on, so the slew
# pass runs again, and the leads are tuned once more after it.
repair_clock_slew 0.14 [tree_nets] hung
tune_memory_clocks 8 b
detailed_placement

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_latency

# memory clock lead over its port slice, at the slow corner
dict for {memory reference} $references {
  puts [format "memory clock lead %s %.3f ns" [$memory getName] [expr {[mean_arrival $reference] - [arrival [$memory findITerm A_CLK]]}]]
}

# timing repair with both corners
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.04
repair_timing -hold -hold_margin 0.04
# On estimated parasitics, the three delay cells only, for misses below zero.
repair_hold_by_delay_cells cts {1.0 sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.4 sg13g2_dlygate4sd1_1} 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_clock_skew
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts [format "%s %s worst %.3f ns total %.3f ns" $corner $check \
      [expr {1e9 * [sta::worst_slack_scene $corner $delay]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $delay]}]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
dict for {memory reference} $references {
  puts [format "memory clock lead %s %.3f ns" [$memory getName] [expr {[mean_arrival $reference] - [arrival [$memory findITerm A_CLK]]}]]
}

# free area in the ten rows above each ring memory, which hold its port slice
# and the space kept for the second stepping's hold buffers
set row_height [ord::microns_to_dbu 3.78]
dict for {memory slice} $slices {
  set box [$memory getBBox]
  set bottom [$box yMax]
  set top [expr {$bottom + 10 * $row_height}]
  set used 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= $bottom && [$cell yMax] <= $top
        && ![[$inst getMaster] isBlock]} {
      set used [expr {$used + double([$cell getDX]) * [$cell getDY]}]
    }
  }
  set area [expr {double([$box getDX]) * ($top - $bottom)}]
  puts [format "port slice band %s: %.0f%% free" [$memory getName] [expr {100.0 * (1.0 - $used / $area)}]]
}

write_db $::env(BUILD_DIR)/5_2_cts.odb
