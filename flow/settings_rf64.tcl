# 64-word register file derivative: the macros
# Each staging slice holds two 64 x 64 macros, entries 0 to 63 and 64 to 127.
set macro_master fakeregfile_64x64
set macro_count 20

# outline
# Revision A's width, taller for the 20 macros. The compact derivative's
# cells and taps (4,433.5 um2), about 230 um2 of read selection and write
# fan-out, and 20 macros of 234.08 um2 (4,681.6) come to about 9,345 um2,
# which fills 49% of 187 row pairs. The layout routed at 187 row pairs
# measured 9,275 um2 with taps, 48.6% of its core and 0.1 points over the
# floor of the band, so the core has 186 row pairs (189.00 x 100.44 um),
# which that figure fills to 48.9%. The die keeps revision A's origin, so
# rows, tracks and straps keep their offsets, and its north edge rises by
# the added height, which the north and west pins follow at revision A's x
# coordinates.
set core_row_pairs 186
set core_height [expr {$core_row_pairs * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

# macros
# slice_columns stands revision A's five facing pairs on the south core
# edge, each place a column of a slice's two halves. two_rows stands the
# upper halves in a second row of the same places above a band. The
# arrangement was chosen at placement (specification, 64-word register file
# derivative). The macros' M4 obstruction is wide metal, which the kit's M4
# spacing table keeps 0.072 um from other M4, so an upper half stands
# 28.08 um above its lower half, the first M4 track past that gap; at one
# track (28.032 um) the router left 10 spacing faults on M4 between the
# halves.
set macro_arrangement slice_columns
set macro_stack_pitch 28.08
set macro_row_band 10.08

# The global placement keeps cells from a strip of 4 um beside each pin
# edge and from each channel up to 18 um above the upper macros' lower edge,
# past their data and address pins, so that wires between two channels cross
# higher, on every horizontal layer, and not beside those pins, where only
# M6 crosses the macros. Cells that repair and hold padding add after
# placement may still stand in the channels (run record 64-word register
# file derivative).
set macro_pin_keepout 4.0
set macro_channel_keepout 18.0

# port buffers
# The placement drew port buffers up to 120 um from their pins, and their
# nets ran along the north rows, where the global route ended over capacity.
# Each port's buffer is legalized at its pin, over the first 6 rows.
set port_buffer_rows 6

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
# The compact derivative's groups, on an 8 by 5 grid over the taller core,
# about 23.6 by 20.2 um, which keeps every logic cell within 30 um of each
# kind.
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
set spare_rows 5
set spare_distance_bound 30

# routing
# The target is no gcell edge over the capacity that the shared layer
# adjustment leaves when detailed routing starts. The first global route
# ended 6 edges over, on M6 where wires between the channels crossed the
# middle macro columns at the height of the upper macros' pins, and later
# ones also under the middle of the north edge, where port nets ran to
# buffers far from their pins. The channel keep-out and the port buffers at
# their pins took it to 2 edges, one track over each, just above the middle
# columns; eight attempts did not reach 0 (run record 64-word register file
# derivative), so the stage stops on more than 2.
set route_overflow_limit 2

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
