source flow/common.tcl

read_libraries
read_db $::env(BUILD)/8_eco.odb
set ::clock_tree_built 1
read_constraints
check_constrained

global_connect
check_placement -verbose
check_macros
check_supplies
set antenna_violations [check_antennas -verbose]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules"
}
detailed_route -check_only -output_drc $::env(BUILD)/reports/final_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
puts "router violations: [router_violations $::env(BUILD)/reports/final_drc.rpt]"

# Extraction drops the router's patches, so the database and the DEF are
# written first.
report_spares
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::env(BUILD)/final.v

read_extracted_parasitics $::env(BUILD)/final.spef
report_timing_summary extracted
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
puts "slew violations: [sta::max_slew_violation_count]"
puts "capacitance violations: [sta::max_capacitance_violation_count]"
puts "fanout violations: [sta::max_fanout_violation_count]"
report_design_area
report_cell_usage
report_cell_counts
