source flow/common.tcl

read_libraries
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]

# rows as segments, each y with its free intervals
# Rows are cut around the macros, so a segment already keeps clear of them.
# Taps and every other fixed cell take their place out of the intervals.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_step [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

set blocked [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}

# free intervals of one row, less what is blocked there
proc free_intervals {y} {
  set free {}
  set taken [expr {[dict exists $::blocked $y] ? [lsort -integer -index 0 [dict get $::blocked $y]] : {}}]
  foreach segment [dict get $::rows $y] {
    lassign $segment start end
    foreach box $taken {
      lassign $box x0 x1
      if {$x1 <= $start || $x0 >= $end} {
        continue
      }
      if {$x0 > $start} {
        lappend free [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$end > $start} {
      lappend free [list $start $end]
    }
  }
  return $free
}

proc row_orient {y x} {
  foreach segment [dict get $::rows $y] {
    lassign $segment start end orient
    if {$x >= $start && $x < $end} {
      return $orient
    }
  }
  error "no row at $x $y"
}

# the group's cells in two rows of nearly equal width, tie cell first
set tie_master [$db findMaster $spare_tie_cell]
set group_cells [list [list tie $tie_master]]
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for spare $kind"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list ${kind}_$index $master]
  }
}
set total_width 0
foreach cell $group_cells {
  incr total_width [[lindex $cell 1] getWidth]
}
set lower_cells {}
set upper_cells {}
set lower_width 0
foreach cell $group_cells {
  set width [[lindex $cell 1] getWidth]
  if {2 * $lower_width < $total_width} {
    lappend lower_cells $cell
    incr lower_width $width
  } else {
    lappend upper_cells $cell
  }
}
set upper_width [expr {$total_width - $lower_width}]
set group_width [expr {max($lower_width, $upper_width)}]

# nearest place for a group of two rows, found row by row
# In each pair of rows the best start is the target clamped into an interval
# that both rows leave free.
proc best_place {target_x target_y} {
  set best {}
  set best_distance -1
  set width $::group_width
  foreach lower $::row_ys {
    set upper [expr {$lower + $::row_step}]
    if {![dict exists $::rows $upper]} {
      continue
    }
    set distance_y [expr {abs($lower + $::row_step - $target_y)}]
    if {$best_distance >= 0 && $distance_y >= $best_distance} {
      continue
    }
    foreach low_interval [free_intervals $lower] {
      foreach high_interval [free_intervals $upper] {
        set start [expr {max([lindex $low_interval 0], [lindex $high_interval 0])}]
        set end [expr {min([lindex $low_interval 1], [lindex $high_interval 1])}]
        if {$end - $start < $width} {
          continue
        }
        set x [expr {$target_x - $width / 2}]
        set x [expr {min(max($x, $start), $end - $width)}]
        set x [expr {$start + (($x - $start) / $::site_step) * $::site_step}]
        set distance [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $x $lower]
          set best_distance $distance
        }
      }
    }
  }
  if {$best_distance < 0} {
    error "no room for a spare group near $target_x $target_y"
  }
  return $best
}

proc place_row {cells x y} {
  foreach cell $cells {
    lassign $cell inst master
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
  }
}

# groups on the grid
# Each target is the centre of a cell of the grid over the core, and each
# group takes the nearest place that is free in two rows.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set core [$block getCoreArea]
set pitch_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
set groups 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group spare_${column}_$row
    set target_x [expr {[$core xMin] + int(($column + 0.5) * $pitch_x)}]
    set target_y [expr {[$core yMin] + int(($row + 0.5) * $pitch_y)}]
    lassign [best_place $target_x $target_y] x y

    set tie_net [odb::dbNet_create $block ${group}_low]
    set lower {}
    set upper {}
    foreach cell $group_cells {
      lassign $cell kind master
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      if {$kind eq "tie"} {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getName] eq "CLK"} {
            [$inst findITerm CLK] connect $clock_net
          } else {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
      }
      if {[lsearch -exact $lower_cells $cell] >= 0} {
        lappend lower [list $inst $master]
      } else {
        lappend upper [list $inst $master]
      }
    }
    place_row $lower $x $y
    place_row $upper $x [expr {$y + $row_step}]
    foreach y_taken [list $y [expr {$y + $row_step}]] {
      dict lappend blocked $y_taken [list $x [expr {$x + $group_width}]]
    }

    # The flip-flop's clock pin is joined to the tree later, so it stays
    # free of dont_touch, which the tree builder refuses.
    $tie_net setDoNotTouch 1
    foreach cell [concat $lower $upper] {
      set inst [lindex $cell 0]
      if {[$inst findITerm CLK] ne "NULL"} {
        continue
      }
      $inst setDoNotTouch 1
    }
    incr groups
    puts [format "spare group %s at %.2f %.2f um, %.2f um from its target" $group \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns [expr {abs($x + $group_width / 2 - $target_x) + abs($y + $row_step - $target_y)}]]]
  }
}
odb::dbIntProperty_create $block spare_groups $groups
global_connect
check_supply_pins

report_spares
write_db $::env(BUILD)/3_spares.odb
write_def $::env(BUILD)/3_spares.def
