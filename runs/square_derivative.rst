Square-slot derivative
======================

The square-slot derivative ``wdu_square`` is the compact derivative's
function and file list placed and routed in a square die for a slot of at
most 128 x 128 um, with the intake on the west edge and the outputs on the
east (*WDU specification*, section *Square-slot derivative*). Commands:
``make final views DERIVATIVE=square``, then ``signoff run
signoff/wdu_square.toml`` and ``make own-checks-square DERIVATIVE=square``.
Every run below used four threads. The trial runs were made on the working
tree after 2540328, in build folders of their own, with settings given by
temporary environment variables that were not committed. The flow that
closed was committed in caa6990 and 3d55405, and the sign-off run below is
of that flow.

Synthesis
---------

The square has its own synthesis of ``design_compact.json`` in
``build/wdu_square/synth``. Its netlist is the compact's byte for byte
(19,604 cells, 6,946 flip-flops, 6,039.6 um2 with the macros), since the
file list, constraints and script are the same.

Outline and pins
----------------

The compact's routed cells, taps and macros measure 7,242.5 um2. A square
core of 2,250 sites by 225 row pairs (121.50 um a side) holds that at
49.06%, and the die is 125.82 um a side (15,830.7 um2). The routed square
measures 49.05% (sign-off's ``utilisation_pct``), so the outline was kept.

``scripts/pins_square.tcl`` writes ``flow/wdu_square_pins.tcl``: 610 intake
pins on the west edge and 743 output pins on the east edge, both read from
north to south, on M4 and M6 in turn, spread over the core height less
0.5 um at each end, each on the first free track of its layer at or below
its share and clear of the M6 straps. The west pins are 0.20 um apart and
the east pins 0.16 um, so a layer has a pin every 0.39 or 0.32 um. A pin that
a strap pushes south moves the rest with it, and the shift is not won back:
the last three west pins and four east pins stand in the southern 0.5 um,
``lane_half`` at 2.172 um with its lower edge on the core edge, which is the
script's limit. The 55 clock, reset, ring and scan pins stand in the middle
of the north edge, west to east, on M5 and M7 at 0.6 um. The script keeps
pins clear of the core grid's straps only, so four north pins (``ring_clk``,
``ring_in[1]``, ``ring_out[6]``, ``scan_in[7]``) stand in line with the north
macros' own M5 straps and leave the edge sideways; the routes are clean. The script's output for revision A is
unchanged: ``make pins`` rewrites ``flow/wdu_pins.tcl`` byte for byte.

Macro arrangements at placement
-------------------------------

The macros' signal pins are all on one M4 edge and the macros stand R0 or
MY, so a pair's buses leave through the channel that its pins face, or
cross a macro on M6. Three arrangements were placed, each with two rows of
five macros and the logic between or around them:

- ``slice_rows``: a row on the north and one on the south core edge; in each
  row two facing pairs of one slice (bank 0 MY on the west, bank 1 R0 on the
  east) and one bank of slice 2 facing the east band. Each pair shares its
  slice's write buses. The channels open onto the logic band between the
  rows.
- ``bank_rows``: the same rows with bank 0 in the north row and bank 1 in the
  south, in the order of the lane data on the east edge, pairs of
  neighbouring slices of one bank facing their channels.
- ``centre_rows``: ``slice_rows`` with both rows back to back in the middle
  of the core and the logic in bands around them.

``make placement-figures`` (``scripts/placement_figures.tcl``) gives the
half-perimeter of the nets on the macros' write pins (data, mask, address,
enable) and read pins, of all signal nets, the worst setup slack at SS by
interface with placement parasitics, and a trial global route of the placed
layout at the flow's layer adjustment. The first comparison had 18 um
channels and no keep-outs (folders ``build/wdu_square``,
``build/wdu_square_bank_rows``, ``build/wdu_square_centre_rows``); the second
has the settings that closed (``build/wdu_square`` and
``build/wdu_square_cmp_*``). The other two arrangements were chosen by an
environment variable in the settings that was taken out again after the
comparison, since the floorplan's stamp does not see it;
``flow/floorplan_square.tcl`` still places all three by
``macro_arrangement``.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - slice_rows
     - bank_rows
     - centre_rows
   * - write / read bus, um (18 um channels)
     - 10,686 / 6,836
     - 10,129 / 7,451
     - 10,499 / 14,707
   * - all signal nets, um (18 um channels)
     - 230,356
     - 251,471
     - 241,405
   * - worst setup, ps (18 um channels)
     - +272.6
     - +261.8
     - +76.6
   * - trial route overflow, gcell edges (18 um channels)
     - 10
     - 11
     - 57
   * - write / read bus, um (as closed)
     - 12,504 / 10,170
     - 11,303 / 8,708
     - 8,969 / 15,305
   * - all signal nets, um (as closed)
     - 230,561
     - 254,562
     - 255,016
   * - trial route overflow, gcell edges (as closed)
     - 20
     - 6
     - 626
   * - intake in / ``quad_ready`` out, ps (as closed)
     - +360.1 / +288.2
     - +359.8 / +282.6
     - +350.4 / +249.6
   * - feedback in / descriptor out, ps (as closed)
     - +425.0 / +295.3
     - +403.2 / +304.8
     - +399.0 / +313.6
   * - ``desc_ready`` in / lane out / ``lane_ready`` in, ps (as closed)
     - +257.2 / +325.0 / +310.9
     - +249.2 / +323.3 / +289.5
     - +110.0 / +311.2 / +152.7
   * - overflow after the global route stage, gcell edges (as closed)
     - 1
     - 11 (stage stopped)
     - not run

``centre_rows`` puts the read buses and the output handshakes across the
logic bands (read bus twice as long, ``desc_ready`` and ``lane_ready`` 150 ps
worse) and crowds the macro block's channel mouths (626 edges over in the
trial route). ``bank_rows`` shortens the buses a little but lengthens all
signal wiring by 10%, since a bank's slices no longer share the intake
data, and its global route stage ended 11 gcell edges over against 1.
``slice_rows`` was chosen. The congestion report of every arrangement puts
the overflow at the macros' pin edges, mostly on the horizontal edges over
the macro next to its pins, where only M6 is free.

First routes: macro offsets
---------------------------

The first routed layout (macro places rounded to the site grid) left 672
router violations, all at the pin edges of the two R0 macros at
x = 44.496 um, most of them M4 spacing and end-of-line faults against the
macro's own M4 supply stripes, and extraction stopped on 162 shorts
(``RCX-0577``). Two trials with the places unrounded and rounded to the M4
pitch moved the faults to other macros (1,028 and 1,365 violations), so the
cause was the macros' offset to the tracks, not the channel. Revision A's
ten macros, which route clean, all stand at x = 0 (MY) or 0.064 um (R0)
modulo 0.216 um, the common period of the site and the M1 and M3 tracks.
With every place rounded up to that offset, all later runs had no router
violation.

Global route overflow
---------------------

The global route stage now reports the gcell edges over the capacity that
the layer adjustment leaves (``global route overflow: N gcell edges``) and,
where a layout sets ``route_overflow_limit``, stops above it. With the limit
at 0 it stopped the two offset trials (13 and 17 edges), which is the
check's failing case. The target was no edge over at the shared adjustment
of 0.25, which was not changed. The attempts, each a full run from the
floorplan:

.. list-table::
   :header-rows: 1

   * - attempt
     - cause addressed
     - edges over after the stage
   * - revision A's macro offsets, 18 um channels
     - pin access at the macro edges
     - 9
   * - soft keep-out of 2 um from the global placement at each pin edge,
       channels widened to 20.2 um
     - cells crowding the pin edges
     - 1
   * - keep-out of 3 um
     - the same, further
     - 2
   * - pin edges placed in gcells that lie almost wholly outside the macro
       (18 and 20.2 um channels)
     - the gcell that holds the pins has only M6 free over the macro
     - 5 and 18
   * - 100 congestion rounds for the first global route
     - the router ended its rounds at 18 edges while each round halved them
     - 9 and 1 (the router stopped after the same six rounds)
   * - one tie cell a macro for the write mask in place of one a pin
       (640 tie cells at the pin edges)
     - cells and short wires at the pin edges
     - 7 and 3

None reached zero, and the figures move by several edges with small changes
of placement. The keep-outs were kept (1 edge against 9 without them), the
other changes were not. The stage that closed ends with::

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 6. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   global route overflow: 1 gcell edges

The one edge is horizontal, at (26.22, 19.95) to (26.79, 20.52) um, capacity
10 and usage 11, on the pin edge of slice 3's bank 0 macro in the south row.
Detailed routing then finished with no violation. The miss is listed in
``signoff/pending`` and the square's ``route_overflow_limit`` is 1, so the
stage stops if a change makes it worse. The compact derivative, as released,
ended its first global route 12 edges over and entered detailed routing
6 edges over (its ``6_grt`` log).

Sign-off
--------

``signoff run signoff/wdu_square.toml`` on the layout of the committed flow
passed every check but ``record``, which has no row for the square until a
run with ``--record``::

   PASS  slack        36 of 36 items passed, 213 s
   PASS  ir           2 of 2 items passed, 911 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for wdu_square: run once with --record, and commit it
   SIGNOFF FAIL wdu_square (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A second run with ``--record`` wrote the row (see below). The project's own
checks (``make own-checks-square DERIVATIVE=square``) passed::

   PASS die: 125.820 x 125.820 um, each side at most 128 um
   PASS pins: 610 west pins in intake order on M4 and M6, 743 east pins in output order on M4 and M6, 55 north pins in clock and test order on M5 and M7, none south
   PASS macros: 5 macros 0.012 um below the north core edge, 5 macros 0.000 um above the south core edge with pins on M4 tracks, two facing pairs of a slice and one bank of slice 2 facing east in each row, in columns, narrowest band 16.200 um (at least 16) and channel 20.216 um (at least 16)
   PASS vt: SLVT 28 of 26351 cells, 0.1%, at most 32%
   floorplan-rule-cases: revision A fails the square's die, pin and macro rules, as it must
   floorplan-rule-cases: fails with quad_header out of order and names it, as it must
   own checks of the square-slot derivative: 0 failed

The scan enable enters through a port buffer in the north channel's rows,
11.3 um from its pin (``make enable-report``: one port load, worst slew at
SS 247.1 ps, no violation). The enable stage set one trunk buffer over
60.6 um, which the placement's repair removed, as it does in revision A, so
the port buffer drives the top branch 58.6 um away directly.

Against the compact derivative
------------------------------

Sign-off figures are from the runs above and from the compact's sign-off in
the release 1.4 run's configuration; port slacks are the worst setup slack
at SS in ``func`` with the routed parasitics (``make placement-figures
FIGURES_DB=.../final.odb FIGURES_SPEF=.../final.spef``).

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative
     - square-slot derivative
   * - die
     - 193.32 x 82.08 um, 15,867.7 um2
     - 125.82 x 125.82 um, 15,830.7 um2
   * - cells, utilization
     - 4,369.9 um2, 49.28%
     - 4,349.0 um2, 49.05%
   * - routed wire length
     - 304,978 um
     - 265,127 um
   * - global route overflow entering detailed routing
     - 6 gcell edges
     - 1 gcell edge
   * - intake in / ``quad_ready`` out, routed
     - +244.4 / +218.4 ps
     - +254.7 / +223.5 ps
   * - feedback in
     - +318.8 ps
     - +322.2 ps
   * - descriptor out / ``desc_ready`` in
     - +281.7 / +233.0 ps
     - +240.8 / +232.9 ps
   * - lane out / ``lane_ready`` in
     - +243.2 / +214.3 ps
     - +298.1 / +220.0 ps
   * - setup at SS, ``func`` / ``shift``
     - +215.7 / +959.4 ps
     - +219.8 / +908.5 ps
   * - hold at FF, both modes
     - +9.9 ps
     - +4.3 ps
   * - ``clk`` insertion at SS, skew (sign-off)
     - 238.4 ps, 16.2 ps
     - 237.6 ps, 23.1 ps
   * - power: registers, clock, combinational, macros
     - 5.87, 1.94, 3.99, 15.21 mW
     - 5.94, 1.93, 3.24, 15.18 mW
   * - power, total (estimate)
     - 27.01 mW
     - 26.29 mW
   * - static drop, worst rail (estimate)
     - 0.66%
     - 1.04%
   * - hold cells (flow's final report)
     - 2,167, 157.0 um2
     - 1,755, 138.8 um2
   * - leakage stage: cells moved, setup at placement
     - 6,998, 261.7 to 105.1 ps
     - 7,000, 257.2 to 112.2 ps

The square's wiring is 13% shorter: the intake and the lane data no longer
both run from one north edge down to the macro row and back. Its
combinational power is 0.75 mW lower, most likely for the same reason. Its
hold slack at FF is 5.6 ps less. The worst hold path ends at a write-data
input of slice 0's bank 1 macro (``wdata_in[44]``), which the routed ECO
holds at its 5 ps margin by the flow's own timer and sign-off reads at
4.3 ps. The static drop is higher. The square's VDD is fed at 55 points on
11 M7 straps against the compact's 54 on 18, and its worst point is a macro
clock buffer at (45.4, 121.8) um, beside the north row; it stays under the
block's 1.5%.

Not run or not judged
---------------------

The trial runs were not signed off. The comparison of arrangements is at
placement only, and ``bank_rows`` was taken through the global route stage
once. The static drop and power are estimates, since the macro model is
typical only and counts each macro at 1.5 mW.
