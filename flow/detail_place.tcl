source flow/setup.tcl
read_checkpoint $::env(BUILD_DIR)/4_gpl.odb
read_flow_constraints
estimate_parasitics -placement

# Data nets are repaired toward the second stepping's 0.7 ns transition
# wherever a buffer or a size does it, so that its ECO has few nets left.
repair_design -slew_margin 30 -cap_margin 20
global_connect

detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/5_dpl.odb
