source flow/common.tcl

# floorplan rules, one a layout
# An edge lists its interfaces in order along it, each bus least significant
# bit first, or takes the rest of the pins in any order. A macro row stands
# on a core edge and lists its places in order along it, each a bank, a
# slice and an orientation. Aligned rows have their places in columns. A gap
# lies between two places of every row, or between a place and the core edge
# where the rows start or end (edge). It must be wide enough for the flow's
# narrowest row beside the macro halos, two halos in a channel between two
# macros and one in a band at a core edge.
set rules {
  revision_a {
    empty {south east}
    edges {
      north {
        direction west_to_east
        order spine
        ports {
          quad_valid quad_ready quad_header quad_bary
          fb_valid fb_occupancy fb_divergence
          desc_valid desc_ready desc_data
          lane_valid lane_ready lane_header lane_data lane_last lane_half
        }
      }
      west {
        ports rest
        north_share 0.4
      }
    }
    macros {
      summary "in 5 facing pairs, MY west and R0 east"
      rows {
        {
          edge south
          direction west_to_east
          places {{0 0 MY} {1 0 R0} {0 1 MY} {1 1 R0} {0 2 MY} {1 2 R0} {0 3 MY} {1 3 R0} {0 4 MY} {1 4 R0}}
        }
      }
    }
  }
  rf64 {
    empty {south east}
    edges {
      north {
        direction west_to_east
        order spine
        layers {M5 M7}
        ports {
          quad_valid quad_ready quad_header quad_bary
          fb_valid fb_occupancy fb_divergence
          desc_valid desc_ready desc_data
          lane_valid lane_ready lane_header lane_data lane_last lane_half
        }
      }
      west {
        ports rest
        north_share 0.4
      }
    }
    macros {
      summary "in 5 facing pairs of columns, MY west and R0 east, lower halves on the south edge"
      aligned 1
      gaps {{0 1} {2 3} {4 5} {6 7} {8 9}}
      rows {
        {
          edge south
          direction west_to_east
          places {
            {0 0 0 MY} {1 0 0 R0} {0 1 0 MY} {1 1 0 R0} {0 2 0 MY}
            {1 2 0 R0} {0 3 0 MY} {1 3 0 R0} {0 4 0 MY} {1 4 0 R0}
          }
        }
        {
          edge south
          direction west_to_east
          stack {0 28.08}
          places {
            {0 0 1 MY} {1 0 1 R0} {0 1 1 MY} {1 1 1 R0} {0 2 1 MY}
            {1 2 1 R0} {0 3 1 MY} {1 3 1 R0} {0 4 1 MY} {1 4 1 R0}
          }
        }
      }
    }
  }
  square {
    die_side 128
    empty south
    edges {
      west {
        direction north_to_south
        order intake
        layers {M4 M6}
        ports {quad_valid quad_ready quad_header quad_bary}
      }
      east {
        direction north_to_south
        order output
        layers {M4 M6}
        ports {
          fb_valid fb_occupancy fb_divergence
          desc_valid desc_ready desc_data
          lane_valid lane_ready lane_header lane_data lane_last lane_half
        }
      }
      north {
        direction west_to_east
        order "clock and test"
        layers {M5 M7}
        ports {
          clk rst_n ring_clk ring_rst_n
          ring_in_valid ring_in ring_out_valid ring_out
          scan_en scan_in scan_out
        }
      }
    }
    macros {
      summary "two facing pairs of a slice and one bank of slice 2 facing east in each row"
      aligned 1
      gaps {{edge 0} {0 1} {2 3} {4 edge}}
      rows {
        {
          edge north
          direction west_to_east
          places {{0 0 MY} {1 0 R0} {0 1 MY} {1 1 R0} {0 2 MY}}
        }
        {
          edge south
          direction west_to_east
          places {{0 3 MY} {1 3 R0} {0 4 MY} {1 4 R0} {1 2 MY}}
        }
      }
    }
  }
}
set rule_name [expr {[info exists ::env(FLOORPLAN_RULE)] ? $::env(FLOORPLAN_RULE) : "revision_a"}]
if {![dict exists $rules $rule_name]} {
  error "no floorplan rule $rule_name, only [join [dict keys $rules] {, }]"
}
set rule [dict get $rules $rule_name]
puts "floorplan rule: $rule_name"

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

# die sides
if {[dict exists $rule die_side]} {
  check die {
    set limit [dict get $rule die_side]
    set faults {}
    foreach {extent size} [list wide [$die dx] high [$die dy]] {
      if {$size > [ord::microns_to_dbu $limit]} {
        lappend faults "[microns $size] um $extent"
      }
    }
    if {[llength $faults] > 0} {
      error "the die is [join $faults { and }], over the side limit of $limit um"
    }
    format "%s x %s um, each side at most %s um" [microns [$die dx]] [microns [$die dy]] $limit
  }
}

# pin sides and order
# the coordinate that grows along an edge in each direction, and the fault
array set along {
  west_to_east {1 1 west}
  east_to_west {1 -1 east}
  south_to_north {2 1 south}
  north_to_south {2 -1 north}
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
    set layers [lsort -unique [lmap shape [[lindex $bpins 0] getBoxes] { [$shape getTechLayer] getName }]]
    dict set bits $name [list $base [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layers]
  }
  set empty [dict get $rule empty]
  foreach side $empty {
    if {[dict exists $sides $side]} {
      error "the $side edge holds [llength [dict get $sides $side]] pins, such as [lindex [dict get $sides $side] 0]"
    }
  }
  set edges [dict get $rule edges]
  dict for {side names} $sides {
    if {![dict exists $edges $side] && $side ni $empty} {
      error "the $side edge holds [llength $names] pins, such as [lindex $names 0], and the rule $rule_name has no pins there"
    }
  }

  set summary {}
  dict for {side edge} $edges {
    set held [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]
    set text "[llength $held] $side pins"

    # interfaces in order, each bus least significant bit first
    if {[dict get $edge ports] ne "rest"} {
      set expected {}
      foreach base [dict get $edge ports] {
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
      if {[lsort $held] ne [lsort $expected]} {
        set detail {}
        foreach {kind names others} [list "of other interfaces" $held $expected "elsewhere" $expected $held] {
          set odd {}
          foreach name $names {
            if {$name ni $others} {
              lappend odd $name
            }
          }
          if {[llength $odd] > 0} {
            lappend detail "[llength $odd] pins $kind (such as [lindex $odd 0])"
          }
        }
        error "the $side edge holds [llength $held] pins and its interfaces [llength $expected]: [join $detail { and }]"
      }
      lassign $along([dict get $edge direction]) axis sense behind
      set previous ""
      foreach name $expected {
        set position [expr {$sense * [lindex [dict get $bits $name] $axis]}]
        if {$previous ne "" && $position <= $sense * [lindex [dict get $bits $previous] $axis]} {
          error "$name lies $behind of $previous"
        }
        set previous $name
      }
      append text " in [dict get $edge order] order"
    }

    # pin layers
    if {[dict exists $edge layers]} {
      set allowed [dict get $edge layers]
      foreach name $held {
        foreach layer [lindex [dict get $bits $name] 3] {
          if {$layer ni $allowed} {
            error "$name on the $side edge is on $layer, not [join $allowed { or }]"
          }
        }
      }
      append text " on [join $allowed { and }]"
    }

    # band in the northern share
    if {[dict exists $edge north_share]} {
      set share [dict get $edge north_share]
      set floor [expr {[$die yMax] - [ord::microns_to_dbu [expr {$share * $west_height}]]}]
      foreach name $held {
        if {[lindex [dict get $bits $name] 2] < $floor} {
          error "$name lies below the northern [expr {round(100 * $share)}]% of the $side edge"
        }
      }
      append text " above [microns $floor] um"
    }
    lappend summary $text
  }
  lappend summary "none [join $empty { or }]"
  join $summary {, }
}

# macro orientation and places
# Each row holds its places in order along its core edge, and stands on that
# edge, or less than an M4 pitch from it where the edge lies between tracks,
# with every macro pin on a track. A stacked row stands instead at a fixed
# pitch above an earlier row, each macro over the one at its place.
array set facing {
  south {above yMin 1}
  north {below yMax -1}
  west {"east of" xMin 1}
  east {"west of" xMax -1}
}
check macros {
  check_macros
  if {![dict exists $rule macros]} {
    error "the rule $rule_name states no macro arrangement"
  }
  lassign [lsearch -index 0 -inline $tracks M4] layer x_offset x_pitch y_offset y_pitch
  set track_pitch [ord::microns_to_dbu $y_pitch]
  set found {}
  foreach macro [macros] {
    dict set found [macro_place_key $macro] $macro
  }
  set rows [dict get $rule macros rows]
  set listed [concat {*}[lmap row $rows { lmap place [dict get $row places] { lrange $place 0 end-1 } }]]
  if {[llength [lsort -unique $listed]] != [llength $listed] || [lsort $listed] ne [lsort [dict keys $found]]} {
    error "the rule $rule_name places [llength $listed] macros, the layout holds [dict size $found]"
  }

  set texts {}
  set columns {}
  set widths {}
  set stacks {}
  foreach row $rows {
    set edge [dict get $row edge]
    lassign $facing($edge) relation bound sign
    lassign $along([dict get $row direction]) axis sense
    set places [dict get $row places]
    set placed {}
    foreach place $places {
      set macro [dict get $found [lrange $place 0 end-1]]
      set box [$macro getBBox]
      set centre [expr {$axis == 1 ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      lappend placed [list [expr {$sense * $centre}] $macro]
    }
    set lifts {}
    set index 0
    set ordered {}
    foreach entry [lsort -integer -index 0 $placed] {
      set macro [lindex $entry 1]
      set orientation [$macro getOrient]
      if {[list {*}[macro_place_key $macro] $orientation] ne [lindex $places $index]} {
        error "[$macro getName] ($orientation) stands at place $index of the $edge row"
      }
      if {[dict exists $row stack]} {
        lassign [dict get $row stack] below pitch
        set under [lindex $stacks $below $index]
        set rise [expr {[[$macro getBBox] yMin] - [[$under getBBox] yMin]}]
        if {[[$macro getBBox] xMin] != [[$under getBBox] xMin] || $rise != [ord::microns_to_dbu $pitch]} {
          error "[$macro getName] stands [microns $rise] um above [$under getName] and [microns [expr {[[$macro getBBox] xMin] - [[$under getBBox] xMin]}]] um east of it, not $pitch um above it"
        }
      } else {
        set lift [expr {$sign * ([[$macro getBBox] $bound] - [$core $bound])}]
        if {$lift < 0 || $lift >= $track_pitch} {
          error "[$macro getName] stands [microns $lift] um $relation the $edge core edge, not on its first M4 track"
        }
        lappend lifts $lift
      }
      lappend ordered $macro
      incr index
    }
    lappend stacks $ordered
    if {[dict exists $row stack]} {
      lappend texts "[llength $places] macros stacked [lindex [dict get $row stack] 1] um above row [lindex [dict get $row stack] 0]"
    } else {
      if {[llength [lsort -unique $lifts]] != 1} {
        error "the macros of the $edge row stand at [llength [lsort -unique $lifts]] distances from its edge"
      }
      lappend texts "[llength $places] macros [microns [lindex $lifts 0]] um $relation the $edge core edge"
    }

    # gaps along the row, from the end of one place to the start of the next
    set start [lindex {{} xMin yMin} $axis]
    set end [lindex {{} xMax yMax} $axis]
    if {$sense < 0} {
      lassign [list $end $start] start end
    }
    lassign [split [dict get $row direction] _] origin - terminus
    foreach gap [expr {[dict exists $rule macros gaps] ? [dict get $rule macros gaps] : {}}] {
      lassign $gap from to
      set kind [expr {$from eq "edge" ? "$origin band" : $to eq "edge" ? "$terminus band" : "channel"}]
      if {$from eq "edge"} {
        set low [$core $start]
        set low_name "the $origin core edge"
      } else {
        set low [[[lindex $ordered $from] getBBox] $end]
        set low_name [[lindex $ordered $from] getName]
      }
      if {$to eq "edge"} {
        set high [$core $end]
        set high_name "the $terminus core edge"
      } else {
        set high [[[lindex $ordered $to] getBBox] $start]
        set high_name [[lindex $ordered $to] getName]
      }
      set halos [expr {$kind eq "channel" ? 2 : 1}]
      set least [format %g [expr {$halos * $macro_halo + $row_min_width}]]
      set width [expr {$sense * ($high - $low)}]
      if {$width < [ord::microns_to_dbu $least]} {
        error "the $kind between $low_name and $high_name is [microns $width] um, under $least um"
      }
      if {![dict exists $widths $kind] || $width < [lindex [dict get $widths $kind] 0]} {
        dict set widths $kind [list $width $least]
      }
    }
    lappend columns [lmap macro $ordered { list [[$macro getBBox] $start] $macro }]
  }

  # places in columns
  set aligned [expr {[dict exists $rule macros aligned] && [dict get $rule macros aligned]}]
  if {$aligned} {
    set first [lindex $columns 0]
    set reference [dict get [lindex $rows 0] edge]
    foreach column [lrange $columns 1 end] row [lrange $rows 1 end] {
      if {[llength $column] != [llength $first]} {
        error "the [dict get $row edge] row holds [llength $column] places, the $reference row [llength $first]"
      }
      foreach place $column wanted $first index [lsearch -all $first *] {
        lassign $place position macro
        lassign $wanted reference_position reference_macro
        if {$position != $reference_position} {
          error "[$macro getName] at place $index of the [dict get $row edge] row stands at [microns $position] um,\
            [$reference_macro getName] of the $reference row at [microns $reference_position] um"
        }
      }
    }
  }
  set text [format "%s with pins on M4 tracks, %s" [join $texts {, }] [dict get $rule macros summary]]
  if {$aligned} {
    append text ", in columns"
  }
  if {[dict size $widths] > 0} {
    append text ", narrowest [join [lmap {kind entry} $widths { format "%s %s um (at least %s)" $kind [microns [lindex $entry 0]] [lindex $entry 1] }] {, }]"
  }
  set text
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
