name,figure,value
krabi_rlic,bench_lane_slot_cycles,16449
krabi_rlic,cell_area_um2,995632
krabi_rlic,core_area_um2,9.93894e+06
krabi_rlic,die_area_um2,1.01154e+07
krabi_rlic,excepted_endpoints,3920
krabi_rlic,exceptions,14
krabi_rlic,hold_slack_ns,0.001383
krabi_rlic,max_delays_ns,51.764
krabi_rlic,period_ns,11.764
krabi_rlic,power_mw,39.8051
krabi_rlic,setup_slack_ns,0.084538
krabi_rlic,synth_cells,102502
krabi_rlic,timed_endpoints,30439
krabi_rlic,wire_length_um,4.88519e+06
krabi_rlic_eco,bench_lane_slot_cycles,16449
krabi_rlic_eco,cell_area_um2,997778
krabi_rlic_eco,core_area_um2,9.93894e+06
krabi_rlic_eco,die_area_um2,1.01154e+07
krabi_rlic_eco,excepted_endpoints,3928
krabi_rlic_eco,exceptions,14
krabi_rlic_eco,hold_slack_ns,0.006034
krabi_rlic_eco,max_delays_ns,51.764
krabi_rlic_eco,period_ns,11.764
krabi_rlic_eco,power_mw,39.815
krabi_rlic_eco,setup_slack_ns,0.063099
krabi_rlic_eco,synth_cells,102502
krabi_rlic_eco,timed_endpoints,30443
krabi_rlic_eco,wire_length_um,4.87955e+06
