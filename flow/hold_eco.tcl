source flow/setup.tcl
read_checkpoint $::env(BUILD_DIR)/5_4_route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set ::clock_tree_built 1
read_flow_constraints

# Hold is repaired once more on the extracted routes, whose clock arrivals
# differ from the estimates that the tree and the earlier repairs saw. The
# design is then routed again from the start, which takes less time than
# restoring the old guides around the new cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
repair_timing -hold -hold_margin 0.05

# The repair leaves misses on the memories' data inputs, whose clock leads by
# less on the routes than the estimate showed, and on a few scan data pins.
# Each gets a delay cell of its own where setup has room for it.
set pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05] {
  lappend pins [get_full_name [get_property $path endpoint]]
}
set delayed {}
foreach pin $pins {
  set setup [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
  if {$setup ne "" && [get_property $setup slack] >= 2.0} {
    lappend delayed $pin
  }
}
set index 0
foreach pin $delayed {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -buffer_name hold_delay_$index -net_name hold_delay_net_$index
  incr index
}
puts "hold delay cells: $index of [llength $pins] misses"
detailed_placement
check_placement -verbose

# routing again
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_antennas
detailed_route -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/reports/5_5_eco_drc.rpt -verbose 1

write_db $::env(BUILD_DIR)/5_5_eco.odb
