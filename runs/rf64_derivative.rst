64-word register file derivative
================================

The 64-word register file derivative ``wdu_rf64`` is the compact
derivative's function with each staging slice held in two 64 x 64 macros,
behind revision A's north pins, in revision A's width and a taller outline
(*WDU specification*, section *64-word register file derivative*).
Commands: ``make final views DERIVATIVE=rf64``, then ``signoff run
signoff/wdu_rf64.toml`` and ``make own-checks-rf64 DERIVATIVE=rf64``. Every
flow run below used four threads; the sign-off runs used 8 cores. The trial runs were made on the working tree
after ca20788 with the settings changed by hand between runs, in
``build/wdu_rf64`` and, for the second arrangement, in a copy of the tree
with a build folder of its own. The flow that closed was committed in
f33fa4b, f85117d and the commit that adds this record's sign-off section,
which sets the outline, keep-outs and port buffers.

Wrapper and bench
-----------------

``rtl/rf64/wdu_sram.sv`` keeps the module name and ports of the staging
wrapper and holds two ``fakeregfile_64x64`` macros, ``g_half[0]`` for
entries 0 to 63 and ``g_half[1]`` for 64 to 127. Address bit 6 steers the
read and write enables, and a select register that loads with bit 6 of the
read address on each read picks the read data, so the data holds between
reads and no cycle is added. ``signoff run signoff/wdu_rf64.toml --only
lock,design,bench`` passed the locked bench unchanged: 12 runs,
``bench_quads_per_cycle`` 2.0, ``bench_lane_quads_per_cycle`` 2.0,
``bench_close_latency_cycles`` 13.

Five mutants of the wrapper were run through the 12 bench runs by hand
(copies outside the tree):

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - select tied to 0
     - 11 of 12 runs fail (``idle`` passes)
   * - select inverted
     - 12 of 12 fail
   * - select loaded on every cycle, so read data does not hold
     - 5 fail (backpressure, both resets, both random seeds)
   * - write enable to both halves
     - 4 fail (backpressure, core reset, both random seeds)
   * - read enable to both halves
     - all 12 pass: the read data is the same, only power differs

The last mutant is what the per-half count below exists for.

Reads and writes of each half
-----------------------------

Coverage counts a module once, so it cannot show that both halves of every
slice are used. ``make rf64-half-counts`` builds the locked bench with a
module bound into every wrapper (``tests/rf64/half_counts.sv``) that counts
the wrapper's reads and writes at its ports and each macro's at its own
``ren_in`` and ``wen_in``, runs ``+test=workload`` and holds the log to
``scripts/half_counts.py``: exactly 20 halves, each read and written, and
the two halves' counts adding up to the wrapper's in each of the 10
wrappers. The script fails on ``tests/cases/rf64/half_counts_one_unread.log``
(one half never read) and on ``half_counts_both_read.log``, a real run of
the read-both-halves mutant (every half 6,144 reads against 3,072 writes,
12,288 reads at the macros against 6,144 at the ports). The real run:

.. list-table::
   :header-rows: 1

   * - bank
     - slice
     - half
     - reads
     - writes
   * - 0 and 1
     - 0 to 4
     - 0
     - 3,072 each
     - 3,072 each
   * - 0 and 1
     - 0 to 4
     - 1
     - 3,072 each
     - 3,072 each

The counts are even because the ring free lists hand out entries in order,
so the workload cycles through all 128 entries of each bank.

Outline
-------

The compact derivative's cells and taps (4,433.5 um2), about 230 um2 for the
read selection and write fan-out, and 20 macros of 8.36 x 28.0 um
(4,681.6 um2) come to about 9,345 um2, 49% of 187 row pairs of revision A's
width (189.00 x 100.98 um), and the first runs used that outline. The layout
routed there measured 9,275 um2 with taps, 48.60% of its core (sign-off's
``utilisation_pct``), 0.1 points over the floor of the band, so the core
was cut to 186 row pairs (189.00 x 100.44 um), where the layout that closed
measures 48.9%. The die is 193.32 x 104.76 um (20,252.2 um2), under the
21,000 um2 goal. It keeps revision A's origin, so rows, tracks and straps
keep revision A's offsets, and the north edge rises by 6.48 um. The pin file
``flow/wdu_rf64_pins.tcl`` is written by ``scripts/pins.tcl`` from revision
A's settings and the derivative's: every north pin has revision A's layer,
shape and x coordinate, 6.48 um higher, and the 55 west pins keep revision
A's order and layers in the northern 40% of the new height. Synthesis of
``design_rf64.json`` gave 19,595 cells, 6,956 of them flip-flops,
7,895.7 um2 with the macros.

Macro arrangements at placement
-------------------------------

Two arrangements were placed with the compact's placement settings and a
2 um keep-out beside each pin edge (``make placement-figures``):

- ``slice_columns``: revision A's five facing pairs on the south core edge,
  each place a column of a slice's lower half on the edge and its upper
  half above it.
- ``two_rows``: the lower halves in revision A's row, the upper halves in a
  second row at the same places above a band of 10.08 um.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - slice_columns
     - two_rows
   * - write / read bus, um
     - 30,088 / 21,655
     - 35,516 / 25,008
   * - all signal nets, um
     - 309,135
     - 315,791
   * - worst setup at SS, ps
     - +224.3
     - +186.4
   * - intake in / ``quad_ready`` out, ps
     - +301.2 / +296.3
     - +307.6 / +275.8
   * - feedback in / descriptor out, ps
     - +412.2 / +366.2
     - +396.3 / +267.1
   * - ``desc_ready`` in / lane out / ``lane_ready`` in, ps
     - +262.3 / +282.5 / +238.0
     - +186.4 / +260.2 / +237.3
   * - trial route congestion, gcell edges
     - 16
     - 17
   * - overflow after the global route stage, gcell edges
     - 6
     - 8

``slice_columns`` was chosen: its buses are 15% shorter and every port path
but the intake's has more slack. The band of ``two_rows`` takes 10 um from
the logic band and lengthens each slice's write and read buses by it.

Global route overflow and macro spacing
---------------------------------------

The target was no gcell edge over at the shared adjustment of 0.25, which was
not changed. The first global route stage ended 6 edges over, all
horizontal, beside the pin edges of slice 2's upper macros, at the height of
their write data and address pins. The congestion report names the nets:
the transport registers of slice 2's write data stood in slice 1's channel,
and the read and write address trees of a bank ran from channel to channel
at that height, so their wires crossed the macro columns on M6, the only
horizontal layer over a macro. Each attempt below was a full run from the
floorplan, at 187 row pairs unless noted.

.. list-table::
   :header-rows: 1

   * - attempt
     - cause addressed
     - edges over after the stage
   * - placement density 0.75 in place of 0.60
     - logic spilled from the logic band into the channels
     - 14 (the logic crowded the middle of the band)
   * - keep-out of 4 um at each pin edge
     - cells crowding the pin edges
     - 1 (M6, capacity 6, usage 7, beside slice 2's bank 0 upper macro)
   * - ``two_rows`` with a routing band of 3.024 um between the rows, 4 um
       keep-outs (and 20.16 um with 2 um keep-outs)
     - no horizontal layer but M6 between the channels
     - 6 (7)
   * - halves 28.08 um apart (see below), 4 um keep-outs
     - the same as the second attempt at the legal pitch
     - 13
   * - channels also kept from the global placement up to the top of the
       upper macros
     - wires between channels placed beside the columns
     - 6, all in the band under the middle of the north edge
   * - the same, up to 18 um above the upper macros' lower edge
     - keep room for cells in the upper channels
     - 10, most under the north edge
   * - each port's buffer legalized at its pin, with either keep-out
     - port nets running along the north rows (below)
     - 4 (full keep-out), 1 (18 um)
   * - the last, at 186 row pairs
     - the utilization margin (see *Outline*)
     - 2

The north-edge overflow of the later runs listed port nets: ``quad_bary``,
``fb_divergence`` and ``lane_header`` bits whose buffers stood 45 to 70 um
from their pins, so their nets ran along the north rows. The placement
inserts a buffer at each port and then places it as it places any cell.
Measured as the distance from each port's pin to the nearest cell on its
net, the released revision A has a median of 12 um and 445 of 1,406 ports
over 20 um, the compact 238 and this derivative 257. The derivative's
placement now legalizes each port's buffer at the point of the core nearest
its pin, spread over the first six rows (``flow/port_buffers.tcl``, chosen
by ``port_buffer_rows``, off for the released layouts), and keeps it there
through the incremental global placement. Every port then has a cell within
4.4 um of its pin, and the north-edge overflow went. Setup at SS after the
ECO was +202.2 ps in the last run without it (full keep-out, 187 row pairs)
and is +162.3 ps in the layout that closed, which also has the shorter
keep-out and core; which change took the 40 ps was not separated.

The run with one edge over then left 10 router violations, all M4 spacing
between the lower and upper macro of a column. The upper halves stood
28.032 um above the lower, one M4 track clear, which leaves 0.032 um between
the macros' M4 obstructions. These are wide metal, and the kit's M4 spacing
table keeps 0.072 um between wide metal and other M4, so the halves now
stand 28.08 um apart, the first M4 track past that.

The layout that closed enters detailed routing 2 edges over, each one track
over, just above the middle columns (x 77.5 um, y 60 to 62 um), and detailed
routing ends with no violation. The figures move by several edges with
small changes of placement, as they did for the square. The miss is listed
in ``signoff/pending`` with the figure, and the derivative's
``route_overflow_limit`` is 2, so the stage stops if a change makes it worse.
The stages that closed end with::

   global route overflow: 2 gcell edges
   router violations: 0
   ECO: 741 cells added, 1542 nets to route again
   setup at ss: worst 162.3 ps, total 0.0 ps
   hold at ff: worst 11.6 ps, total 0.0 ps

Sign-off
--------

``signoff run signoff/wdu_rf64.toml -j 8`` on the layout of the flow that
closed (the working tree after 9abdb4e, committed next with this section)
passed every check but ``record``, which has no row for the derivative
until a run with ``--record`` (record *Release 1.6*)::

   PASS  slack        36 of 36 items passed, 146 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  routing      5 of 5 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 817 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wdu_rf64 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (``make own-checks-rf64 DERIVATIVE=rf64``) passed::

   PASS utilization: 48.87% of the core, at most 49.5%, at least 48.5%
   PASS pins: 1353 north pins in spine order on M5 and M7, 55 west pins above 62.856 um, none south or east
   PASS macros: 10 macros 0.000 um above the south core edge, 10 macros stacked 28.08 um above row 0 with pins on M4 tracks, ...
   pin comparison: PASS, every north pin has revision A's layer, shape and x coordinate, on the raised north edge
   PASS vt: SLVT 16 of 28277 cells, 0.1%, at most 32%
   rf64-floorplan-rule-cases: revision A fails the derivative's macro rule, as it must
   rf64-floorplan-rule-cases: fails with a macro out of its column and names it, as it must
   rf64-floorplan-rule-cases: fails with an upper macro one M4 track low and names it, as it must
   own checks of the 64-word register file derivative: 0 failed

The floorplan rule's case with a macro out of its column first moved the
upper half of bank 1 of slice 3 one site east, into the next slice's macro,
so the check failed on the overlap and not on the column; it now moves it
one site west into its channel. The case with an upper macro one M4 track
low shows the stacked row's pitch check failing. ``make rf64-half-counts``
passed as above.

On its own worst endpoint the flow's timer read hold at FF +11.6 ps after
the ECO and sign-off +10.6 ps, an offset of 1.0 ps, inside the 3.1 ps that
the ECO's margin allows (record *Release 1.6*, hold correlation).

Against the compact derivative
------------------------------

The derivative's figures are from the sign-off run above, its own checks and
``make placement-figures`` on its final layout with the routed parasitics;
the compact's are from its sign-off in the release 1.4 run's configuration
(record *Square-slot derivative*), whose layout 1.5 rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative
     - 64-word register file derivative
   * - die
     - 193.32 x 82.08 um, 15,867.7 um2
     - 193.32 x 104.76 um, 20,252.2 um2 (goal at most 21,000)
   * - macro area
     - 10 x 280.9 um2, 2,809.0 um2
     - 20 x 234.08 um2, 4,681.6 um2
   * - cells, utilization
     - 4,369.9 um2, 49.28%
     - 4,506.9 um2, 48.87%
   * - routed wire length
     - 304,978 um
     - 360,333 um
   * - global route overflow entering detailed routing
     - 6 gcell edges
     - 2 gcell edges
   * - intake in / ``quad_ready`` out, routed
     - +244.4 / +218.4 ps
     - +229.9 / +249.9 ps
   * - feedback in
     - +318.8 ps
     - +334.1 ps
   * - descriptor out / ``desc_ready`` in
     - +281.7 / +233.0 ps
     - +236.9 / +221.0 ps
   * - lane out / ``lane_ready`` in
     - +243.2 / +214.3 ps
     - +214.0 / +162.3 ps
   * - setup at SS, ``func`` / ``shift``
     - +215.7 / +959.4 ps
     - +166.4 / +948.1 ps
   * - hold at FF, both modes
     - +9.9 ps
     - +10.6 ps
   * - ``clk`` insertion at SS, skew (sign-off)
     - 238.4 ps, 16.2 ps
     - 232.1 ps, 27.7 ps
   * - power: registers, clock, combinational, macros
     - 5.87, 1.94, 3.99, 15.21 mW
     - 6.00, 2.08, 5.07, 30.41 mW
   * - power, total (estimate)
     - 27.01 mW
     - 43.57 mW
   * - power without the macros, like for like (estimate)
     - 11.80 mW
     - 13.15 mW
   * - static drop, worst rail (estimate)
     - 0.66%
     - 0.59%
   * - hold cells (flow's final report)
     - 2,167, 157.0 um2
     - 2,543, 193.8 um2
   * - leakage stage: cells moved, setup at placement
     - 6,998, 261.7 to 105.1 ps
     - 5,330, 241.9 to 170.2 ps

The 20 macros count 30 mW where the compact's 10 count 15 mW, each at the
specification's 1.5 mW (the macro figures carry 0.2 and 0.4 mW of switching
on the macro pins besides). Like for like, without the macros, the
derivative draws 1.35 mW more: 1.08 mW of combinational power, for the read
selection, the write fan-out to two macros and the longer wires, 0.14 mW on
the clock, which reaches 40 macro clock pins, and 0.13 mW on the registers.
Its wiring is 18% longer, most of it in the read buses, which run from the
macros to the band above the columns. The static drop is about the
compact's: the taller core has more M7 straps and feed points (90 on VDD),
which carry the added macro power. The worst setup path starts at ``lane_ready``
(+162.3 ps routed, 52 ps less than the compact's); it was not analyzed
further. The clock skew at sign-off is 27.7 ps against the compact's
16.2 ps; its cause was not analyzed. Hold at FF is +10.6 ps with the ECO's
8.5 ps margin.

Not run or not judged
---------------------

The comparison of arrangements is at placement and the first global route
only. Mutants of the wrapper were run by hand, outside sign-off's own mutant
check. The static drop and power are estimates, since the macro model is
typical only and counts each macro at 1.5 mW.
