source flow/setup.tcl
read_checkpoint $::env(BUILD_DIR)/5_5_eco.odb

# IHP: plain fill cells only, since the decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas
report_design_area

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

# timing on the extracted layout
set ::clock_tree_built 1
read_flow_constraints
source flow/parasitics.tcl
file mkdir $::env(BUILD_DIR)/parasitics
read_extracted_parasitics $::env(BUILD_DIR)/parasitics/6_final.spef
report_corner_slack
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
