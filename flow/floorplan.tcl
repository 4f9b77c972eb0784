source flow/setup.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(TOP)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_flow_constraints

# The mapper buffers for its own load model. Resizing and repair after
# placement buffer again where wires need it.
remove_buffers

# IHP: the scan flops go in before the power grid, since scan_replace
# crashes once the grid is built.
scan_replace

# The scan enable reaches every scan flop from the start, so that shift paths
# are timed and repaired with the function. Until the chains are stitched,
# each scan flop's scan data input holds its own output.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL"} continue
  $enable connect $scan_enable
  $data connect [[$inst findITerm Q] getNet]
}

set ring_master [[ord::get_db] findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist]
set store_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set rings {}
set stores {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $ring_master} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend rings [list $index $inst]
  } elseif {[$inst getMaster] eq $store_master} {
    lappend stores $inst
  }
}
set rings [lmap entry [lsort -integer -index 0 $rings] {lindex $entry 1}]
if {[llength $rings] != 8 || [llength $stores] != 2} {
  error "expected 8 ring and 2 store memories, found [llength $rings] and [llength $stores]"
}

# outline
set site 0.48
set row 3.78
set ring_width [ord::dbu_to_microns [$ring_master getWidth]]
set ring_height [ord::dbu_to_microns [$ring_master getHeight]]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
set ring_pitch [expr {ceil(($ring_width + 20.0) / $site) * $site}]
set centre_pitch [expr {ceil(($ring_width + 60.0) / $site) * $site}]
set row_width [expr {6 * $ring_pitch + $centre_pitch + $ring_width}]
set row_end 2.0
set core_width [expr {ceil(($row_width + 2 * $row_end) / $site) * $site}]

# The core height is the outline fixed at RTL freeze, 407 rows (plan,
# Floorplan), which the die area limit holds. The report gives the starting
# utilization (cells and macros over the core), counting the cells as
# synthesized with scan and an allowance of a fifth for the clock tree, repair
# and hold buffers to come.
set core_height [expr {407 * $row}]
set growth 1.2
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set macro_area [expr {8 * $ring_width * $ring_height + 2 * $store_width * $store_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%% with the allowance" $cell_area \
  $macro_area $core_width $core_height [expr {100.0 * ($macro_area + $growth * $cell_area) / $core_width / $core_height}]]

# die and core
set margin_x [expr {20 * $site}]
set margin_y [expr {3 * $row}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# The ring memories form one row on the south edge, mirrored so that their pins
# face north into the logic band. Ring 3 and ring 4 leave the centre channel.
set ring_x [expr {$core_x0 + floor(($core_width - $row_width) / 2 / $site) * $site}]
foreach inst $rings index {0 1 2 3 4 5 6 7} {
  place_macro -macro_name [$inst getName] -location [list $ring_x $core_y0] -orientation MX
  set ring_x [expr {$ring_x + ($index == 3 ? $centre_pitch : $ring_pitch)}]
}

# The context and symbol memories stand at the north-west corner, unflipped,
# with their pins facing south.
set stores [lsort -command {apply {{a b} {
  expr {[string match *context* [$b getName]] - [string match *context* [$a getName]]}
}}} $stores]
set store_x $core_x0
set store_y [expr {$core_y1 - $store_height}]
foreach inst $stores {
  place_macro -macro_name [$inst getName] -location [list $store_x $store_y] -orientation R0
  set store_x [expr {$store_x + $ring_pitch}]
}

# The channels between the ring memories, the centre channel and the row's
# ends carry only routing: a side halo wider than half the centre channel
# removes their rows, which keeps standard cells out. Rows also stay one row
# clear of each pin face.
cut_rows -halo_width_x 30.5 -halo_width_y $row

# pins from the written pin order
set centre_channel [list [ord::dbu_to_microns [[[lindex $rings 3] getBBox] xMax]] \
  [ord::dbu_to_microns [[[lindex $rings 4] getBBox] xMin]]]
set die [$block getDieArea]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set pin_order [open flow/pin_order.cfg]
while {[gets $pin_order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set pins {}
  foreach name [lrange $line 4 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  lassign $line edge layer from to
  if {$from eq "channel"} {
    lassign $centre_channel from to
    set from [expr {$from + 5.0}]
    set to [expr {$to - 5.0}]
  }
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    if {[get_ports -quiet $pin] eq ""} {
      error "pin order names $pin, which the design does not have"
    }
    switch $edge {
      west {
        set location [list 0.6 [expr {round($position / 0.42) * 0.42}]]
        set size {1.2 0.2}
      }
      north {
        set location [list [expr {round($position / 0.48) * 0.48}] [expr {$die_y1 - 0.6}]]
        set size {0.2 1.2}
      }
      south {
        set location [list [expr {round($position / 0.48) * 0.48}] 0.6]
        set size {0.2 1.2}
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}
close $pin_order
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place in the pin order"
  }
}

write_db $::env(BUILD_DIR)/2_floorplan.odb
