WDU integration notes
=====================

The WDU is delivered as a hardened block for the shader engine's top level,
in two revisions and a faster grade. Revision A is the full block. Revision
B is the same block after a 9.18 um strip along the south edge has been
given to the parameter cache. Both are signed off to the same limits at
850 MHz, and the top uses the one that its floorplan review settles on. The
1 GHz grade is the same RTL closed at 1.0 ns in revision B's outline with
revision B's pins, so that it drops into revision B's place. It is signed
off to its own limits, which differ from revision B's only in the core
period, the longest crossing bound and the outline. The ports and their behaviour are in the
*WDU interface*, and the sizes and budgets are derived in the *WDU
specification*.

Outline and coordinate frame
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B and the 1 GHz grade
   * - die, in revision A's frame
     - (0, 0) to (193.32, 98.28) um
     - (0, 9.18) to (193.32, 98.28) um
   * - die size
     - 193.32 x 98.28 um
     - 193.32 x 89.10 um
   * - core
     - 189.00 x 93.96 um
     - 189.00 x 84.78 um
   * - origin of the abstract and the GDS
     - the die's lower-left corner
     - the die's lower-left corner, which is (0, 9.18) in revision A's frame

The routed database and DEF of every configuration are in revision A's
frame, so revision B's and the grade's DEFs have their die area from
y = 9.18 um. The abstract and the GDS
of each revision have their origin at that revision's lower-left corner. A
top that replaces revision A by revision B places revision B 9.18 um higher,
and every north and west pin then lies exactly where revision A's did.

Pins
----

All 1,353 wide-interface pins are on the north edge in the spine's order,
west to east: intake, feedback, descriptor, lane data. They alternate
between M5 and M7. The 55 clock, reset, ring and scan pins are on the west
edge on M4 and M6, above 58.968 um in revision A's frame, which is the
northern 40% of revision A and lies in the northern half of revision B. The
south and east edges have no pins.

The pin file ``wdu_pins.tcl`` gives every pin's layer, centre and size in
revision A's frame. It is written by ``scripts/pins.tcl`` from the spine order
(``make pins``) and serves both revisions. Revision B's north and west pins
are revision A's, in layer, shape and place, and so are the 1 GHz grade's,
which ``scripts/compare_pins.py`` checks on the routed DEFs. The hand-off target also checks, for each
revision, that the abstract's pins and the DEF's pins agree with the pin file.

Routing layers
--------------

The block's signals and clocks use M2 to M7. M8 and M9 over the block are
free for the top's power grid and carry no block wiring. M7 holds the block's
supply straps as well as signal wires and north pins, so the top must not
route signals on M7 over the block.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's grid has M1 and M2 rails,
M5 and M6 straps, and vertical M7 straps 0.544 um wide at a pitch of 10.8 um
for each net, which are the block's supply pins. The top must connect its M8
straps to them.

The requirements allow 3% of static drop from the bumps to the cells. The
drops of the top and of the block add, so the block takes 1.5% from its M7
straps to its cells and leaves 1.5% to the top, from the bumps to the block's
M7 straps. The block's analysis assumes that the top runs horizontal M8
straps of each net every 24 um, ``VDD`` at 6, 30, 54 and 78 um and ``VSS`` at
18, 42, 66 and 90 um in revision A's frame, and feeds the block where they
cross its M7 straps. In revision B the ``VDD`` strap at 6 um falls in the
strip, so revision B and the 1 GHz grade are fed from the other three
``VDD`` straps, and their analysis assumes exactly that. A sparser M8 grid raises the block's share.

Each SRAM macro counts at 1.5 mW. Power and drop figures are estimates,
because the macros have only a typical timing view and their power view was
derived without internal power. The figures of each sign-off run are in the
run records.

Clocks and resets
-----------------

``clk`` runs at 1.176 ns (1.0 ns in the 1 GHz grade) and ``ring_clk`` at
10 ns, unrelated to each other. Both are propagated inside the block. The
insertion delays below are the mean arrival at the block's registers from
the clock pin, measured by ``make skew`` on the final layouts of the release
1.2 run at 7b294e7. Revision B's and the grade's trees include their spare
flip-flops, and revision B's rose by 27 ps at SS against release 1.1, where
it had no spares and another placement.

.. list-table::
   :header-rows: 1

   * - clock and corner
     - revision A insertion
     - revision A skew
     - revision B insertion
     - revision B skew
     - 1 GHz grade insertion
     - 1 GHz grade skew
   * - ``clk``, SS
     - 258.0 ps
     - 23.8 ps
     - 262.7 ps
     - 15.8 ps
     - 254.7 ps
     - 20.6 ps
   * - ``clk``, FF
     - 148.8 ps
     - 15.8 ps
     - 155.1 ps
     - 11.7 ps
     - 149.8 ps
     - 20.6 ps
   * - ``ring_clk``, SS
     - 128.6 ps
     - 10.7 ps
     - 126.7 ps
     - 7.6 ps
     - 129.8 ps
     - 6.3 ps
   * - ``ring_clk``, FF
     - 72.6 ps
     - 5.6 ps
     - 71.0 ps
     - 3.3 ps
     - 72.7 ps
     - 2.4 ps

1 GHz grade
-----------

The grade differs from revision B in what follows. Everything else, the
outline, the frame, the pins, the layers, the feed points and the outside
delays, is revision B's.

.. list-table::
   :header-rows: 1

   * - item
     - revision B
     - 1 GHz grade
   * - ``clk`` in ``func``
     - 1.176 ns
     - 1.0 ns, crossings bounded to 1.0 ns
   * - netlist
     - revision A's stitched netlist, frozen
     - its own, synthesized at 1.0 ns, with its own chains
   * - setup slack at SS, ``func``
     - +171.3 ps
     - +57.4 ps
   * - hold slack at FF
     - +8.5 ps
     - +9.1 ps
   * - hold cells
     - 6,201 buffers
     - 2,813, of them 1,176 of the kit's ``HB1xp67`` to ``HB4xp67`` delay
       cells
   * - spare groups
     - 32, on an 8 by 4 grid
     - 64, on an 8 by 8 grid
   * - utilization
     - 55.47%
     - 53.56%
   * - power, workload at the full rate
     - 32.2 mW (estimate)
     - 33.9 mW (estimate)
   * - static drop, ``VDD`` and ``VSS``
     - 0.55% and 0.55% (estimate)
     - 0.71% and 0.60% (estimate)

The figures of both come from the release 1.2 run at 7b294e7 (record
*Release 1.2*). Power and drop rest on the macros' typical-only view and
on 1.5 mW a macro, so they are estimates, and the top's share of the drop is
the same 1.5% as for revision B. The delay cells are ordinary cells of the
kit, barred by the kit's own flow with its other ``xp`` cells to ease
congestion, which they did not cost in the grade, and the
sign-off's DRC, LVS and electrical checks passed with them. The grade's
timing models are written as for the revisions, at 1.0 ns, and cover the
functional mode only.


Release 1.3: width mode 3 changed in metal
------------------------------------------

In release 1.3 width mode 3 decides on divergence alone in revision B and
in the 1 GHz grade (*WDU specification*, section *Late change: width mode 3
on divergence alone*). The change is made in metal on the base layers of
release 1.2, with spare cells, so the cells, the fill and every layer below
the routing are those of release 1.2. Revision A has no spare cells and
keeps the base function; a late change of revision A needs new base layers.

.. list-table::
   :header-rows: 1

   * - layout
     - width mode 3
     - hand-off folder
     - sign-off
   * - revision A
     - base: a second code for auto
     - ``build/wdu/handoff``
     - ``signoff/wdu.toml``
   * - revision B, release 1.3
     - changed: divergence alone
     - ``build/wdu_revb_eco_mode3/handoff``
     - ``signoff/wdu_revb_eco_mode3.toml``
   * - 1 GHz grade, release 1.3
     - changed: divergence alone
     - ``build/wdu_1ghz_eco_mode3/handoff``
     - ``signoff/wdu_1ghz_eco_mode3.toml``
   * - revision B and the grade, release 1.2 (the base layers)
     - base
     - ``build/wdu_revb/handoff``, ``build/wdu_1ghz/handoff``
     - ``signoff/wdu_revb.toml``, ``signoff/wdu_1ghz.toml``

The top takes the changed folders for revision B and the grade. Each holds
the changed views (GDS, abstract, timing models, parasitics, netlist,
constraints, database and DEF), the metal patch (``mode3.patch``), the
changed design's RTL in ``rtl/``, made by ``make mode3-rtl`` from ``rtl/``
and the RTL patch as its ``GENERATED.txt`` says, and the spare list, in
which the five spares that the change takes are marked in use, all under
the folder's manifest. Pins, outline, frame, layers, feed points, clocks
and outside delays are those of release 1.2.

GDS layers that differ from release 1.2, by the kit's layer map, found by
XOR of every layer of the changed GDS with the base's (``make
eco-gds-layers``):

.. list-table::
   :header-rows: 1

   * - layout
     - GDS layers changed
     - masks
   * - revision B
     - M2 (20/0), M3 (30/0), M4 (40/0), V1 (21/0), V2 (25/0), V3 (35/0)
     - 6
   * - 1 GHz grade
     - M2 to M6 (20/0, 30/0, 40/0, 50/0, 60/0), V1 to V5 (21/0, 25/0,
       35/0, 45/0, 55/0)
     - 10

The base layers were shown identical in three ways. Every other GDS layer,
the cells' diffusion, poly, implant and M1 layers and the fill among them,
has no differing shape. The sign-off's frozen check holds the changed
layout's cells, places and fill to release 1.2's final DEF (``base_layers``)
and its wires and vias to them on the layers above the change (V4 to M7 in
revision B, V6 and M7 in the grade). And the base that the patch is applied
to is release 1.2's: its final database, DEF, netlist and parasitics have the
checksums of a rebuild at release 1.2's commit
(``eco/base_release_1_2.sha256``, ``make eco-base-release-check``).

The change does not move any figure of the table in *1 GHz grade* above:
setup, hold, power and drop of each changed layout are those of its base
(run record *Late change of width mode 3*, and *Release 1.3* for the
release run's figures).



Release 1.4: the compact derivative
-----------------------------------

The compact derivative ``wdu_compact`` is a smaller, lower-power WDU for a
later chip (*WDU specification*, section *Compact derivative*). It has
release 1.3's function, width mode 3 on divergence alone, and it takes
revision A's place at the interface: the same ports, every north and west pin
of revision A in layer, shape and place, the same clocks, modes, outside
delays, feed rule and share of the static drop. Its hand-off folder is
``build/wdu_compact/handoff`` and its sign-off ``signoff/wdu_compact.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - compact derivative
   * - width mode 3
     - base: a second code for auto
     - divergence alone
   * - die, in revision A's frame
     - (0, 0) to (193.32, 98.28) um
     - (0, 16.20) to (193.32, 98.28) um
   * - die area
     - 18,999.5 um\ :sup:`2`
     - 15,867.7 um\ :sup:`2`
   * - power, workload at the full rate (estimate)
     - 31.7 mW
     - 27.0 mW
   * - static drop, worst rail (estimate)
     - 0.59%
     - 0.66%
   * - spare cells
     - none
     - 32 groups, listed in the folder's ``wdu_spares.txt``
   * - chains
     - revision A's 16
     - its own 16, of 113 to 456 flip-flops

The derivative's abstract and GDS are moved into its own frame, whose origin
is its die's lower-left corner, as revision B's are, so a pin at (x, y) in
revision A's frame lies at (x, y - 16.20) in the derivative's. The top's M8
straps are assumed at revision A's pitch and offsets in revision A's frame,
and the derivative's feed points are where they cross its M7 straps
(``signoff/wdu_compact_feeds.toml``). The figures come from the run records
*Compact derivative* and *Release 1.4*. The derivative's power counts each
macro at exactly 1.5 mW; revision A's counts the kit view's 0.13 mW of
leakage a macro on top, 1.29 mW in all.

Release 1.5: the square-slot derivative
---------------------------------------

The square-slot derivative ``wdu_square`` is the WDU for a chip that places
each dispatcher in a slot of at most 128 x 128 um between its rasterizer on
the west and its shader array on the east (*WDU specification*, section
*Square-slot derivative*). It has the compact derivative's function, ports,
clocks, modes, outside delays and share of the static drop, in a square
outline with the interfaces on other edges. Its hand-off folder is
``build/wdu_square/handoff`` and its sign-off ``signoff/wdu_square.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - square-slot derivative
   * - die, in its own frame
     - (0, 0) to (193.32, 82.08) um
     - (0, 0) to (125.82, 125.82) um
   * - die area
     - 15,867.7 um\ :sup:`2`
     - 15,830.7 um\ :sup:`2`
   * - intake pins
     - north edge, west to east
     - west edge, north to south, on M4 and M6
   * - feedback, descriptor and lane pins
     - north edge, west to east
     - east edge, north to south, on M4 and M6
   * - clock, reset, ring and scan pins
     - west edge, north to south, on M4 and M6
     - north edge, west to east, on M5 and M7, between x = 46.7 and 79.1 um
   * - power, workload at the full rate (estimate)
     - 27.0 mW
     - 26.3 mW
   * - static drop, worst rail (estimate)
     - 0.66%
     - 1.04%
   * - spare cells
     - 32 groups
     - 25 groups, listed in the folder's ``wdu_spares.txt``

The die, the abstract, the GDS and the pin file share one frame, whose origin
is the die's lower-left corner. Within an edge each bus runs least
significant bit first, so ``quad_valid`` is the northernmost west pin and
``lane_half`` the southernmost east pin. Side pins leave the edge on M4 and
M6, so the top reaches them with horizontal wires on those layers and must
keep M4 and M6 free of its own wiring in line with them outside the block.
The top's M8 straps are assumed horizontal, VDD and VSS alternating, each net
every 24 um from 6 um above the die's south edge, as for revision A, and the
feed points are where they cross the square's M7 straps
(``signoff/wdu_square_feeds.toml``). Release 1.6 re-releases the square
for its hold margin alone: hold at FF inside the square is +11.6 ps at
sign-off, against +4.3 ps in release 1.5, and the layout before the routed
ECO is release 1.5's. The figures come from the run records *Square-slot
derivative*, *Release 1.5* and *Release 1.6*.

Release 1.6: the 64-word register file derivative
-------------------------------------------------

The 64-word register file derivative ``wdu_rf64`` is the WDU for a chip whose
register-file compiler builds two-port instances of at most 64 words (*WDU
specification*, section *64-word register file derivative*). It has the
compact derivative's function, ports, clocks, modes, outside delays and share
of the static drop, with each staging slice in two ``fakeregfile_64x64``
macros, in revision A's width and a taller outline. Its hand-off folder is
``build/wdu_rf64/handoff``, its sign-off ``signoff/wdu_rf64.toml``, and its
constraints are ``constraints/wdu_rf64_func.sdc`` and
``constraints/wdu_rf64_shift.sdc``, which the folder's SDC files are written
from.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - 64-word register file derivative
   * - die, in revision A's frame
     - (0, 16.20) to (193.32, 98.28) um
     - (0, 0) to (193.32, 104.76) um
   * - die area
     - 15,867.7 um\ :sup:`2`
     - 20,252.2 um\ :sup:`2`
   * - north pins
     - revision A's, in layer, shape and place
     - revision A's in layer, shape and x, 6.48 um higher with the north edge
   * - west pins
     - revision A's, in layer, shape and place
     - revision A's order and layers, in the northern 40% of the die
   * - macros
     - 10 x ``fakeregfile_128x64``
     - 20 x ``fakeregfile_64x64``
   * - power, workload at the full rate (estimate)
     - 27.0 mW
     - 43.6 mW
   * - static drop, worst rail (estimate)
     - 0.66%
     - 0.59%
   * - spare cells
     - 32 groups
     - 40 groups, listed in the folder's ``wdu_spares.txt``

The derivative's abstract and GDS are in its own frame, whose origin is its
die's lower-left corner, which is also revision A's origin, so a north pin at
(x, y) in revision A's frame lies at (x, y + 6.48) in the derivative's. The
top's M8 straps are assumed at revision A's pitch and offsets from that
origin, and the feed points are where they cross the derivative's M7 straps
(``signoff/wdu_rf64_feeds.toml``). Its power counts each of the 20 macros at
exactly 1.5 mW. The figures come from the run records *64-word register file
derivative* and *Release 1.6*.
