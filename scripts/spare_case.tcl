source flow/common.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set group [setting SPARE_CASE_GROUP]
set kind [setting SPARE_CASE_KIND]
set unit [setting SPARE_CASE_UNIT]
if {($group eq "") == ($kind eq "")} {
  error "set either SPARE_CASE_GROUP, or SPARE_CASE_KIND with SPARE_CASE_UNIT"
}

# a whole group with its tie net
set cells {}
if {$group ne ""} {
  foreach inst [$block getInsts] {
    if {[string first ${group}_ [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "no cells of $group in $::env(LAYOUT)"
  }
  set summary "the [llength $cells] cells of $group and its tie net"
}

# Every spare of the kind within the bound of one cell of the unit, so that
# the cell's nearest spare lies beyond the bound. The cell with the fewest
# such spares is taken, so that the case removes as little as it can.
if {$kind ne ""} {
  if {$unit eq ""} {
    error "SPARE_CASE_KIND needs SPARE_CASE_UNIT"
  }
  set spares {}
  set unit_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^spare_\[0-9\]+_\[0-9\]+_${kind}_\[0-9\]+\$" $name]} {
      lappend spares [list $inst [centre $inst]]
    } elseif {[string first $unit. $name] == 0} {
      lappend unit_cells [list $name [centre $inst]]
    }
  }
  if {[llength $spares] == 0 || [llength $unit_cells] == 0} {
    error "[llength $spares] spares of kind $kind and [llength $unit_cells] cells of $unit in $::env(LAYOUT)"
  }
  set bound [ord::microns_to_dbu $spare_distance_bound]
  set target ""
  foreach cell [lsort -index 0 $unit_cells] {
    lassign $cell name position
    set near {}
    foreach spare $spares {
      if {[manhattan $position [lindex $spare 1]] <= $bound} {
        lappend near [lindex $spare 0]
      }
    }
    if {$target eq "" || [llength $near] < [llength $cells]} {
      set target $name
      set cells $near
    }
  }
  if {[llength $cells] == [llength $spares]} {
    error "every spare $kind lies within $spare_distance_bound um of $target"
  }
  set names [lsort -dictionary [lmap inst $cells { $inst getName }]]
  set summary "[llength $cells] of [llength $spares] spares of kind $kind, those within $spare_distance_bound um of $target: [join $names]"
}

# The flow marks the cells and the tie nets dont_touch, which odb refuses to
# destroy or disconnect, so the marks are cleared first.
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $nets} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
}
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set tie_net [expr {$group eq "" ? "NULL" : [$block findNet ${group}_low]}]
foreach net $nets {
  if {$net ne $tie_net} {
    $net setDoNotTouch 1
  }
}
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}

puts "spare case: removed $summary"
write_db $::env(SPARE_CASE)
