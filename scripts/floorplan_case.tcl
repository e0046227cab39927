read_db $::env(LAYOUT)

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc bus_bits {name} {
  set bits {}
  for {set bit 0} {[set bterm [[ord::get_db_block] findBTerm "$name\[$bit\]"]] ne "NULL"} {incr bit} {
    lappend bits $bterm
  }
  if {[llength $bits] == 0} {
    error "no bus $name in $::env(LAYOUT)"
  }
  return $bits
}

proc shapes {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $found] == 0} {
    error "[$bterm getName] has no pin"
  }
  return $found
}

proc move_pin {bterm shapes} {
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus $status
}

set bus [setting FLOORPLAN_CASE_BUS]
set other [setting FLOORPLAN_CASE_OTHER]
if {$bus eq "" || $other eq "" || $bus eq $other} {
  error "set FLOORPLAN_CASE_BUS and FLOORPLAN_CASE_OTHER to two buses"
}

# Each bit of the bus takes the pin of the same bit of the other bus and
# gives it its own, as far as the narrower of the two reaches, so that the
# whole bus stands in the other's place.
set bus_pins [bus_bits $bus]
set other_pins [bus_bits $other]
set width [expr {min([llength $bus_pins], [llength $other_pins])}]
for {set bit 0} {$bit < $width} {incr bit} {
  set first [lindex $bus_pins $bit]
  set second [lindex $other_pins $bit]
  set first_shapes [shapes $first]
  move_pin $first [shapes $second]
  move_pin $second $first_shapes
}

puts "floorplan case: exchanged the pins of $bus\[0\] to $bus\[[expr {$width - 1}]\] with those of $other\[0\] to $other\[[expr {$width - 1}]\]"
write_db $::env(FLOORPLAN_CASE)
