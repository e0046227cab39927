source flow/common.tcl

read_libraries
read_db $::env(BUILD)/6_grt.odb
set ::clock_tree_built 1
read_constraints
check_constrained
set_layers

# Fill goes in ahead of the route, because the decaps' M1 shapes would
# otherwise break spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::env(BUILD)/reports/7_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
puts "router violations: [router_violations $::env(BUILD)/reports/7_route_drc.rpt]"

report_spares
write_db $::env(BUILD)/7_route.odb
write_def $::env(BUILD)/7_route.def

read_extracted_parasitics $::env(BUILD)/7_route.spef
report_timing_summary extracted
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
