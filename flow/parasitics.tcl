# Routed timing uses the extraction that sign-off makes: the platform's
# extraction rules with the cut resistances that sign-off's layout rules give,
# and the capacitances scaled by 1.12 at the slow corner and by 0.88 at the
# fast one (sign-off's SPEF files differ only in their C_UNIT). The first
# routed run extracted without the cut resistances and the scaling, and left
# transition and hold misses that sign-off found.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scales {slow 1.12 fast 0.88}

proc read_extracted_parasitics {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  foreach {corner scale} $::capacitance_scales {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -m 1 -x "\\*C_UNIT $scale PF" $scaled}]} {
      error "no C_UNIT of 1 PF to scale in $spef"
    }
    read_spef -corner $corner $scaled
  }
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
