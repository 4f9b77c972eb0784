source flow/setup.tcl
read_checkpoint $::env(CHECK_DB)

set block [ord::get_db_block]
set failures {}

# A global placement is legalized in this session only, so that rows and rails
# are judged as detailed placement will meet them.
if {$::env(CHECK_LEGALIZE) ne ""} {
  detailed_placement
}
set report [open $::env(CHECK_REPORT) w]

# constraints that match nothing
tee -quiet -variable sdc_log "read_sdc $::env(CHECK_SDC)"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraint: $line"
  }
}

# An input without an input delay is allowed only where a set_max_delay starts
# at it (the asynchronous resets). Every endpoint must be constrained.
set written [file join [file dirname $::env(CHECK_REPORT)] [file rootname [file tail $::env(CHECK_REPORT)]].sdc]
write_sdc -no_timestamp $written
set channel [open $written]
regsub -all {\\\n\s*} [read $channel] " " text
close $channel
set bounded {}
foreach line [split $text "\n"] {
  if {[regexp {^set_max_delay.*-from (.*?)(-to |$)} $line -> from]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
      lappend bounded $port
    }
  }
}
tee -quiet -variable setup_log "check_setup -verbose"
set sections {}
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    dict set sections $section {}
  } elseif {[string trim $line] ne "" && $section ne ""} {
    dict lappend sections $section [string trim $line]
  }
}
# An endpoint whose every startpoint is such an input, as the core reset's
# synchronizer, is bounded by that set_max_delay.
proc bounded_only {name bounded} {
  set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![$start is_top_level_port] || [get_full_name $start] ni $bounded} {
      return 0
    }
  }
  return 1
}
dict for {section names} $sections {
  if {[string match "*missing set_input_delay*" $section]} {
    set names [lmap name $names {expr {$name in $bounded ? [continue] : $name}}]
    if {![llength $names]} continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    set names [lmap name $names {expr {[bounded_only $name $bounded] ? [continue] : $name}}]
    if {![llength $names]} continue
  }
  lappend failures "check_setup: $section [lrange $names 0 20]"
}
puts $report "inputs bounded by set_max_delay: $bounded"

# macros: inside the core, on the manufacturing grid, placed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
  puts $report "macro $name [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
tee -quiet -variable placement_log "catch {check_placement -verbose}"
foreach line [split $placement_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "placement: $line"
  }
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

puts $report "[llength $failures] failures"
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  foreach failure [lrange $failures 0 40] {
    puts $failure
  }
  error "[llength $failures] checks failed on $::env(CHECK_DB) with $::env(CHECK_SDC)"
}
