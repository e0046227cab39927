# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {L R SL}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set macro_master fakeregfile_128x64
set macro_count 10
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# delay cells for register and macro inputs that miss hold after the tree,
# each with its delay in ps at FF, smallest first, none by default; at most
# a chain of three on an input, kept only where the input's setup slack
# stays above the hold repair's setup margin
set hold_delay_cells {}
set hold_delay_chain 3
set hold_delay_reserve 3

# floorplan
# A first outline of 3,380 sites by 170 row pairs held the placed design at
# 49% (8,212 um2 of cells, taps and macros), and the routed design measured
# 8,703 um2, since the clock tree and hold repair add about 6%. The outline is
# sized for the routed figure: 49% of it is 17,761 um2, which at 174 row
# pairs (93.96 um) is 3,500 sites (189.00 um, aspect ratio 2.01). The routed
# design then measures 8,699 um2, or 49.0%. The width keeps the macro
# channels on the manufacturing grid. The margin is a multiple of both the
# row height and the M4 pitch, so that macros flush with the south core edge
# have their pins on M4 tracks.
set core_sites 3500
set core_row_pairs 174
set core_margin 2.16
set die_south 0
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_row_pairs * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set macro_halo 1.08
set row_min_width 14.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing tracks as the kit lays them: layer, x offset, x pitch, y offset, y pitch
set tracks {
  {M1 0.009 0.036 0.009 0.036}
  {M2 0.009 0.036 0.045 0.270}
  {M2 0.009 0.036 0.081 0.270}
  {M2 0.009 0.036 0.117 0.270}
  {M2 0.009 0.036 0.153 0.270}
  {M2 0.009 0.036 0.189 0.270}
  {M2 0.009 0.036 0.225 0.270}
  {M2 0.009 0.036 0.270 0.270}
  {M3 0.009 0.036 0.009 0.036}
  {M4 0.009 0.036 0.012 0.048}
  {M5 0.012 0.048 0.012 0.048}
  {M6 0.012 0.048 0.016 0.064}
  {M7 0.016 0.064 0.016 0.064}
  {M8 0.116 0.080 0.116 0.080}
  {M9 0.116 0.080 0.116 0.080}
}

# pins
set pin_length 0.4
set pin_widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_strap_clearance 0.1
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set north_pin_gap 0.05
set north_pin_inset 0.5
set west_pin_pitch 0.6
set west_pin_gap 0.3
set west_pin_share 0.4

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.9}
set m6_m7_cut_pitch {0.078 0.078}
# The top's M8 straps are assumed horizontal, VDD and VSS alternating, each
# net every 24 um from 6 um above revision A's south die edge (the origin);
# the block is fed where they cross its M7 straps.
set top_m8_pitch 24.0
set top_m8_offset {VDD 6.0 VSS 18.0}

# global placement
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set place_density 0.60
set place_pad 1

# placement with repair, times in ps
set incremental_placement_share 0.05
set setup_margin 0
set hold_margin 5
set place_hold_repair 1
set max_utilization 70
# port buffers legalized at their pins over this many rows, none by default
set port_buffer_rows 0
# revision B keeps the netlist's logic
set keep_logic 0

# scan chains
# chains in one serpentine of all clk flip-flops, or by clock gate
set scan_order_by_gate 0

# scan enable tree, lengths in um
# Leaves of 24 enable pins within 30 um, branches of 8, each level twice as
# wide as the one below, and a trunk buffer every 40 um from the west pin.
set scan_enable_leaf_fanout 24
set scan_enable_leaf_span 30
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_L
set scan_enable_branch_fanout 8
set scan_enable_branch_span 60
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_L
set scan_enable_trunk_step 40
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_pin_offset 3

# clock tree, times in ps
# The kit's clock wire value is about 51 ohm/um, so the tree is estimated on
# M5 (19 ohm/um), where its trunks are routed.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 70
set gate_buffer BUFx4_ASAP7_75t_L

set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_buffer_offset 0.5
# About 1,700 scan links meet hold by 0 to 5 ps once the tree is built, and
# the placement's margin of 5 ps padded them with 4,600 buffers (2% of the
# core), so the later stages keep 2 ps and the routed ECO repairs the rest.
set tree_hold_margin 2
# setup slack that hold repair leaves on a path it pads
set hold_setup_margin 0

# spare cells, none by default
set spare_cells {}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_clock_port clk
set spare_columns 0
set spare_rows 0
set spare_distance_bound 0

# routing and fill
# gcell edges over the adjusted capacity that the detailed route may start
# with, not checked by default
set route_overflow_limit ""
set bottom_routing_layer M2
set top_routing_layer M7
# a gap is filled in the threshold flavor of its neighbors
set fill_cells {}
foreach flavor $vt_flavors {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavor
  }
}
set extraction_rules $kit_dir/rcx_patterns.rules

# routed ECO
# Flat timing at the top reads hold inside a block a few ps worse than the
# block alone, so the routed block keeps 5 ps of hold at FF.
set eco_hold_margin 5
