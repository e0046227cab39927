source flow/common.tcl

read_libraries
read_db $::env(BUILD)/5_cts.odb
set ::clock_tree_built 1
read_constraints
read_shift_constraints
check_constrained
set_layers
file mkdir $::env(BUILD)/reports

global_route -congestion_report_file $::env(BUILD)/reports/6_grt_congestion.rpt -verbose
puts "over the first global route:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts [format "hold at ff: worst %.1f ps" [worst_slack -min -corner ff]]

# repair over the routes, then route the changed nets again
estimate_parasitics -global_routing
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_hold $tree_hold_margin
global_route -start_incremental
detailed_placement
set congestion_report $::env(BUILD)/reports/6_grt_congestion.rpt
file delete -force $congestion_report
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $congestion_report
set route_output [utl::teeStringEnd]

# Overflow left for the detailed router, in gcell edges over the capacity
# that the layer adjustment leaves. The router writes no report and no
# message without one.
set overflow_edges 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow_edges [regexp -all -line {^violation type:} [read $report]]
  close $report
}
if {[regexp {(\d+) gcell edges exceed} $route_output match edges]} {
  set overflow_edges [expr {max($overflow_edges, $edges)}]
}
puts "global route overflow: $overflow_edges gcell edges"
if {$route_overflow_limit ne "" && $overflow_edges > $route_overflow_limit} {
  error "global route overflow: $overflow_edges gcell edges over the adjusted capacity, at most $route_overflow_limit before detailed routing"
}

# ASAP7's technology LEF has no antenna rules and the kit has no diode, so
# the check stands where a repair would run.
set antenna_violations [check_antennas -verbose]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules"
}

check_placement -verbose
global_connect
check_macros
check_supplies
check_constrained
report_timing_summary global_routing
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
report_design_area

report_spares
write_db $::env(BUILD)/6_grt.odb
write_guides $::env(BUILD)/6_grt.guide
