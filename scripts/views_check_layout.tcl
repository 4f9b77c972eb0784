source scripts/sta_setup.tcl

set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set report [open $::env(REPORT) w]
set failures {}

# The layout that the view was written from: a database, or a DEF with its
# die and pins for the self-test.
set reference $::env(REFERENCE)
if {![file exists $reference]} {
  error "reference $reference is missing"
}
if {[file extension $reference] eq ".odb"} {
  quiet_step "database $reference" "read_db $reference"
} else {
  quiet_step "technology LEF" "read_lef $tech_lef"
  quiet_step "DEF $reference" "read_def $reference"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set reference_units [$block getDbUnitsPerMicron]

# pins by name: direction, use and each shape as layer and box in um
proc shapes {boxes units {dx 0} {dy 0}} {
  set found {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend found [format "%s %.3f %.3f %.3f %.3f" [$layer getName] \
      [expr {double([$box xMin] - $dx) / $units}] [expr {double([$box yMin] - $dy) / $units}] \
      [expr {double([$box xMax] - $dx) / $units}] [expr {double([$box yMax] - $dy) / $units}]]
  }
  return [lsort -unique $found]
}

set expected {}
foreach term [$block getBTerms] {
  set boxes {}
  foreach pin [$term getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  dict set expected [$term getName] [list [$term getIoType] [$term getSigType] \
    [shapes $boxes $reference_units [$die xMin] [$die yMin]]]
}
set die_size [list [expr {double([$die dx]) / $reference_units}] [expr {double([$die dy]) / $reference_units}]]

# the view, read as the chip's flow reads it: the kit's technology LEF and
# then the block's, into a database of its own
set view_db [odb::dbDatabase_create]
quiet_step "technology LEF" "odb::read_lef $view_db $tech_lef"
quiet_step "view $::env(VIEW_LEF)" "odb::read_lef $view_db $::env(VIEW_LEF)"
set master [$view_db findMaster $::env(TOP)]
if {$master eq "NULL"} {
  error "$::env(VIEW_LEF) holds no macro $::env(TOP)"
}
set view_units [[$view_db getTech] getDbUnitsPerMicron]
set view_size [list [expr {double([$master getWidth]) / $view_units}] [expr {double([$master getHeight]) / $view_units}]]

puts $report "LEF readback of $::env(VIEW_LEF) against $reference"
puts $report [format "%-10s %12s %12s %6s" "" width height pins]
puts $report [format "%-10s %12.3f %12.3f %6d" layout {*}$die_size [dict size $expected]]
puts $report [format "%-10s %12.3f %12.3f %6d" view {*}$view_size [llength [$master getMTerms]]]
puts $report "class [$master getType], origin [$master getOrigin]"
if {[format "%.3f %.3f" {*}$view_size] ne [format "%.3f %.3f" {*}$die_size]} {
  lappend failures "macro size [join $view_size { x }] um is not the die's [join $die_size { x }] um"
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "macro class is [$master getType], not BLOCK"
}

# each pin against the layout's
set seen {}
foreach term [$master getMTerms] {
  set name [$term getName]
  dict set seen $name 1
  if {![dict exists $expected $name]} {
    lappend failures "pin $name is not a port of the layout"
    continue
  }
  set boxes {}
  foreach pin [$term getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  lassign [dict get $expected $name] direction use layout_shapes
  set view_shapes [shapes $boxes $view_units]
  if {[$term getIoType] ne $direction || [$term getSigType] ne $use} {
    lappend failures "pin $name is [$term getIoType] [$term getSigType] in the view, $direction $use in the layout"
  }
  if {$view_shapes ne $layout_shapes} {
    lappend failures "pin $name has [llength $view_shapes] shapes in the view, [llength $layout_shapes] in the layout,\
      first [lindex $view_shapes 0] against [lindex $layout_shapes 0]"
  }
}
dict for {name facts} $expected {
  if {![dict exists $seen $name]} {
    lappend failures "pin $name of the layout is missing from the view"
  }
}

# The pin order gives each group's edge, layer and span, with its pins from
# south to north on the west edge and from west to east on the others.
proc pin_centre {term layer_name} {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return {}
}

set pin_order [open $::env(PIN_ORDER)]
set ordered 0
while {[gets $pin_order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge layer from to
  set previous -1
  foreach name [lrange $line 4 end] {
    set bits $name
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set bits {}
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$bus\[$bit\]"
      }
    }
    foreach bit $bits {
      incr ordered
      set term [$master findMTerm $bit]
      if {$term eq "NULL"} {
        lappend failures "pin order names $bit, which the view does not have"
        continue
      }
      set centre [pin_centre $term $layer]
      if {![llength $centre]} {
        lappend failures "pin $bit has no shape on $layer"
        continue
      }
      lassign $centre x y x0 y0 x1 y1
      switch $edge {
        west {
          set position $y
          set on_edge [expr {$x0 == 0}]
        }
        north {
          set position $x
          set on_edge [expr {$y1 == [$master getHeight]}]
        }
        south {
          set position $x
          set on_edge [expr {$y0 == 0}]
        }
        default {
          error "pin order line '$line' names no edge"
        }
      }
      if {!$on_edge} {
        lappend failures "pin $bit is not on the $edge edge"
      }
      if {$position <= $previous} {
        lappend failures "pin $bit is out of order on the $edge edge"
      }
      set previous $position
      set microns [expr {$position / $view_units}]
      if {[string is double -strict $from] && ($microns < $from || $microns > $to)} {
        lappend failures "pin $bit at [format %.2f $microns] um lies outside $from to $to"
      }
    }
  }
}
close $pin_order
set signals 0
dict for {name facts} $expected {
  if {[lindex $facts 1] eq "SIGNAL"} {
    incr signals
  }
}
puts $report "pins in the pin order: $ordered of $signals signal ports"
if {$ordered != $signals} {
  lappend failures "the pin order places $ordered pins, and the layout has $signals signal ports"
}

# obstructions on every routing layer that the block uses
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict set obstructed [$layer getName] 1
  }
}
puts $report "obstructions on [join [dict keys $obstructed] {, }]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructed $layer]} {
    lappend failures "no obstruction on $layer"
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "LEF readback: $verdict"
close $report
if {[llength $failures]} {
  error "LEF readback: [llength $failures] failures, in $::env(REPORT)"
}
