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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts [format "%s %s worst %.3f ns total %.3f ns" $corner $check \
      [expr {1e9 * [sta::worst_slack_scene $corner $delay]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $delay]}]]
  }
}
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
