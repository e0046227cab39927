# revision B: the south strip
# Revision A's routed cells, taps and macros measure 8,731 um2, 49.17% of its
# 17,758.44 um2 core, and 55% of a core of 15,875 um2. That is 84.0 um high,
# or 155.5 row pairs, at the same width of 189.00 um. Revision B's repairs
# keep the logic, and its routed block measured 8,760 to 8,830 um2 in the
# first runs, so the core keeps 157 row pairs (84.78 um, 16,023.42 um2), which
# holds that range at 54.7% to 55.1%. The strip is 17 row pairs, 9.18 um. The
# die's south edge rises by the strip and its north edge stays, so that
# revision A's north and west pins keep their places.
set strip_row_pairs 17
set strip [expr {$strip_row_pairs * 2 * $row_height}]
set die_south [expr {$die_south + $strip}]
set core_row_pairs [expr {$core_row_pairs - $strip_row_pairs}]
set core_height [expr {$core_row_pairs * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

# repair
# Revision A's repairs rebuilt some cones of logic, which the frozen netlist
# does not allow, so revision B's repairs only size and buffer.
set keep_logic 1

# spare cells
# Revision B goes into the top, so its base layers carry spare cells for a
# later metal-only change. A group of 17 spares and its tie cell stands near
# the centre of each cell of an 8 by 4 grid over the core, about 23.6 by
# 21.2 um, so that every logic cell has a group within 30 um. Each group
# holds the kit's smallest cells of each function outside the barred xp and
# x1p sizes, in the low-Vt flavor that synthesis maps to, and one flip-flop
# of the design's own type. The 32 groups take 59.7 um2, about what
# revision B's utilization band leaves.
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
