set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners {
  slow {cells slow_1p08V_125C memories slow_1p08V_125C voltage 1.08 temperature 125}
  typ {cells typ_1p20V_25C memories typ_1p20V_25C voltage 1.2 temperature 25}
  fast {cells fast_1p32V_m40C memories fast_1p32V_m55C voltage 1.32 temperature -40}
}

set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
set views [dict get $corners $corner]
set view $::env(VIEW_LIBERTY)
if {![file exists $view]} {
  error "Liberty view $view is missing"
}
set report [open $::env(REPORT) w]
set failures {}

# ports of the netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $views memories].lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# the view as a cell of its own library
sta::redirect_string_begin
set failed [catch {read_liberty $view} message]
set log [sta::redirect_string_end]
set problems [lsearch -all -inline -regexp [split $log "\n"] {Warning|Error}]
if {$failed} {
  lappend problems $message
}
foreach problem $problems {
  lappend failures "reading $view: $problem"
}
set cells [get_lib_cells -quiet */$::env(TOP)]
if {[llength $cells] != 1} {
  lappend failures "$view holds [llength $cells] cells named $::env(TOP)"
  set cells {}
}

# operating point of the corner
set channel [open $view]
set text [read $channel]
close $channel
foreach {key expected} [list nom_voltage [dict get $views voltage] nom_temperature [dict get $views temperature]] {
  if {![regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    lappend failures "$view has no $key"
  } elseif {abs($value - $expected) > 1e-6} {
    lappend failures "$view has $key $value, not $expected for $corner"
  }
}

# supply pins of the layout's supply ports
set supplies {}
foreach {match name} [regexp -all -inline {pg_pin\("?(\w+)"?\)} $text] {
  lappend supplies $name
}
set supplies [lsort $supplies]
if {$supplies ne {VDD VSS}} {
  lappend failures "supply pins of the view are [list $supplies], not VDD and VSS"
}

# each bit of the cell against the netlist's port of that name
set pins {}
set clocks {}
foreach cell $cells {
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    set name [get_property $pin name]
    dict set pins $name [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      lappend clocks $name
    }
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend failures "port $name of the netlist is not a pin of the view"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend failures "pin $name is [dict get $pins $name] in the view and $direction in the netlist"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend failures "pin $name of the view is not a port of the netlist"
  }
}
if {[lsort $clocks] ne {clk_core clk_fe}} {
  lappend failures "clock pins of the view are [lsort $clocks], not clk_core and clk_fe"
}

puts $report "Liberty readback of $view at $corner against $::env(NETLIST)"
puts $report "netlist ports [dict size $ports], view pins [dict size $pins], clock pins [lsort $clocks], supply pins $supplies"
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "Liberty readback [file tail $view]: $verdict"
close $report
if {[llength $failures]} {
  error "Liberty readback: [llength $failures] failures, in $::env(REPORT)"
}
