# usage: tclsh scripts/pins.tcl flow/settings.tcl [more settings] > flow/wdu_pins.tcl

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

# spine order, west to east
set north_pins [concat \
  quad_valid quad_ready [bus quad_header 96] [bus quad_bary 512] \
  fb_valid [bus fb_occupancy 16] [bus fb_divergence 16] \
  desc_valid desc_ready [bus desc_data 96] \
  lane_valid lane_ready [bus lane_header 96] [bus lane_data 512] lane_last lane_half]

# north to south
set west_pins [concat \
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

# north edge
set west_end [expr {$core_margin + $north_pin_inset}]
set east_end [expr {$core_margin + $core_width - $north_pin_inset}]
set step [expr {($east_end - $west_end) / [llength $north_pins]}]
set last_x [expr {$west_end - 1}]
set index 0
foreach name $north_pins {
  set layer [lindex $north_pin_layers [expr {$index % 2}]]
  lassign [track $layer x] offset pitch
  set half_width [expr {[dict get $pin_widths $layer] / 2}]
  set wanted [expr {max($west_end + ($index + 0.5) * $step, $last_x + $north_pin_gap)}]
  set k [expr {int(ceil(($wanted - $offset) / $pitch - 1e-9))}]
  while {[under_strap $layer [expr {$offset + $k * $pitch}] $half_width]} {
    incr k
  }
  set x [expr {$offset + $k * $pitch}]
  if {$x + $half_width > $core_margin + $core_width} {
    error "north pins run past the east end at $name"
  }
  emit $name $layer $x [expr {$die_height - $pin_length / 2}] [expr {2 * $half_width}] $pin_length
  set last_x $x
  incr index
}

# west edge, northern share of the core height
set north_end [expr {$core_margin + $core_height}]
set south_limit [expr {$north_end - $west_pin_share * $core_height}]
set last_y [expr {$north_end + 1}]
set index 0
foreach name $west_pins {
  set layer [lindex $west_pin_layers [expr {$index % 2}]]
  lassign [track $layer y] offset pitch
  set half_width [expr {[dict get $pin_widths $layer] / 2}]
  set wanted [expr {min($north_end - ($index + 1) * $west_pin_pitch, $last_y - $west_pin_gap)}]
  set k [expr {int(floor(($wanted - $offset) / $pitch + 1e-9))}]
  while {[under_strap $layer [expr {$offset + $k * $pitch}] $half_width]} {
    incr k -1
  }
  set y [expr {$offset + $k * $pitch}]
  if {$y - $half_width < $south_limit} {
    error "west pins run below the northern share at $name"
  }
  emit $name $layer [expr {$pin_length / 2}] $y $pin_length [expr {2 * $half_width}]
  set last_y $y
  incr index
}
