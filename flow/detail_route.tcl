source flow/setup.tcl
read_checkpoint $::env(BUILD_DIR)/5_3_grt.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

detailed_route -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/reports/5_4_route_drc.rpt -verbose 1

write_db $::env(BUILD_DIR)/5_4_route.odb
