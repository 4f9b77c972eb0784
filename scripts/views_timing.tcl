source scripts/sta_setup.tcl

set corner $::env(CORNER)
set views [dict get $corners $corner]
quiet_step "cell Liberty" "read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib"
foreach memory $memories {
  quiet_step "$memory Liberty" "read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $views memories].lib"
}
quiet_step "database $::env(VIEW_DB)" "read_db $::env(VIEW_DB)"

# The kit's extraction rules hold one process corner, so the three SPEF
# views differ only in name. Nothing is written to the database after the
# extraction, which drops the router's patches.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
quiet_step "extraction" "extract_parasitics -ext_model_file $rules"
quiet_step "SPEF" "write_spef $::env(VIEW_SPEF)"

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are timed from the functional constraints without it.
set source [open $::env(FUNC_SDC)]
set constraints {}
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    if {[string index $line end] eq "\\"} {
      error "a set_driving_cell that continues on the next line is not read"
    }
    incr dropped
    continue
  }
  lappend constraints $line
}
close $source
set sdc $::env(VIEW_SDC)
set channel [open $sdc w]
puts $channel [join $constraints "\n"]
close $channel

set ::clock_tree_built 1
quiet_step "constraints $sdc" "read_sdc $sdc"
quiet_step "parasitics $::env(VIEW_SPEF)" "read_spef $::env(VIEW_SPEF)"
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEW_LIBERTY)
puts "views at $corner: $::env(VIEW_SPEF) and $::env(VIEW_LIBERTY), without $dropped set_driving_cell"
