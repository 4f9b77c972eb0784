source flow/setup.tcl
source flow/clocks.tcl
read_checkpoint $::env(BUILD_DIR)/5_dpl.odb
read_flow_constraints

set block [ord::get_db_block]
set chain_count 8
set column_width 30.0

proc location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $flops]] ne {clk_core clk_fe}} {
  error "scan flops on clocks [dict keys $flops], expected clk_core and clk_fe"
}

# A synchronizer's first stage must be followed in its chain by its own next
# stage, so that its output reaches no other register and never a chain's end.
# The stages are the flops of the synchronizer wrappers, in the order in which
# each one's D reads the other's Q.
set next_stage {}
set later_stages {}
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)u_\w*(_sync|reset_to_core)\.} [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  regexp {^(.*)\.[^.]*$} [$inst getName] -> prefix
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver findITerm SCD] ne "NULL" && [string first "$prefix." [$driver getName]] == 0} {
      dict set next_stage $driver $inst
      lappend later_stages $inst
    }
  }
}

# Each unit is a flop with the later stages that it leads, placed at the flop.
proc units_of {insts} {
  global next_stage later_stages
  set units {}
  foreach inst $insts {
    if {$inst in $later_stages} continue
    set unit [list $inst]
    while {[dict exists $next_stage [lindex $unit end]]} {
      lappend unit [dict get $next_stage [lindex $unit end]]
    }
    lappend units [list {*}[location $inst] $unit]
  }
  return $units
}

# A chain runs east through the lower half of its band and back west through
# the upper half, column by column, so that both of its ends lie near the
# scan ports on the west edge.
proc serpentine {units width direction} {
  set columns {}
  foreach unit $units {
    dict lappend columns [expr {int(floor([lindex $unit 0] / $width))}] $unit
  }
  set order [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  set result {}
  set upward 1
  foreach column $order {
    set sorted [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set upward [expr {!$upward}]
  }
  return $result
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# cut units sorted by y into pieces of nearly equal flop counts
proc split_units {units pieces} {
  set total [unit_count $units]
  set result {}
  set piece {}
  set count 0
  set index 1
  foreach unit $units {
    lappend piece $unit
    incr count [llength [lindex $unit 2]]
    if {$index < $pieces && $count >= round($total * $index / double($pieces))} {
      lappend result $piece
      set piece {}
      incr index
    }
  }
  lappend result $piece
  return $result
}

# With ports, each chain starts and ends on a flop next to them, since a
# scan output keeps its functional budget of a few hundred picoseconds.
proc chain_order {insts bands width {ports {}}} {
  set units [units_of $insts]
  set ends {}
  if {[llength $ports]} {
    lassign $ports port_x port_y
    set nearest [lsort -real -index 0 [lmap unit $units {
      list [expr {abs([lindex $unit 0] - $port_x) + abs([lindex $unit 1] - $port_y)}] $unit
    }]]
    set singles [lmap entry $nearest {
      expr {[llength [lindex $entry 1 2]] == 1 ? [lindex $entry 1] : [continue]}
    }]
    set ends [lrange $singles 0 [expr {2 * $bands - 1}]]
    set units [lmap unit $units {expr {$unit in $ends ? [continue] : $unit}}]
  }
  set chains {}
  set index 0
  foreach band [split_units [lsort -real -index 1 $units] $bands] {
    lassign [split_units $band 2] lower upper
    set tour [concat [serpentine $lower $width east] [serpentine $upper $width west]]
    if {[llength $ends]} {
      set tour [list [lindex $ends [expr {2 * $index}]] {*}$tour [lindex $ends [expr {2 * $index + 1}]]]
    }
    set order {}
    foreach unit $tour {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains $order
    incr index
  }
  return $chains
}

set ports_y {}
foreach name {scan_in scan_out} {
  for {set index 0} {$index < $chain_count} {incr index} {
    set box [[lindex [[$block findBTerm "$name\[$index\]"] getBPins] 0] getBBox]
    lappend ports_y [ord::dbu_to_microns [$box yMin]]
  }
}
set ports [list 0.0 [expr {([tcl::mathfunc::min {*}$ports_y] + [tcl::mathfunc::max {*}$ports_y]) / 2}]]

set chains {}
set index 0
foreach order [chain_order [dict get $flops clk_core] $chain_count $column_width $ports] {
  lappend chains [list "scan_in\[$index\]" "scan_out\[$index\]" clk_core $order]
  incr index
}
lappend chains [list scan_fe_in scan_fe_out clk_fe [lindex [chain_order [dict get $flops clk_fe] 1 $column_width] 0]]

# port buffers
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
proc port_buffer {name port input output} {
  global block buffer_master site
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $inst setLocation [expr {[$core xMin] + 10 * $site}] [$pin yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# stitch
foreach chain $chains {
  lassign $chain input output clock order
  set input_net [[$block findBTerm $input] getNet]
  set output_net [[$block findBTerm $output] getNet]
  foreach iterm [$output_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      error "$output is driven by [[$iterm getInst] getName], expected a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  regsub -all {\W} $input _ base
  set previous [odb::dbNet_create $block ${base}_buffered]
  port_buffer ${base}_buffer $input $input_net $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  regsub -all {\W} $output _ base
  # The last flop drives its functional loads and a buffer beside it, which
  # takes the long wire to the port: on the first routed layout, the wire's
  # load on the flop's own output cost scan_out[4] its budget in func.
  set last [lindex $order end]
  set tap [odb::dbInst_create $block $buffer_master ${base}_tap]
  set tap_net [odb::dbNet_create $block ${base}_tapped]
  [$tap findITerm A] connect $previous
  [$tap findITerm X] connect $tap_net
  $tap setLocation {*}[$last getLocation]
  $tap setPlacementStatus PLACED
  port_buffer ${base}_buffer $output $tap_net $output_net
  puts "$input -> $output on $clock: [llength $order] flops"
}

# description for the shift simulation
set channel [open $::env(BUILD_DIR)/5_1_scan_chains.json w]
puts $channel "\{\n  \"chains\": \["
set entries {}
foreach chain $chains {
  lassign $chain input output clock order
  set names [lmap inst $order {format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]]}]
  lappend entries [format "    \{\"scan_in\": \"%s\", \"scan_out\": \"%s\", \"clock\": \"%s\", \"length\": %d,\n     \"flops\": \[%s\]\}" \
    $input $output $clock [llength $order] [join $names ", "]]
}
puts $channel [join $entries ",\n"]
puts $channel "  \]\n\}"
close $channel

# The long scan wires get their buffers, and the new cells a place.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(BUILD_DIR)/5_1_scan.odb
