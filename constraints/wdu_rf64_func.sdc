source /opt/signoff/sdc.tcl

# core period in ps
# The 1 GHz grade sets CORE_PERIOD to 1000 in its flow and its sign-off
# configuration. Every bound below that is one core period follows it.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 1176
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan shift is off in this mode, and the mode shift times the chains
set_case_analysis 0 [get_ports scan_en]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macro has a typical view only, so it gets twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# clk: intake, the rasterizer across the spine
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 650 [get_ports {quad_valid quad_header[*] quad_bary[*]}]
set_input_delay {*}$core -min 0 [get_ports {quad_valid quad_header[*] quad_bary[*]}]
set_output_delay {*}$core -max 650 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# clk: feedback
set_input_delay {*}$core -max 470 [get_ports {fb_valid fb_occupancy[*] fb_divergence[*]}]
set_input_delay {*}$core -min 0 [get_ports {fb_valid fb_occupancy[*] fb_divergence[*]}]

# clk: descriptor
set_input_delay {*}$core -max 530 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max 530 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]

# clk: lane data
set_input_delay {*}$core -max 530 [get_ports lane_ready]
set_input_delay {*}$core -min 0 [get_ports lane_ready]
set_output_delay {*}$core -max 530 [get_ports {lane_valid lane_header[*] lane_data[*] lane_last lane_half}]
set_output_delay {*}$core -min 0 [get_ports {lane_valid lane_header[*] lane_data[*] lane_last lane_half}]

# clk: scan chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core 0 [get_ports $core_scan_in]
set_output_delay {*}$core 0 [get_ports $core_scan_out]
# Scan data moves only in the mode shift, which holds it to its budget, so here the chain ends are only bounded, to one core period.
set_max_delay $core_period -from [get_ports $core_scan_in]
# Scan data moves only in the mode shift, which holds it to its budget, so here the chain ends are only bounded, to one core period.
set_max_delay $core_period -to [get_ports $core_scan_out]

# ring_clk: ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out[*]}]

# ring_clk: scan chain 15
set_input_delay {*}$ring 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring 0 [get_ports {scan_out[15]}]
# Scan data moves only in the mode shift, which holds it to its budget, so here the chain ends are only bounded, to one core period.
set_max_delay $core_period -from [get_ports {scan_in[15]}]
# Scan data moves only in the mode shift, which holds it to its budget, so here the chain ends are only bounded, to one core period.
set_max_delay $core_period -to [get_ports {scan_out[15]}]

# asynchronous resets
# an arrival at the pin, from which each reset's bound is timed
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n is asserted at any time and enters through its own synchronizer, so only its delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.stage1_q*/D}]
# rst_n has no clock at the pin, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.stage1_q*/D}]
# ring_rst_n is asserted at any time and enters through its own synchronizer, so only its delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_node.u_ring_reset_sync.stage1_q*/D}]
# ring_rst_n has no clock at the pin, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_node.u_ring_reset_sync.stage1_q*/D}]

# crossings from ring_clk to clk
# The threshold request enters a synchronizer, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_ring_bridge.u_threshold_request_sync.stage1_q*/D}]
# The clocks are unrelated, so a hold check on the threshold request means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_ring_bridge.u_threshold_request_sync.stage1_q*/D}]
# The threshold word is held while the synchronized request is high, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_ring_node.send_word_q*/CLK}] -to [get_clocks clk]
# The threshold word is held while the core captures it, so a hold check means nothing.
set_false_path -hold -from [get_pins {u_ring_node.send_word_q*/CLK}] -to [get_clocks clk]
# The status acknowledge enters a synchronizer, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_ring_bridge.u_status_acknowledge_sync.stage1_q*/D}]
# The clocks are unrelated, so a hold check on the status acknowledge means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_ring_bridge.u_status_acknowledge_sync.stage1_q*/D}]

# crossings from clk to ring_clk
# The threshold acknowledge enters a synchronizer, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.u_threshold_acknowledge_sync.stage1_q*/D}]
# The clocks are unrelated, so a hold check on the threshold acknowledge means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.u_threshold_acknowledge_sync.stage1_q*/D}]
# thresholds_stale enters a synchronizer, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.u_thresholds_stale_sync.stage1_q*/D}]
# The clocks are unrelated, so a hold check on thresholds_stale means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.u_thresholds_stale_sync.stage1_q*/D}]
# The status request enters a synchronizer, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.u_status_request_sync.stage1_q*/D}]
# The clocks are unrelated, so a hold check on the status request means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.u_status_request_sync.stage1_q*/D}]
# The status word is held while the synchronized request is high, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_ring_bridge.status_waves_q*/CLK u_ring_bridge.status_open_wave_q*/CLK u_ring_bridge.status_staging_empty_q*/CLK}] -to [get_clocks ring_clk]
# The status word is held while the ring captures it, so a hold check means nothing.
set_false_path -hold -from [get_pins {u_ring_bridge.status_waves_q*/CLK u_ring_bridge.status_open_wave_q*/CLK u_ring_bridge.status_staging_empty_q*/CLK}] -to [get_clocks ring_clk]
