source flow/setup.tcl
read_checkpoint $::env(REPORT_DB)
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set summary {}

# One row of the summary: the worst path of a class at a corner, whose full
# report follows the table.
proc path_class {title corner delay args} {
  upvar summary summary
  set paths [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no path for '$title'"
  }
  set path [lindex $paths 0]
  lappend summary [list $title $corner $delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set channel [open $::env(TIMING_REPORT).paths a]
  puts $channel "\n$title, $corner corner, $delay"
  close $channel
  report_checks -scenes $corner -path_delay $delay -fields {slew cap fanout} -digits 3 {*}$args >> $::env(TIMING_REPORT).paths
}

file delete $report.paths
set rings [get_cells -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"]
set slices {}
foreach cell [all_registers -cells] {
  if {[string match *u_ring_port* [get_full_name $cell]]} {
    lappend slices $cell
  }
}

# memory read into the port slice, and the slice to its readers
foreach ring $rings {
  path_class "A_DOUT of [get_full_name $ring] to its port slice" slow max -from [get_pins -of_objects $ring -filter "name == A_CLK"] -to $slices
}
path_class "port slice register to a reader" slow max -from $slices

# grant and slot-hazard compare to each memory's enable
foreach ring $rings {
  path_class "request register to A_MEN of [get_full_name $ring]" slow max -to [get_pins -of_objects $ring -filter "name == A_MEN"]
}

# memory inputs, hold at both corners
set memory_inputs [get_pins -of_objects $rings -filter "direction == input && name =~ A_DIN*"]
path_class "A_DIN hold" slow min -to $memory_inputs
path_class "A_DIN hold" fast min -to $memory_inputs

# ports
path_class "command and status inputs" slow max -from [get_ports {cmd_valid cmd_data[*] cmd_last sts_ready}]
path_class "command and status outputs" slow max -to [get_ports {cmd_ready sts_valid sts_data[*] sts_last}]
path_class "symbol and demodulator inputs" slow max -from [get_ports {sym_valid sym_data[*] sym_last dm_req_valid dm_req_addr[*]}]
path_class "symbol and demodulator outputs" slow max -to [get_ports {sym_ready dm_req_ready dm_rsp_valid dm_rsp_data[*]}]
path_class "sample input" slow max -from [get_ports {fe_valid fe_data[*] fe_slot_start fe_subframe_start}]

# whole design
path_class "worst setup" slow max
path_class "worst hold" fast min

set channel [open $report w]
puts $channel [format "%-60s %-5s %-4s %8s  %s" class corner type slack "startpoint -> endpoint"]
foreach row $summary {
  lassign $row title corner delay slack from to
  puts $channel [format "%-60s %-5s %-4s %8.3f  %s -> %s" $title $corner $delay $slack $from $to]
}
puts $channel ""
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst [expr {1e9 * [sta::worst_slack_scene $corner $delay]}]
    set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $delay]}]
    puts $channel [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner $check $worst $total]
  }
}
close $channel
exec cat $report.paths >> $report
file delete $report.paths
