source flow/common.tcl

read_libraries
read_db $::env(BUILD)/7_route.odb
set ::clock_tree_built 1
read_constraints
read_shift_constraints
check_constrained
set_layers
set block [ord::get_db_block]

proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# each net's pins with their cells' masters, places and orientations
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

read_extracted_parasitics $::env(BUILD)/reports/8_eco_before.spef
puts "before the ECO:"
report_timing_summary extracted
set setup_before [worst_slack -max]
set hold_before [worst_slack -min -corner ff]
set electrical_before [electrical_violations]
puts "electrical violations: $electrical_before"

# one round of repair on the extracted wires, then the touched nets routed again
if {$setup_before < 0 || $hold_before < $eco_hold_margin || $electrical_before > 0} {
  set pins_before [net_pins]
  set cells_before [logic_cells]
  remove_fillers
  global_route -start_incremental
  repair_design -max_utilization $max_utilization
  repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
  repair_hold $eco_hold_margin
  detailed_placement
  check_placement -verbose

  # A net whose pins changed or moved keeps no old wire, so that it is routed
  # afresh.
  set pins_after [net_pins]
  set rerouted 0
  dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "ECO: [expr {[logic_cells] - $cells_before}] cells added, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/8_eco_congestion.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(BUILD)/reports/8_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
  puts "router violations: [router_violations $::env(BUILD)/reports/8_eco_drc.rpt]"

  read_extracted_parasitics $::env(BUILD)/reports/8_eco_after.spef
  puts "after the ECO:"
  report_timing_summary extracted
  puts "electrical violations: [electrical_violations]"
} else {
  puts "ECO: nothing to repair"
}

global_connect
check_macros
check_supply_pins
report_spares
write_db $::env(BUILD)/8_eco.odb
