set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners {
  slow {cells slow_1p08V_125C memories slow_1p08V_125C}
  typ {cells typ_1p20V_25C memories typ_1p20V_25C}
  fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}

set report [open $::env(REPORT) w]

# A step that errs or warns fails the readback.
proc read_step {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  set problems [lsearch -all -inline -regexp [split $log "\n"] {Warning|Error}]
  if {$failed} {
    lappend problems $message
  }
  puts $::report "$what: [expr {[llength $problems] ? "FAIL" : "read"}]"
  foreach problem [lrange $problems 0 20] {
    puts $::report "  $problem"
  }
  if {[llength $problems]} {
    close $::report
    error "$what: [lindex $problems 0]"
  }
}

set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
set views [dict get $corners $corner]
puts $report "readback at $corner of $::env(NETLIST), $::env(SDC) and $::env(SPEF)"

# kit views of the corner
read_step "cell Liberty" "read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib"
foreach memory $memories {
  read_step "$memory Liberty" "read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $views memories].lib"
}

# The SDC sets its port delays from the registers' mean clock arrival, so the
# parasitics are read ahead of it, as sign-off reads them. Read the other way
# round, the reference register is chosen on unloaded wires, and the fast
# corner showed 42 ps less hold slack at the scan inputs.
read_step "netlist" "read_verilog $::env(NETLIST)"
read_step "link" "link_design $::env(TOP)"
read_step "parasitics" "read_spef $::env(SPEF)"
set clock_tree_built 1
read_step "constraints" "read_sdc $::env(SDC)"

# Every driver with a load must be annotated. The tree's dummy loads and the
# unread memory outputs drive nets without a load, which have no wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name in the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  set loads {}
  if {$net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts $report "drivers not or partly annotated: [llength $unannotated], and $unloaded without a load"
foreach pin [lrange $unannotated 0 20] {
  puts $report "  $pin"
}

# timing as the chip's flow will see it
sta::redirect_string_begin
report_checks -path_delay min_max -group_path_count 1 -format summary
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set summary [sta::redirect_string_end]
puts $report "\n$summary"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

set failures {}
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  lappend failures "no constrained path"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers not annotated by $::env(SPEF)"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "timing readback $corner [file tail $::env(SDC)]: $verdict"
close $report
if {[llength $failures]} {
  error "timing readback $corner: [join $failures {, }]"
}
