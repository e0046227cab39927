source flow/common.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# revision B keeps the west pins of revision A, whose height sets their band
set west_height [expr {[info exists ::env(WEST_HEIGHT)] ? $::env(WEST_HEIGHT) : [ord::dbu_to_microns [$die dy]]}]
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 49}]
# the 1 GHz grade takes revision B's outline as it stands, so only its upper bound applies
set utilization_ceiling_only [expr {[info exists ::env(UTILIZATION_CEILING_ONLY)] && $::env(UTILIZATION_CEILING_ONLY)}]
set chain_table [expr {[info exists ::env(CHAIN_TABLE)] ? $::env(CHAIN_TABLE) : "$::env(BUILD)/scan_chains.tsv"}]

set failures 0
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr ::failures
  } else {
    puts "PASS $name: $result"
  }
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# utilization
# Cells, taps and macros fill the target share of the core once the design is
# routed, within rounding, and revision B's strip is sized from that figure.
# Repair and the clock tree still add cells to a placed design, so it is held
# to the upper bound only.
check utilization {
  set used 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set box [$inst getBBox]
      set used [expr {$used + double([$box dx]) * [$box dy]}]
    }
  }
  set figure [expr {100 * $used / (double([$core dx]) * [$core dy])}]
  set routed [$block designIsRouted 0]
  set high [expr {$utilization_target + 0.5}]
  set bounded [expr {$routed && !$utilization_ceiling_only}]
  set low [expr {$bounded ? $utilization_target - 0.5 : 0}]
  if {$figure > $high || $figure < $low} {
    error [format "%.2f%% of the core, outside %.1f%% to %.1f%%" $figure $low $high]
  }
  if {$bounded} {
    set floor_note [format ", at least %.1f%%" $low]
  } elseif {$routed} {
    set floor_note " (outline fixed, no lower bound)"
  } else {
    set floor_note " (placed, no lower bound before routing)"
  }
  format "%.2f%% of the core, at most %.1f%%%s" $figure $high $floor_note
}

# macro keep-outs
# Rows are cut around each macro by the halo, which keeps legalized cells out.
check keep-outs {
  if {$macro_halo <= 0} {
    error "the flow sets no macro halo"
  }
  set halo [ord::microns_to_dbu $macro_halo]
  foreach macro [macros] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
        error "row [$row getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
  format "no row within %s um of the %d macros" $macro_halo [llength [macros]]
}

# pin sides and order
set north_order {
  quad_valid quad_ready quad_header quad_bary
  fb_valid fb_occupancy fb_divergence
  desc_valid desc_ready desc_data
  lane_valid lane_ready lane_header lane_data lane_last lane_half
}
check pins {
  set bits {}
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      error "$name has no placed pin"
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } else {
      error "$name is on no edge of the die"
    }
    dict lappend sides $side $name
    regexp {^[^\[]+} $name base
    dict set bits $name [list $base [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach side {south east} {
    if {[dict exists $sides $side]} {
      error "the $side edge holds [llength [dict get $sides $side]] pins, such as [lindex [dict get $sides $side] 0]"
    }
  }

  # north: interfaces in spine order, each bus least significant bit first
  set expected {}
  foreach base $north_order {
    set width 0
    dict for {name entry} $bits {
      if {[lindex $entry 0] eq $base} {
        incr width
      }
    }
    if {$width == 0} {
      error "no port $base"
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected [expr {$width == 1 && [dict exists $bits $base] ? $base : "$base\[$bit\]"}]
    }
  }
  set north [dict get $sides north]
  if {[lsort $north] ne [lsort $expected]} {
    error "the north edge holds [llength $north] pins, the interfaces [llength $expected]"
  }
  set previous ""
  foreach name $expected {
    set x [lindex [dict get $bits $name] 1]
    if {$previous ne "" && $x <= [lindex [dict get $bits $previous] 1]} {
      error "$name lies west of $previous"
    }
    set previous $name
  }

  # west: the rest, in the northern 40% of the revision A height
  set west [dict get $sides west]
  set floor [expr {[$die yMax] - [ord::microns_to_dbu [expr {0.4 * $west_height}]]}]
  foreach name $west {
    if {[lindex [dict get $bits $name] 2] < $floor} {
      error "$name lies below the northern 40% of the west edge"
    }
  }
  format "%d north pins in spine order, %d west pins above %s um, none south or east" [llength $north] [llength $west] [microns $floor]
}

# macro orientation and pairs
# West to east the pairs hold slices 0 to 4, bank 0 mirrored on the west. The
# row stands on the south core edge, or less than an M4 pitch above it where
# the edge lies between tracks, with every macro pin on a track.
check macros {
  check_macros
  lassign [lsearch -index 0 -inline $tracks M4] layer x_offset x_pitch y_offset y_pitch
  set track_pitch [ord::microns_to_dbu $y_pitch]
  set lifts {}
  set placed {}
  foreach macro [macros] {
    if {![regexp {g_bank\\?\[(\d)\\?\].*g_slice\\?\[(\d)\\?\]} [$macro getName] match bank slice]} {
      error "cannot tell bank and slice of [$macro getName]"
    }
    lappend placed [list [[$macro getBBox] xMin] $macro $bank $slice]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x macro bank slice
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY}} {
      error "[$macro getName] has orientation $orientation"
    }
    if {$slice != $index / 2 || $bank != $index % 2 || $orientation ne [expr {$bank == 0 ? "MY" : "R0"}]} {
      error "[$macro getName] ($orientation) stands at place $index of the row"
    }
    set lift [expr {[[$macro getBBox] yMin] - [$core yMin]}]
    if {$lift < 0 || $lift >= $track_pitch} {
      error "[$macro getName] stands [microns $lift] um above the south core edge, not on its first M4 track"
    }
    lappend lifts $lift
    incr index
  }
  if {[llength [lsort -unique $lifts]] != 1} {
    error "the macros stand at [llength [lsort -unique $lifts]] heights"
  }
  format "10 macros %s um above the south core edge with pins on M4 tracks, in 5 facing pairs, MY west and R0 east" [microns [lindex $lifts 0]]
}

# scan chains
proc chain_next {net} {
  set found {}
  set parity 0
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [string map {\\ {}} [$bterm getName]] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan inputs or ports follow net [$net getName]"
  }
  return [lindex $found 0]
}

proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {![regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A free spare flip-flop, whose scan input is still on its group's tie net,
# is on no chain, so the chains must hold every other one.
proc free_spare {inst} {
  set net [[$inst findITerm SI] getNet]
  expr {[string match spare_* [$inst getName]] && $net ne "NULL" && [string match spare_*_low [$net getName]]}
}

check chains {
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![free_spare $inst]} {
      incr flops
    }
  }
  set table [open $chain_table]
  gets $table
  set recorded {}
  while {[gets $table line] >= 0} {
    lassign [split $line \t] index clock length first last parity
    dict set recorded $index [list $clock $length $parity]
  }
  close $table

  set lengths {}
  set stitched 0
  for {set index 0} {$index < 16} {incr index} {
    set clock [expr {$index < 15 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set inversions 0
    set last ""
    while {1} {
      lassign [chain_next $net] kind target through
      incr inversions $through
      if {$kind eq "port"} {
        break
      }
      incr length
      if {$length > $flops} {
        error "chain $index does not reach a port"
      }
      if {[clock_port [[$target findITerm CLK] getNet]] ne $clock} {
        error "chain $index holds [$target getName], which is not clocked by $clock"
      }
      incr inversions
      set last $target
      set net [[$target findITerm QN] getNet]
    }
    if {$target ne "scan_out\[$index\]"} {
      error "chain $index ends at $target"
    }
    if {$length == 0 || $length > 1100} {
      error "chain $index holds $length flip-flops"
    }
    if {[string match *stage1_q* [$last getName]]} {
      error "chain $index ends on the first stage [$last getName]"
    }
    if {![dict exists $recorded $index] || [dict get $recorded $index] ne [list $clock $length [expr {$inversions % 2}]]} {
      error "chain $index ($clock, $length, parity [expr {$inversions % 2}]) differs from $chain_table"
    }
    lappend lengths $length
    incr stitched $length
  }
  if {$stitched != $flops} {
    error "the chains hold $stitched of $flops scan flip-flops other than free spares"
  }
  format "16 chains hold all %d scan flip-flops, %d to %d each, parities as recorded" $flops [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]
}

# routing layers
# Signal wires follow the layer limits stored in the database, which the
# router obeys, and sign-off checks the routed top layer.
check layers {
  set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  foreach {kind range} [list signal $signal_layers clock $clock_layers database $low-$high] {
    lassign [split $range -] bottom top
    if {[[$tech findLayer $bottom] getRoutingLevel] < 2 || [[$tech findLayer $top] getRoutingLevel] > 7} {
      error "$kind layers $range leave M2 to M7"
    }
  }
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend above "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
          lappend above "supply [$net getName]"
        }
      }
    }
  }
  if {[llength $above] > 0} {
    error "[llength $above] shapes above M7, such as [lindex $above 0]"
  }
  format "signals %s, clocks %s, database %s, nothing on M8 or M9" $signal_layers $clock_layers $low-$high
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
