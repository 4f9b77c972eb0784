source flow/setup.tcl
read_checkpoint $::env(BUILD_DIR)/5_2_cts.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
set ::clock_tree_built 1
read_flow_constraints

# Metal2 and Metal3 carry the cells' pin access, so they keep most of their
# tracks free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -verbose

# Hold is repaired again on the routes' parasitics, and the moved cells are
# routed again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.04
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 100

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_antennas

estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts [format "%s %s worst %.3f ns total %.3f ns" $corner $check \
      [expr {1e9 * [sta::worst_slack_scene $corner $delay]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $delay]}]]
  }
}

write_db $::env(BUILD_DIR)/5_3_grt.odb
