# compact derivative: the outline
# Revision A's width and its north and west pins, with the height cut from
# the south in whole row pairs, as revision B's strip is. The ring free lists
# take 1,046 um2 out of synthesis (6,039.6 um2 with macros, against 7,086.0),
# and the hold method with the leakage stage about 280 um2 of hold cells. The
# routed cells, taps and macros of a first outline of 146 row pairs measured
# 7,224 um2, 48.5% of its core, at the floor of the band, and would fill
# 49.2% of 144 row pairs (77.76 um, 14,696.6 um2). The layout routed at 144
# row pairs measures 49.3%. The strip is 30 row
# pairs, 16.20 um. The die's south edge rises by the strip and its north edge
# stays, so that revision A's pins keep their places.
set strip_row_pairs 30
set strip [expr {$strip_row_pairs * 2 * $row_height}]
set die_south [expr {$die_south + $strip}]
set core_row_pairs [expr {$core_row_pairs - $strip_row_pairs}]
set core_height [expr {$core_row_pairs * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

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
# The derivative goes into a later chip, so its base layers carry revision
# B's spare groups on an 8 by 4 grid over the core, about 23.6 by 19.4 um,
# which keeps every logic cell within 30 um of each kind.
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
set spare_columns 8
set spare_rows 4
set spare_distance_bound 30

# leakage recovery on the placed layout, times in ps
# Logic cells and flip-flops in the low-Vt flavor move to the regular flavor
# of the same size, in rounds of falling slack, before the tree is built. A
# cell moves only where its worst setup slack is over the round's bound, and
# a round takes back every cell on a path that then falls under the margin
# at SS. The margin covers what the tree and the routes take from placement
# estimates. The clock network, the spares, ties and fill keep their flavor.
set leakage_rounds {400 250 180 140}
set leakage_setup_margin 100
