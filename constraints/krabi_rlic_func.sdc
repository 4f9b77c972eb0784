source /opt/signoff/sdc.tcl

set core_period 11.764
set fe_period 50.862

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode holds scan shift and the reset bypass off. The flow itself
# unsets this, so that shift paths are timed and repaired at the core period.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]

# command and status links
set link_inputs [get_ports {cmd_valid cmd_data[*] cmd_last sts_ready}]
set link_outputs [get_ports {cmd_ready sts_valid sts_data[*] sts_last}]
set_input_delay {*}$core_outside -max 6.4 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 6.4 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# symbol stream and demodulator read port
set north_inputs [get_ports {sym_valid sym_data[*] sym_last dm_req_valid dm_req_addr[*]}]
set north_outputs [get_ports {sym_ready dm_req_ready dm_rsp_valid dm_rsp_data[*]}]
set_input_delay {*}$core_outside -max 4.7 $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max 4.7 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# sample input
set sample_inputs [get_ports {fe_valid fe_data[*] fe_slot_start fe_subframe_start}]
set_input_delay {*}$fe_outside -max 20.0 $sample_inputs
set_input_delay {*}$fe_outside -min 0.0 $sample_inputs

# scan and test controls
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$fe_outside -max 10.0 [get_ports scan_fe_in]
set_input_delay {*}$fe_outside -min 0.0 [get_ports scan_fe_in]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$fe_outside -max 10.0 [get_ports scan_fe_out]
set_output_delay {*}$fe_outside -min 0.0 [get_ports scan_fe_out]

# The clocks are asynchronous. Their only crossings are the ingress FIFO (Gray
# pointers through two-flop synchronizers, and the words that they select) and
# the reset synchronizers. Each crossing is bounded to one core period, so that
# a Gray step reaches its synchronizer within one sample, and has no hold check.

# write pointer and FIFO words, bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fe] -to [get_clocks clk_core]
# read pointer, bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fe]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# The resets assert asynchronously and are released through their synchronizers
# (in test mode they bypass them and reach every register), so they are bounded
# to one core period and have no hold relation to either clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_fe_n}]
# asynchronous resets have no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]
