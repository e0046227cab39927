# square-slot derivative: the outline
# The compact derivative's routed cells, taps and macros measured 7,242.5 um2.
# At 49% that is a core of 14,780 um2, or 121.6 um square. The core is 2,250
# sites by 225 row pairs, 121.50 um on each side (49.06% at the compact's
# figure), and the die 125.82 um with the usual margin. The slot allows at
# most 128 um, or 229 row pairs of core.
set core_sites 2250
set core_row_pairs 225
set die_south 0
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_row_pairs * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set slot_side 128.0

# pins
# The intake enters on the west edge and the feedback, descriptor and lane
# data leave on the east edge, each edge read from north to south. Clocks,
# reset, ring and scan stand in the middle of the north edge, west to east,
# at revision A's west pitch. Side pins alternate on M4 and M6 and are spread
# over the edge as the north pins of revision A are.
set west_pins_order {quad}
set east_pins_order {fb desc lane}
set side_pin_layers {M4 M6}
set side_pin_gap 0.05
set side_pin_inset 0.5
set control_pin_layers {M5 M7}
set control_pin_pitch 0.6

# macros
# Two rows of five, one on the north and one on the south core edge, with
# the logic in the band between them. Each row holds two facing pairs and one
# macro that faces the east band. A channel between a facing pair is wide
# enough for rows of cells and opens onto the band. The arrangement names
# which macros share a row and a channel (see floorplan_square.tcl); the
# other two were compared at placement and not chosen.
set macro_arrangement slice_rows
# Beside each pin edge a strip of 2 um is kept from the global placement,
# which cut the global route's overflow at the pin edges from 9 gcell edges
# to 1. The channels are widened to hold it and still give rows of 14 um.
set macro_west_band 16.0
set macro_channel 20.2
set macro_pin_keepout 2.0

# scan chains
# Chains run through the flip-flops of one clock gate before the next, so
# that few scan links join two gated branches of the tree.
set scan_order_by_gate 1

# hold repair
# Hold is repaired only once the tree is built, against propagated clocks,
# and keeps 50 ps of setup slack on any path that it pads. A register or
# macro input that misses hold takes the kit's delay cells first where its
# setup slack allows. The delays are the FF rise delays at 0.72 fF with the
# 5% early derate, rounded down, and serve only to choose a cell.
set place_hold_repair 0
set hold_setup_margin 50
set hold_delay_cells {
  {HB1xp67_ASAP7_75t_R 14}
  {HB2xp67_ASAP7_75t_R 20}
  {HB3xp67_ASAP7_75t_R 27}
  {HB4xp67_ASAP7_75t_R 35}
}

# spare cells
# The compact derivative's groups on a 5 by 5 grid over the square core,
# 24.3 um apart, which keeps every logic cell within 30 um of each kind.
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2 NOR2x1_ASAP7_75t_L 3
  inv INVx1_ASAP7_75t_L 3
  buf BUFx2_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}
set spare_columns 5
set spare_rows 5
set spare_distance_bound 30

# routing
# The target is no gcell edge over the capacity that the shared layer
# adjustment leaves when detailed routing starts. Six attempts left at best
# one edge one track over, next to a macro's pin edge (run record Square-slot
# derivative), so the stage stops on more than that.
set route_overflow_limit 1

# routed ECO, times in ps
# Sign-off extracts the layout again with its own extractor and times it in
# its own timer. On the square's release 1.5 layout, at the ten endpoints
# with the least hold slack at FF in sign-off, the flow's timer read 0.1 to
# 3.1 ps more slack: up to 2.1 ps from the parasitics (the same timer with
# sign-off's parasitics read within 1.0 ps of sign-off) and about 1.0 ps
# from the delay of the buffer that drives a macro's clock pins. Macro write
# inputs carry the largest offsets (run record Release 1.6, hold
# correlation). The ECO therefore holds the sign-off margin of 5 ps plus the
# largest measured offset, rounded up to the half ps.
set eco_hold_margin 8.5

# leakage recovery on the placed layout, times in ps
# Logic cells and flip-flops in the low-Vt flavor move to the regular flavor
# of the same size, in rounds of falling slack, before the tree is built. A
# cell moves only where its worst setup slack is over the round's bound, and
# a round takes back every cell on a path that then falls under the margin
# at SS. The margin covers what the tree and the routes take from placement
# estimates. The clock network, the spares, ties and fill keep their flavor.
set leakage_rounds {400 250 180 140}
set leakage_setup_margin 100
