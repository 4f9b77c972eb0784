# Hold misses that repair_timing leaves (RSZ-0064), where setup has room,
# each get a delay cell of their own on the missing pin, in up to three
# passes. A scan input's path to the first flop of its chain, whose clock
# comes late, has setup's port budget on one side and hold on the other, and
# got no cell from repair_timing. Tiers is a list of {room cell}, largest
# room first: a pin gets the first cell whose room, the setup slack in ns at
# the slow corner, it has. Misses are pins with hold slack below slack_max.
proc repair_hold_by_delay_cells {tag tiers slack_max} {
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins {}
    # The pins are kept as objects: their names hold brackets, which
    # get_pins would read as patterns.
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max] {
      lappend pins [get_property $path endpoint]
    }
    set index 0
    foreach pin $pins {
      set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
      if {$setup eq ""} continue
      set room [get_property $setup slack]
      set cell ""
      foreach {least candidate} $tiers {
        if {$room >= $least} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} continue
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name hold_delay_${tag}_${pass}_$index -net_name hold_delay_net_${tag}_${pass}_$index
      incr index
    }
    puts "hold delay cells, pass $pass: $index of [llength $pins] misses"
    incr total $index
    if {!$index} break
  }
  return $total
}

# Load pins whose transition on the current parasitics is over a share of
# their limit (the SDC's 1.0 ns, or a memory input's 0.6 ns), as a dict of
# net name to {driver master {load pins}}.
proc slow_loads {share} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver [list [$inst getName] [[$inst getMaster] getName]]
        continue
      }
      if {![$iterm isInputSignal]} continue
      set limit [expr {[[$inst getMaster] isBlock] ? 0.6 : 1.0}]
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew] && $slew > $share * $limit} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] && $driver ne ""} {
      dict set found [$net getName] [list {*}$driver $loads]
    }
  }
  return $found
}

# repair_design judges a net that it changed on the placement estimate, and
# some nets came back over the limit after each route (one o21ai_1 net at
# 1.02 to 1.19 ns in three rounds). A net that was slow on the extraction and
# that the repair left with the same driver gets a buffer halfway between its
# driver and its slow loads.
proc buffer_slow_nets {slow tag} {
  set block [ord::get_db_block]
  set index 0
  dict for {name entry} $slow {
    lassign $entry driver master loads
    set net [$block findNet $name]
    set inst [$block findInst $driver]
    if {$net eq "NULL" || $inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    set pins {}
    set x 0
    set y 0
    foreach iterm $loads {
      if {[$iterm getNet] ne $net} {
        set pins {}
        break
      }
      set box [$iterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $pins]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 4 + $x / [llength $pins] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 4 + $y / [llength $pins] / 2}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_buffer_${tag}_$index -net_name slew_net_${tag}_$index
    incr index
  }
  puts "slow nets buffered: $index of [dict size $slow]"
}
