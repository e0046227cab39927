source flow/common.tcl

read_libraries
read_db $::env(PLACE_START)
read_constraints
read_shift_constraints
check_constrained
set_layers
estimate_parasitics -placement

# port buffers, the scan enable tree and electrical repair
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
buffer_ports
source flow/scan_enable.tcl
repair_design -max_utilization $max_utilization
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "buffer_ports and repair_design added $added cells"

if {$port_buffer_rows > 0} {
  source flow/port_buffers.tcl
}

# new cells sit on their drivers, so many of them call for a placement pass
if {$added > $incremental_placement_share * $cells_before} {
  global_placement -incremental -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad
}
detailed_placement
if {$port_buffer_rows > 0} {
  foreach buffer $port_buffers {
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# setup at ss, then hold at ff
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
if {$place_hold_repair} {
  repair_hold $hold_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies
check_constrained

report_timing_summary
report_design_area
report_cell_usage

report_cell_counts

report_spares
write_db $::env(BUILD)/4_place.odb
write_def $::env(BUILD)/4_place.def
write_verilog -remove_cells [list $tap_master] $::env(BUILD)/4_place.v

# congestion and timing over a global route, after the checkpoint so that it keeps no guides
file mkdir $::env(BUILD)/reports
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD)/reports/4_place_congestion.rpt
estimate_parasitics -global_routing
puts "over the global route:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts [format "hold at ff over the global route: worst %.1f ps" [worst_slack -min -corner ff]]
