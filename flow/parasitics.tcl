# Routed timing uses the extraction that sign-off makes: the platform's
# extraction rules, the same for every corner, with the cut resistances that
# sign-off's layout rules give. The first routed run extracted without those
# cut resistances, and left hold and transition misses that sign-off found.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc read_extracted_parasitics {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# worst and total slack of each check at each corner
proc report_corner_slack {} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      puts [format "%s %s worst %.3f ns total %.3f ns" $corner $check \
        [expr {1e9 * [sta::worst_slack_scene $corner $delay]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $delay]}]]
    }
  }
}
