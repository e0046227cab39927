source flow/common.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]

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

set kind [setting FLOORPLAN_CASE_KIND]
if {$kind eq ""} {
  set kind bus
}
switch $kind {
  bus {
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
  }

  move {
    set key [setting FLOORPLAN_CASE_MACRO]
    if {![regexp {^\d+ \d+( \d+)?$} $key] || ![string is double -strict [setting FLOORPLAN_CASE_SHIFT]]} {
      error "set FLOORPLAN_CASE_MACRO to a bank, a slice and a half where there are halves, and FLOORPLAN_CASE_SHIFT to a distance east in um"
    }
    set shift [setting FLOORPLAN_CASE_SHIFT]
    set rise [setting FLOORPLAN_CASE_RISE]
    if {$rise eq ""} {
      set rise 0
    } elseif {![string is double -strict $rise]} {
      error "FLOORPLAN_CASE_RISE is a distance north in um"
    }
    set macro ""
    foreach inst [macros] {
      if {[macro_place_key $inst] eq $key} {
        set macro $inst
      }
    }
    if {$macro eq ""} {
      error "no macro of bank, slice and half $key"
    }
    set status [$macro getPlacementStatus]
    set was [ord::dbu_to_microns [[$macro getBBox] xMin]]
    $macro setPlacementStatus PLACED
    lassign [$macro getLocation] x y
    $macro setLocation [expr {$x + [ord::microns_to_dbu $shift]}] [expr {$y + [ord::microns_to_dbu $rise]}]
    $macro setPlacementStatus $status

    # Rows under the moved macro's halo are cut back to it, as the floorplan
    # cuts them around a macro, so that the keep-outs still hold.
    set halo [ord::microns_to_dbu $macro_halo]
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set cut 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {!([$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax])} {
        continue
      }
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set spacing [$row getSpacing]
      set count [$row getSiteCount]
      lassign [$row getOrigin] origin_x origin_y
      set west_sites [expr {($x0 - $origin_x) / $spacing}]
      set east_start [expr {($x1 - $origin_x + $spacing - 1) / $spacing}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
      }
      if {$east_start < $count} {
        odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $spacing}] $origin_y $orient \
          HORIZONTAL [expr {$count - $east_start}] $spacing
      }
      incr cut
    }
    puts "floorplan case: moved [$macro getName] [format %g $shift] um east and [format %g $rise] um north, from x = $was to [ord::dbu_to_microns [$box xMin]] um, and cut $cut rows around its halo"
  }

  layer {
    set name [setting FLOORPLAN_CASE_PIN]
    set layer [[ord::get_db_tech] findLayer [setting FLOORPLAN_CASE_LAYER]]
    if {$name eq "" || $layer eq "NULL"} {
      error "set FLOORPLAN_CASE_PIN to a pin and FLOORPLAN_CASE_LAYER to a layer"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no pin $name in $::env(LAYOUT)"
    }
    set old_shapes [shapes $bterm]
    move_pin $bterm [lmap shape $old_shapes { lreplace $shape 0 0 $layer }]
    set old_layers [lsort -unique [lmap shape $old_shapes { [lindex $shape 0] getName }]]
    puts "floorplan case: moved the pin of $name from [join $old_layers { and }] to [$layer getName] in its place"
  }

  default {
    error "FLOORPLAN_CASE_KIND is bus, move or layer, not $kind"
  }
}

write_db $::env(FLOORPLAN_CASE)
