set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}

# a stage's database with the platform's wire parasitics and signal layers
proc read_checkpoint {path} {
  read_db $path
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# The flow times scan shift and the reset bypass together with the function,
# so it reads the functional constraints with the mode controls left free.
# These change only between modes, so their paths get the three core cycles
# that come nearest the shift period, in place of the bound on crossings.
proc read_flow_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_delay [expr {3 * [get_property [get_clocks clk_core] period]}] -from [get_ports {scan_en test_mode}]
}

# The ring port slices, each as {memory {instances}}. A slice is the hierarchy
# whose name holds u_ring_port, and its memory is the ring memory whose A_DOUT
# reaches most of its cells within two levels of logic.
proc ring_port_slices {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*u_ring_port[^.]*)\.} [$inst getName] -> prefix]} {
      dict lappend slices $prefix $inst
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set nets [list [$iterm getNet]]
      for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[regexp {^(.*u_ring_port[^.]*)\.} [[$load getInst] getName] -> prefix]} {
              dict incr votes $prefix
            }
            foreach output [[$load getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        set nets $next
      }
    }
    if {![dict size $votes]} {
      error "no ring port slice reads [$inst getName]"
    }
    set prefix [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found $inst [dict get $slices $prefix]
  }
  if {[dict size $found] != 8 || [dict size $slices] != 8} {
    error "expected 8 ring port slices against 8 ring memories, found [dict size $slices] and [dict size $found]"
  }
  return $found
}
