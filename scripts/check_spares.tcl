source flow/common.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set units {u_width_select u_allocator u_issue u_ring_bridge}

set faults {}
proc fault {message} {
  lappend ::faults $message
}

proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# a spare is in use, as the metal-only stage decides it, once an input other
# than the clock leaves its tie net or an output is connected
proc wired {inst tie_net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {[$mterm getName] ne "CLK" && $net ne $tie_net} {
        return 1
      }
    } elseif {$net ne "NULL"} {
      return 1
    }
  }
  return 0
}

# plan from the settings
set planned_groups [expr {$spare_columns * $spare_rows}]
set group_plan [list [list tie $spare_tie_cell]]
set master_plan [dict create $spare_tie_cell $planned_groups]
set kinds {}
foreach {kind master count} $spare_cells {
  lappend kinds $kind
  dict incr master_plan $master [expr {$count * $planned_groups}]
  for {set index 0} {$index < $count} {incr index} {
    lappend group_plan [list ${kind}_$index $master]
  }
}
if {$planned_groups == 0 || [llength $kinds] == 0} {
  fault "the settings plan no spare cells"
}
puts [format "spares.plan: %d by %d groups of %d cells and a %s, bound %s um" $spare_columns $spare_rows \
  [expr {[llength $group_plan] - 1}] $spare_tie_cell $spare_distance_bound]

# spares, tie cells and the standard cells they are counted against
# Standard cells are all core cells but taps, fill and decap cells, so logic,
# buffers, tie cells and the spares count. Macros are left out.
set standard_cells 0
set spare_count 0
set tie_count 0
set spare_area 0.0
set masters [dict create]
set groups [dict create]
set spare_insts {}
set in_use 0
set kind_centres [dict create]
set free_centres [dict create]
set free_count 0
set unmarked 0
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER} \
    && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr standard_cells
  }
  foreach unit $units {
    if {[string first $unit. $name] == 0} {
      dict lappend unit_cells $unit [list $name [centre [$inst getBBox]]]
    }
  }
  if {![regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} $name match group member]} {
    continue
  }
  set kind [regsub {_[0-9]+$} $member {}]
  dict incr masters [$master getName]
  dict lappend groups $group [list $member [$master getName]]
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + double([$box dx]) * [$box dy]}]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    fault "$name is [$inst getPlacementStatus], not LOCKED"
  }
  if {$kind eq "tie"} {
    incr tie_count
    continue
  }
  incr spare_count
  dict lappend kind_centres $kind [list $name [centre $box]]
  if {[set function [odb::dbStringProperty_find $inst eco_function]] ne "NULL"} {
    incr in_use
    puts "spares.in_use: $name as [$function getValue]"
    continue
  }
  lappend spare_insts [list $inst $group $kind]
  if {[wired $inst [$block findNet ${group}_low]]} {
    incr unmarked
  } else {
    incr free_count
    dict lappend free_centres $kind [list $name [centre $box]]
  }
}
puts "spares.free: $free_count free, $in_use taken by metal-only changes, $unmarked wired but not marked as taken"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_area [expr {$spare_area / $dbu / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# count and area
if {$spare_count == 0} {
  fault "no spare cells in $::env(LAYOUT)"
}
puts [format "spares.count: %d spare cells and %d tie cells, %d of %d standard cells (%.2f%%), spare cells alone %.2f%%" \
  $spare_count $tie_count [expr {$spare_count + $tie_count}] $standard_cells \
  [expr {100.0 * ($spare_count + $tie_count) / max(1, $standard_cells)}] \
  [expr {100.0 * $spare_count / max(1, $standard_cells)}]]
puts [format "spares.area: %.2f um2 with the tie cells, %.2f%% of the %.2f um2 core" \
  $spare_area [expr {100.0 * $spare_area / $core_area}] $core_area]

# count by master
foreach master [lsort [dict keys [dict merge $master_plan $masters]]] {
  set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
  set planned [expr {[dict exists $master_plan $master] ? [dict get $master_plan $master] : 0}]
  puts "spares.master $master: $found, planned $planned"
  if {$found != $planned} {
    fault "$found spares of $master, planned $planned"
  }
}

# groups against the grid
set property [odb::dbIntProperty_find $block spare_groups]
if {$property eq "NULL"} {
  fault "the block has no property spare_groups"
  set property_value none
} else {
  set property_value [$property getValue]
  if {$property_value != $planned_groups} {
    fault "property spare_groups is $property_value, planned $planned_groups"
  }
}
set complete 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group spare_${column}_$row
    if {![dict exists $groups $group]} {
      fault "group $group is missing"
      continue
    }
    set members [lsort [dict get $groups $group]]
    if {$members ne [lsort $group_plan]} {
      set missing {}
      foreach cell $group_plan {
        if {$cell ni $members} {
          lappend missing [lindex $cell 0]
        }
      }
      set extra {}
      foreach cell $members {
        if {$cell ni $group_plan} {
          lappend extra [join $cell /]
        }
      }
      fault "group $group is incomplete, missing {$missing}, unplanned {$extra}"
    } else {
      incr complete
    }
  }
}
foreach group [dict keys $groups] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)$} $group match column row] \
    || $column >= $spare_columns || $row >= $spare_rows} {
    fault "group $group lies outside the $spare_columns by $spare_rows grid"
  }
}
puts "spares.groups: [dict size $groups] found, $planned_groups planned, property spare_groups $property_value, $complete complete"

# port that drives a clock pin, through the tree's buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$net ne "NULL" && $level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        set mterm [$candidate getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# pins of the spares that no change has taken
# Every input is held by its own group's tie net, the flip-flop's clock is on
# the tree of the clock port, and every output is open.
set clocked 0
foreach entry $spare_insts {
  lassign $entry inst group kind
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$inst getName]/[$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] ne "INPUT"} {
      if {$net ne "NULL"} {
        fault "$pin drives [$net getName], but no change has taken [$inst getName]"
      }
    } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
      if {$net eq "NULL"} {
        fault "$pin is unconnected, not on the $spare_clock_port tree"
      } elseif {[clock_port $iterm] ne $spare_clock_port} {
        fault "$pin is on [$net getName], which does not trace back to port $spare_clock_port"
      } else {
        incr clocked
      }
    } elseif {$net eq "NULL"} {
      fault "$pin is unconnected"
    } elseif {[$net getName] ne "${group}_low"} {
      fault "$pin is on [$net getName], not ${group}_low"
    }
  }
}
set flops [llength [lsearch -all -index 2 $spare_insts flop]]
puts "spares.clock: $clocked of $flops spare flip-flops clocked from port $spare_clock_port"

# tie nets
set fanouts {}
set tie_distance -1
set tie_worst ""
foreach group [lsort -dictionary [dict keys $groups]] {
  set net [$block findNet ${group}_low]
  if {$net eq "NULL"} {
    fault "group $group has no tie net ${group}_low"
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    fault "[$net getName] reaches a port"
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getName] ne "${group}_tie"} {
    set names [lmap iterm $drivers { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    fault "[$net getName] is driven by {$names}, not by ${group}_tie alone"
    continue
  }
  set source [centre [[lindex $drivers 0] getBBox]]
  foreach iterm $loads {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[string first ${group}_ [[$iterm getInst] getName]] != 0} {
      fault "[$net getName] also holds $pin, outside the group"
    }
    set distance [manhattan $source [centre [$iterm getBBox]]]
    if {$distance > $tie_distance} {
      set tie_distance $distance
      set tie_worst "${group}_tie to $pin"
    }
  }
  lappend fanouts [llength $loads]
}
if {[llength $fanouts] == 0} {
  fault "no tie nets"
  puts "spares.tie: no tie nets"
} else {
  set fanouts [lsort -integer $fanouts]
  puts "spares.tie: [llength $fanouts] tie nets, [lindex $fanouts 0] to [lindex $fanouts end] inputs a net"
  puts "spares.tie_distance: [microns $tie_distance] um at most, $tie_worst"
}

# distance from each unit's cells to the spares of each kind
# Distances are Manhattan, centre to centre. The bound holds for the plan, so
# it is measured to the nearest spare whether a change has taken it or not.
# The nearest free spare and the second nearest spare are figures only.
set bound [ord::microns_to_dbu $spare_distance_bound]
set measured {}
foreach kind $kinds {
  if {[dict exists $kind_centres $kind]} {
    lappend measured $kind
  } else {
    fault "no spare $kind in the layout"
  }
}

# nearest and second nearest spare of a list, each as distance and name
proc nearest_two {position spares} {
  set first {-1 {}}
  set second {-1 {}}
  foreach spare $spares {
    lassign $spare name place
    set distance [manhattan $position $place]
    if {[lindex $first 0] < 0 || $distance < [lindex $first 0]} {
      set second $first
      set first [list $distance $name]
    } elseif {[lindex $second 0] < 0 || $distance < [lindex $second 0]} {
      set second [list $distance $name]
    }
  }
  list $first $second
}

proc figure {worst} {
  lassign $worst distance spare cell
  if {$distance < 0} {
    return none
  }
  return "[microns $distance] um, at $cell, to $spare"
}

foreach unit $units {
  if {![dict exists $unit_cells $unit]} {
    fault "no cells of $unit"
    puts "spares.unit $unit: no cells"
    continue
  }
  set cells [dict get $unit_cells $unit]
  set unit_worst [dict create nearest {-1 {}} free {-1 {}} second {-1 {}}]
  foreach kind $measured {
    set spares [dict get $kind_centres $kind]
    set free [expr {[dict exists $free_centres $kind] ? [dict get $free_centres $kind] : {}}]
    set worst [dict create nearest {-1} free {-1} second {-1}]
    foreach cell $cells {
      lassign $cell name position
      lassign [nearest_two $position $spares] nearest second
      set nearest_free [lindex [nearest_two $position $free] 0]
      foreach {measure found} [list nearest $nearest free $nearest_free second $second] {
        if {[lindex $found 0] > [lindex [dict get $worst $measure] 0]} {
          dict set worst $measure [list {*}$found $name]
        }
      }
    }
    lassign [dict get $worst nearest] distance spare cell
    set verdict [expr {$distance > $bound ? "over" : "within"}]
    puts "spares.distance $unit $kind: [microns $distance] um, $verdict $spare_distance_bound um, at $cell, to $spare"
    puts "spares.free_distance $unit $kind: [figure [dict get $worst free]]"
    puts "spares.second_distance $unit $kind: [figure [dict get $worst second]]"
    if {$distance > $bound} {
      fault "$unit: $cell is [microns $distance] um from the nearest spare $kind, $spare, over $spare_distance_bound um"
    }
    dict for {measure found} $worst {
      if {[lindex $found 0] > [lindex [dict get $unit_worst $measure] 0]} {
        dict set unit_worst $measure [list [lindex $found 0] $kind]
      }
    }
  }
  if {[llength $measured] == 0} {
    puts "spares.unit $unit: [llength $cells] cells, no spares to measure"
    continue
  }
  set summary {}
  foreach {measure label} {nearest nearest free "nearest free" second "second nearest"} {
    lassign [dict get $unit_worst $measure] distance kind
    lappend summary [expr {$distance < 0 ? "$label none" : "$label [microns $distance] um ($kind)"}]
  }
  puts "spares.unit $unit: [llength $cells] cells, worst [join $summary {, }], bound $spare_distance_bound um"
}

# verdict
foreach message [lrange $faults 0 59] {
  puts "spares.fault: $message"
}
if {[llength $faults] > 60} {
  puts "spares.fault: [expr {[llength $faults] - 60}] more not shown"
}
if {[llength $faults] > 0} {
  puts "spare check: FAIL, [llength $faults] faults"
  exit 1
}
puts "spare check: PASS"
