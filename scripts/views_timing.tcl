source scripts/sta_setup.tcl

# write_timing_model counts the clock port's driving cell into every arc, so
# the model is timed from the mode's constraints without set_driving_cell.
set source [open $::env(SDC)]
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
if {!$dropped} {
  error "$::env(SDC) has no set_driving_cell to leave out"
}
set sdc $::env(VIEW_SDC)
set channel [open $sdc w]
puts $channel [join $constraints "\n"]
close $channel

# one corner in this session, on sign-off's extraction of the layout
set corner $::env(CORNER)
set parasitics [read_corner $corner $::env(VIEW_DB) $sdc $::env(PARASITICS)]

set liberty $::env(VIEW_LIBERTY)
write_timing_model -library_name $::env(TOP)_$::env(MODE)_[dict get $corners $corner name] -cell_name $::env(TOP) $liberty

# The model writes the supply ports as plain inputs. They become the
# library's supply pins, at the corner's voltage.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$liberty has no nom_voltage"
}
set supplies {}
foreach term [[ord::get_db_block] getBTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$term getName]
  set plain "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply "    pg_pin(\"$name\") {\n      pg_type : [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}];\n"
  append supply "      voltage_name : \"$name\";\n    }\n"
  if {[string first $plain $text] < 0} {
    error "$liberty has no plain pin $name to turn into a supply pin"
  }
  set text [string map [list $plain $supply] $text]
  lappend supplies "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
if {![llength $supplies]} {
  error "the database has no supply port"
}
set text [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1[join $supplies "\n"]\n"]
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "timing view of $::env(MODE) at $corner: $liberty, parasitics $parasitics, without $dropped set_driving_cell"
