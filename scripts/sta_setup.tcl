set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# cell and memory Liberty of each corner, and sign-off's name for it
set corners {
  slow {cells slow_1p08V_125C memories slow_1p08V_125C name slow_1p08V_125C}
  typ {cells typ_1p20V_25C memories typ_1p20V_25C name typ_1p20V_25C}
  fast {cells fast_1p32V_m40C memories fast_1p32V_m55C name fast_1p32V_m40C}
}

# Messages of a step that would make its figures wrong fail the session.
proc quiet_step {what command} {
  tee -quiet -variable log $command
  set problems [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|Warning|Error}]
  if {[llength $problems]} {
    error "$what: [join [lrange $problems 0 10] "\n"]"
  }
}

# One corner in a session of its own: Liberty, the design, its parasitics,
# then its constraints with the tree built. The constraints set the port
# delays from the register nearest the mean clock arrival, chosen when they
# are read (the sign-off command's SDC helper), so they are read on the
# loaded wires, as sign-off reads them. The design is a database, or a
# netlist for the self-tests. Parasitics are a SPEF path in which % stands for
# the corner's name, or "placement" for an estimate on a placed database.
# Returns what was read, for the report.
proc read_corner {corner design sdc parasitics} {
  global kit memories corners
  if {![dict exists $corners $corner]} {
    error "unknown corner $corner"
  }
  set views [dict get $corners $corner]
  quiet_step "cell Liberty" "read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib"
  foreach memory $memories {
    quiet_step "$memory Liberty" "read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $views memories].lib"
  }

  if {![file exists $design]} {
    error "design $design is missing"
  }
  if {[file extension $design] eq ".odb"} {
    quiet_step "database $design" "read_db $design"
  } else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach memory $memories {
      read_lef $kit/sg13g2_sram/lef/$memory.lef
    }
    quiet_step "netlist $design" "read_verilog $design"
    quiet_step "netlist $design" "link_design krabi_rlic"
  }

  if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    read_constraints $sdc
    return "estimated from placement, not extracted"
  }
  set parasitics [string map [list % [dict get $views name]] $parasitics]
  if {![file exists $parasitics]} {
    error "parasitics $parasitics are missing"
  }
  if {[file extension $design] eq ".odb" && [file mtime $parasitics] < [file mtime $design]} {
    error "parasitics $parasitics are older than $design"
  }

  # A SPEF whose hierarchy divider is not the network's is read with its own.
  set channel [open $parasitics]
  set divider /
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
  }
  close $channel
  sta::set_path_divider $divider
  quiet_step "parasitics $parasitics" "read_spef $parasitics"
  sta::set_path_divider /
  read_constraints $sdc
  return "read from $parasitics"
}

proc read_constraints {sdc} {
  set ::clock_tree_built 1
  quiet_step "constraints $sdc" "read_sdc $sdc"
}

# Every pin of a clock's tree, from its source port through buffers,
# inverters, clock gates and muxes to the clock pins that it ends on. Each
# entry is {pin kind}, where kind is tree, register, memory, or gate enable
# for a clock that reaches a clock gate as its enable.
proc clock_tree_pins {clock} {
  set pins {}
  set seen {}
  set front {}
  foreach source [get_property $clock sources] {
    lappend front $source
  }
  while {[llength $front]} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_load] || ![$pin is_leaf]} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set instance [$pin instance]
      set master [get_property $instance ref_name]
      if {[string match RM_* $master]} {
        lappend pins [list $pin memory]
      } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        lappend pins [list $pin register]
      } elseif {[regexp {^sg13g2_s?lgcp} $master] && [get_property $pin lib_pin_name] ne "CLK"} {
        lappend pins [list $pin "gate enable"]
      } else {
        lappend pins [list $pin tree]
        set outputs [$instance pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[sta::pin_direction $output] eq "output"} {
            lappend pins [list $output tree]
            lappend front $output
          }
        }
        $outputs finish
      }
    }
    $iterator finish
  }
  return $pins
}
