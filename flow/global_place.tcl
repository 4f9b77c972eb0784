source flow/setup.tcl
read_checkpoint $::env(BUILD_DIR)/3_pdn.odb
read_flow_constraints

set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height 3.78
set steering {}

set slices [ring_port_slices]

# Each ring port slice is placed against its memory's pin face before global
# placement and held there while the rest is placed. Every capture register
# stands above the A_DOUT pin that it reads, alternately on the first and the
# second row, which leaves about a third of those rows free; the slice's other
# cells take the third row at the middle of the memory.
dict for {memory slice} $slices {
  set box [$memory getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] && [$row_box xMin] <= $left && [$row_box xMax] >= $right} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 2] {lindex $entry 1}]
  set captures {}
  set others {}
  foreach inst $slice {
    set data [$inst findITerm D]
    set pin ""
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      foreach iterm [[$data getNet] getITerms] {
        if {[$iterm getInst] eq $memory} {
          set pin $iterm
        }
      }
    }
    if {$pin ne ""} {
      lappend captures [list [[$pin getBBox] xCenter] $inst]
    } else {
      lappend others $inst
    }
  }
  set captures [lsort -integer -index 0 $captures]
  foreach level {0 1} {
    set row [lindex $rows $level]
    set origin [[$row getBBox] xMin]
    set cursor $left
    set placed {}
    set index 0
    foreach entry $captures {
      if {$index % 2 == $level} {
        lassign $entry target inst
        set width [[$inst getMaster] getWidth]
        set x [expr {$origin + round(($target - $width / 2 - $origin) / double($site)) * $site}]
        set x [expr {max($x, $cursor)}]
        set cursor [expr {$x + $width}]
        lappend placed [list $x $inst]
      }
      incr index
    }
    set limit $right
    foreach entry [lreverse $placed] {
      lassign $entry x inst
      set width [[$inst getMaster] getWidth]
      set x [expr {min($x, $origin + ($limit - $width - $origin) / $site * $site)}]
      set limit $x
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
    }
  }
  set row [lindex $rows 2]
  set origin [[$row getBBox] xMin]
  set cursor [expr {$origin + (($left + $right) / 2 - $origin) / $site * $site}]
  foreach inst $others {
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }

  # Above the slices, half of six rows stays free for the memory inputs'
  # tie cells and the hold buffers of later stages.
  set bottom [ord::dbu_to_microns [[[lindex $rows 2] getBBox] yMax]]
  lappend steering [create_blockage -region [list [ord::dbu_to_microns $left] $bottom \
    [ord::dbu_to_microns $right] [expr {$bottom + 6 * $row_height}]] -max_density 50]
}

# port buffers
buffer_ports

# The placer's timing-driven buffering stalls on the scan enable and reset
# nets (thousands of loads each), whose trees repair builds after placement.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1000} {
    $net setDoNotTouch 1
    lappend wide_nets $net
  }
}
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
foreach net $wide_nets {
  $net setDoNotTouch 0
}
global_connect

# The slices are released for legalization, and the steering blockages go.
dict for {memory slice} $slices {
  foreach inst $slice {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage $steering {
  odb::dbBlockage_destroy $blockage
}

write_db $::env(BUILD_DIR)/4_gpl.odb
