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
