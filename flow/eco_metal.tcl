source flow/common.tcl

read_libraries
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
read_shift_constraints
check_constrained
set_layers
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc timing_figures {} {
  set figures [dict create]
  dict set figures "func setup at ss" [worst_slack -max -corner ss]
  dict set figures "func hold at ff" [worst_slack -min -corner ff]
  dict set figures "shift setup at ss" [worst_slack -max -corner shift_ss]
  dict set figures "shift hold at ss" [worst_slack -min -corner shift_ss]
  dict set figures "shift hold at ff" [worst_slack -min -corner shift_ff]
  return $figures
}

# worst setup and hold slack over the pins that the patch moves
proc patched_pin_slack {} {
  set setup 1e30
  set hold 1e30
  foreach statement $::statements {
    lassign $statement number keyword inst_name pin_name
    if {$keyword ni {connect disconnect} || [llength [spare_of $inst_name]] > 0} {
      continue
    }
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach {name property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < [set $name]} {
        set $name $slack
      }
    }
  }
  return [list $setup $hold]
}

# every cell's master, place, orientation and status, fill and taps included
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc via_layers {via} {
  if {![dict exists $::via_layers $via]} {
    set names {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend names [$layer getName]
      }
    }
    dict set ::via_layers $via [lsort -unique $names]
  }
  return [dict get $::via_layers $via]
}
set via_layers [dict create]

# Each net's wire and special wire shapes, by layer: segments and patches as
# boxes, vias by name and place under their cut layer and both metal layers,
# which hold their enclosures.
proc wire_shapes {} {
  set shapes [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [via_layers $via] {
            dict lappend layers $layer [list [$via getName] {*}[$shape getViaXY]]
          }
        } else {
          dict lappend layers [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach layer [via_layers $via] {
            dict lappend layers $layer [list special [$via getName] {*}[$box getViaXY]]
          }
        } else {
          dict lappend layers [[$box getTechLayer] getName] \
            [list special [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict for {layer list} $layers {
      dict set layers $layer [lsort $list]
    }
    dict set shapes [$net getName] $layers
  }
  return $shapes
}

# layers on which a net's shapes differ
proc changed_layers {before after} {
  set changed {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} {
      lappend changed $layer
    }
  }
  return $changed
}

# read the patch
set patch_file $::env(ECO_PATCH)
set channel [open $patch_file]
set patch_lines [split [read $channel] \n]
close $channel

proc refuse {number message} {
  error "$::patch_file:$number: $message"
}

set statements {}
set number 0
foreach line $patch_lines {
  incr number
  set text [string trim [lindex [split $line #] 0]]
  if {$text eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set keyword [lindex $words 0]
  switch -- $keyword {
    use {
      if {![regexp {^use\s+(\S+)\s+as\s+(\S.*)$} $text match inst function]} {
        refuse $number "write 'use SPARE as FUNCTION'"
      }
      lappend statements [list $number use $inst $function]
    }
    untie - disconnect {
      if {[llength $words] != 3} {
        refuse $number "write '$keyword INSTANCE PIN'"
      }
      lappend statements [list $number {*}$words]
    }
    connect {
      if {[llength $words] != 4} {
        refuse $number "write 'connect INSTANCE PIN NET'"
      }
      lappend statements [list $number {*}$words]
    }
    net {
      if {[llength $words] != 2} {
        refuse $number "write 'net NAME'"
      }
      lappend statements [list $number {*}$words]
    }
    add - insert - create - place - move - size - resize - swap - remove - delete - tie {
      refuse $number "'$keyword' is refused: a metal-only change adds, moves, resizes and removes no cell, and adds no tie cell"
    }
    default {
      refuse $number "unknown statement '$keyword'"
    }
  }
}
if {[llength $statements] == 0} {
  error "$patch_file holds no statement"
}

# spares of the base
set spare_kinds {}
foreach {kind master count} $spare_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_kinds ${kind}_$index
  }
}
set spare_groups [odb::dbIntProperty_find $block spare_groups]
if {$spare_groups eq "NULL" || [$spare_groups getValue] == 0} {
  error "$::env(ECO_BASE) holds no spare cells"
}

# group and kind of a spare or tie cell, or nothing
proc spare_of {name} {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} $name match group kind]
      && [$::block findNet ${group}_low] ne "NULL"
      && ($kind eq "tie" || $kind in $::spare_kinds)} {
    return [list $group $kind]
  }
  return {}
}

# why a spare is in use, or nothing if it is free
proc spare_use {inst tie_net} {
  set function [odb::dbStringProperty_find $inst eco_function]
  if {$function ne "NULL"} {
    return "it was taken as [$function getValue]"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {[$mterm getName] ne "CLK" && $net ne $tie_net} {
        return "its input [$mterm getName] is not tied"
      }
    } elseif {$net ne "NULL"} {
      return "its output [$mterm getName] drives [$net getName]"
    }
  }
  return ""
}

proc instance_pin {number inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number "no instance $inst_name"
  }
  set spare [spare_of $inst_name]
  if {[lindex $spare 1] eq "tie"} {
    refuse $number "$inst_name is a tie cell, whose connections stay"
  }
  if {[llength $spare] > 0 && ![dict exists $::used_spares $inst_name]} {
    refuse $number "spare $inst_name is not taken by a use statement"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $number "$inst_name has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    refuse $number "$inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
set places_before [cell_places]
set shapes_before [wire_shapes]

# timing of the base, on its own parasitics
# Extraction drops the router's patches, so the base is timed on its written
# parasitics and extracted only once the change is routed and written.
set base_spef [file rootname $::env(ECO_BASE)].spef
if {![file exists $base_spef]} {
  error "no parasitics $base_spef beside the base"
}
foreach scene $::scenes {
  read_spef -corner $scene $base_spef
}
puts "before the change:"
report_timing_summary extracted
set timing_before [timing_figures]
set pin_slack_before [patched_pin_slack]
set electrical_before [electrical_violations]
puts "electrical violations: $electrical_before"

# apply the patch
global_route -start_incremental
set used_spares [dict create]
set new_nets {}
set touched {}
set released {}
set floating {}
foreach statement $statements {
  switch -- [lindex $statement 1] {
    use {
      lassign $statement number keyword name function
      set spare [spare_of $name]
      if {[llength $spare] == 0 || [lindex $spare 1] eq "tie"} {
        refuse $number "$name is not a spare cell"
      }
      if {[dict exists $used_spares $name]} {
        refuse $number "spare $name is taken twice"
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        refuse $number "no spare $name in the base"
      }
      set use [spare_use $inst [$block findNet [lindex $spare 0]_low]]
      if {$use ne ""} {
        refuse $number "spare $name is in use: $use"
      }
      dict set used_spares $name $function
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend released $inst
      }
    }
    untie {
      lassign $statement number keyword inst_name pin_name
      set iterm [instance_pin $number $inst_name $pin_name]
      set tie_net [$block findNet [lindex [spare_of $inst_name] 0]_low]
      if {[llength [spare_of $inst_name]] == 0 || [$iterm getNet] ne $tie_net} {
        refuse $number "$inst_name/$pin_name is not on a spare group's tie net"
      }
      if {[$tie_net isDoNotTouch]} {
        $tie_net setDoNotTouch 0
        lappend released $tie_net
      }
      $iterm disconnect
      lappend touched [$tie_net getName]
      lappend floating $iterm
    }
    disconnect {
      lassign $statement number keyword inst_name pin_name
      set iterm [instance_pin $number $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        refuse $number "$inst_name/$pin_name is not connected"
      }
      if {[regexp {^spare_[0-9]+_[0-9]+_low$} [$net getName]]} {
        refuse $number "$inst_name/$pin_name is tied: use untie"
      }
      if {[$net isDoNotTouch]} {
        refuse $number "[$net getName] is dont_touch"
      }
      $iterm disconnect
      lappend touched [$net getName]
      lappend floating $iterm
    }
    connect {
      lassign $statement number keyword inst_name pin_name net_name
      set iterm [instance_pin $number $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        refuse $number "$inst_name/$pin_name is on [[$iterm getNet] getName]: disconnect it first"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        refuse $number "no net $net_name: declare a new one with 'net $net_name'"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        refuse $number "$net_name is a supply net"
      }
      if {[regexp {^spare_[0-9]+_[0-9]+_low$} $net_name]} {
        refuse $number "$net_name is a spare group's tie net, which takes no new pin"
      }
      if {[$net isDoNotTouch]} {
        refuse $number "$net_name is dont_touch"
      }
      $iterm connect $net
      lappend touched $net_name
      set floating [lsearch -all -inline -not -exact $floating $iterm]
    }
    net {
      lassign $statement number keyword net_name
      if {[$block findNet $net_name] ne "NULL"} {
        refuse $number "net $net_name exists"
      }
      odb::dbNet_create $block $net_name
      lappend new_nets $net_name
    }
  }
}
foreach object $released {
  $object setDoNotTouch 1
}
set touched [lsort -unique $touched]

# the patched netlist
set faults {}
foreach name $new_nets {
  if {$name ni $touched} {
    lappend faults "net $name is declared but not connected"
  }
}
foreach iterm $floating {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend faults "input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left unconnected"
  }
}
dict for {name function} $used_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "spare $name has its pin [[$iterm getMTerm] getName] unconnected"
    }
  }
}
# A net of the base that a change leaves without loads, or empties, belongs
# to logic that the change drops. Its cells stay in place, as a metal-only
# change requires, and it is reported.
set dropped {}
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  set spare_driver 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    } else {
      incr drivers
      if {[dict exists $used_spares [[$iterm getInst] getName]]} {
        set spare_driver 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $drivers <= 1 && !$spare_driver && $name ni $new_nets} {
    lappend dropped $name
  } elseif {$drivers != 1 || $loads == 0} {
    lappend faults "net $name has $drivers drivers and $loads loads"
  }
}
if {[llength $faults] > 0} {
  error "the patch leaves a broken netlist:\n[join $faults \n]"
}
dict for {name function} $used_spares {
  odb::dbStringProperty_create [$block findInst $name] eco_function $function
}

# route the touched nets again
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt

# An ECO's route can stop on a pin without an access point (DRT-1231) of a
# net that was not touched. That net's wires are destroyed too, and the
# route runs once more.
proc route_eco {} {
  detailed_route -output_drc $::reports/eco_metal_drc.rpt -verbose 1 \
    -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer
}
utl::teeStringBegin
set failed [catch route_eco message]
set output [utl::teeStringEnd]
set access_nets {}
if {$failed} {
  if {![regexp {DRT-1231} "$message\n$output"]} {
    error $message
  }
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$message\n$output"] {
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word ".,;:'\"()"]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word match inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend access_nets [$net getName]
      }
    }
  }
  set access_nets [lsort -unique $access_nets]
  if {[llength $access_nets] == 0} {
    error "the route stopped with DRT-1231 on no net that could be found: $message"
  }
  puts "route stopped on pin access, routing again with [llength $access_nets] more nets: [join $access_nets]"
  foreach name $access_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_eco
}
set route_violations [router_violations $reports/eco_metal_drc.rpt]
puts "router violations: $route_violations"

# checks of the routed block
global_connect
check_placement -verbose
check_macros
check_supplies
set antenna_violations [check_antennas -verbose]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules"
}
detailed_route -check_only -output_drc $reports/final_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
set check_violations [router_violations $reports/final_drc.rpt]
puts "router violations at the check: $check_violations"
if {$route_violations > 0 || $check_violations > 0} {
  error "the routed change leaves router violations"
}
report_spares

# cells and wires against the base
set places_after [cell_places]
set cell_changes [dict create added 0 removed 0 moved 0 resized 0]
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    dict incr cell_changes removed
  } elseif {[lindex [dict get $places_after $name] 0] ne [lindex $place 0]} {
    dict incr cell_changes resized
  } elseif {[lrange [dict get $places_after $name] 1 end] ne [lrange $place 1 end]} {
    dict incr cell_changes moved
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    dict incr cell_changes added
  }
}
if {[tcl::mathop::+ {*}[dict values $cell_changes]] > 0} {
  error "cells changed in a metal-only change: $cell_changes"
}
set shapes_after [wire_shapes]
set changed_nets [dict create]
dict for {name layers} $shapes_after {
  set old [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
  set layers [changed_layers $old $layers]
  if {[llength $layers] > 0} {
    dict set changed_nets $name $layers
  }
}
dict for {name layers} $shapes_before {
  if {![dict exists $shapes_after $name]} {
    dict set changed_nets $name [dict keys $layers]
  }
}

# Extraction drops the router's patches, so the database, the DEF and the
# netlist are written first.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::env(BUILD)/final.v

read_extracted_parasitics $::env(BUILD)/final.spef
puts "after the change:"
report_timing_summary extracted
set timing_after [timing_figures]
set pin_slack_after [patched_pin_slack]
set electrical_after [electrical_violations]
puts "electrical violations: $electrical_after"
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
puts "slew violations: [sta::max_slew_violation_count]"
puts "capacitance violations: [sta::max_capacitance_violation_count]"
puts "fanout violations: [sta::max_fanout_violation_count]"

# summary
set rerouted [lsort [concat $touched $access_nets]]
set neighbours {}
set layers_touched {}
dict for {name layers} $changed_nets {
  if {$name ni $rerouted} {
    lappend neighbours $name
  }
  lappend layers_touched {*}$layers
}
set layers_touched [lsort -unique $layers_touched]
puts "eco: patch $patch_file, [llength $statements] statements"
dict for {name function} $used_spares {
  puts "eco: spare $name ([[[$block findInst $name] getMaster] getName]) used as $function"
}
puts "eco: cells added [dict get $cell_changes added], removed [dict get $cell_changes removed],\
  moved [dict get $cell_changes moved], resized [dict get $cell_changes resized]"
puts "eco: fill left as placed, $fill_count filler cells, since no cell moves"
puts "eco: new nets [llength $new_nets]: [join $new_nets]"
puts "eco: nets left without loads by dropped logic [llength $dropped]: [join $dropped]"
puts "eco: nets rerouted [llength $rerouted]: [join $rerouted]"
puts "eco: nets with changed wires [dict size $changed_nets]"
puts "eco: neighbours moved by the router [llength $neighbours]: [join $neighbours]"
dict for {name layers} $changed_nets {
  puts "eco: wires of $name changed on [join $layers]"
}
puts "eco: layers touched [join $layers_touched]"
puts "eco: router violations $route_violations after the route, $check_violations at the check"
puts "eco: antenna violations $antenna_violations"
dict for {figure before} $timing_before {
  puts [format "eco: %s: %.1f ps before, %.1f ps after" $figure $before [dict get $timing_after $figure]]
}
puts [format "eco: setup at the patched pins: %.1f ps before, %.1f ps after" [lindex $pin_slack_before 0] [lindex $pin_slack_after 0]]
puts [format "eco: hold at the patched pins: %.1f ps before, %.1f ps after" [lindex $pin_slack_before 1] [lindex $pin_slack_after 1]]
puts "eco: electrical violations $electrical_before before, $electrical_after after"
