# usage: tclsh scripts/pins_square.tcl flow/settings.tcl flow/settings_square.tcl > flow/wdu_square_pins.tcl

foreach settings $argv {
  source $settings
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# interfaces, handshake first, then each bus in the interface order
set interfaces [dict create \
  quad [concat quad_valid quad_ready [bus quad_header 96] [bus quad_bary 512]] \
  fb [concat fb_valid [bus fb_occupancy 16] [bus fb_divergence 16]] \
  desc [concat desc_valid desc_ready [bus desc_data 96]] \
  lane [concat lane_valid lane_ready [bus lane_header 96] [bus lane_data 512] lane_last lane_half]]

proc edge_pins {order} {
  set pins {}
  foreach interface $order {
    set pins [concat $pins [dict get $::interfaces $interface]]
  }
  return $pins
}

# west to east
set control_pins [concat \
  clk rst_n ring_clk ring_rst_n \
  ring_in_valid [bus ring_in 8] ring_out_valid [bus ring_out 8] \
  scan_en [bus scan_in 16] [bus scan_out 16]]

proc track {layer axis} {
  foreach row $::tracks {
    lassign $row name x_offset x_pitch y_offset y_pitch
    if {$name eq $layer} {
      return [expr {$axis eq "x" ? [list $x_offset $x_pitch] : [list $y_offset $y_pitch]}]
    }
  }
  error "no tracks for $layer"
}

# a pin in line with a strap of its own layer could not leave the edge straight
proc under_strap {layer position half_width} {
  set straps [dict create M5 $::m5_strap M6 $::m6_strap M7 $::m7_strap]
  if {![dict exists $straps $layer]} {
    return 0
  }
  set strap [dict get $straps $layer]
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  set first [expr {$::core_margin + [dict get $strap offset] - $width / 2}]
  set clearance [expr {$::pin_strap_clearance + $half_width}]
  foreach start [list $first [expr {$first + $width + [dict get $strap spacing]}]] {
    set phase [expr {fmod($position - $start + $clearance, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase < $width + 2 * $clearance} {
      return 1
    }
  }
  return 0
}

proc emit {name layer x y width height} {
  puts [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    $name $layer $x $y $width $height]
}

# A side edge is read from north to south. Its pins are spread evenly over
# the core height less the inset, each on the first free track of its layer
# at or below its share, and at least the gap below the pin before it.
proc side_edge {pins x} {
  set north_end [expr {$::core_margin + $::core_height - $::side_pin_inset}]
  set south_end [expr {$::core_margin + $::side_pin_inset}]
  set step [expr {($north_end - $south_end) / [llength $pins]}]
  set last_y [expr {$north_end + 1}]
  set index 0
  foreach name $pins {
    set layer [lindex $::side_pin_layers [expr {$index % 2}]]
    lassign [track $layer y] offset pitch
    set half_width [expr {[dict get $::pin_widths $layer] / 2}]
    set wanted [expr {min($north_end - ($index + 0.5) * $step, $last_y - $::side_pin_gap)}]
    set k [expr {int(floor(($wanted - $offset) / $pitch + 1e-9))}]
    while {[under_strap $layer [expr {$offset + $k * $pitch}] $half_width]} {
      incr k -1
    }
    set y [expr {$offset + $k * $pitch}]
    if {$y - $half_width < $::core_margin} {
      error "side pins run past the south end at $name"
    }
    emit $name $layer $x $y $::pin_length [expr {2 * $half_width}]
    set last_y $y
    incr index
  }
}

side_edge [edge_pins $west_pins_order] [expr {$pin_length / 2}]
side_edge [edge_pins $east_pins_order] [expr {$die_width - $pin_length / 2}]

# north edge, centred on the core
set span [expr {([llength $control_pins] - 1) * $control_pin_pitch}]
set west_end [expr {$core_margin + ($core_width - $span) / 2}]
set last_x [expr {$west_end - 1}]
set index 0
foreach name $control_pins {
  set layer [lindex $control_pin_layers [expr {$index % 2}]]
  lassign [track $layer x] offset pitch
  set half_width [expr {[dict get $pin_widths $layer] / 2}]
  set wanted [expr {max($west_end + $index * $control_pin_pitch, $last_x + $north_pin_gap)}]
  set k [expr {int(ceil(($wanted - $offset) / $pitch - 1e-9))}]
  while {[under_strap $layer [expr {$offset + $k * $pitch}] $half_width]} {
    incr k
  }
  set x [expr {$offset + $k * $pitch}]
  emit $name $layer $x [expr {$die_height - $pin_length / 2}] [expr {2 * $half_width}] $pin_length
  set last_x $x
  incr index
}
