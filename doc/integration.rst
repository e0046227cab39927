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
1.0 run for the revisions and of the grade's sign-off run at e4b0972.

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
     - 235.5 ps
     - 23.7 ps
     - 234.4 ps
     - 26.2 ps
   * - ``clk``, FF
     - 148.8 ps
     - 15.8 ps
     - 136.8 ps
     - 15.0 ps
     - 137.2 ps
     - 18.0 ps
   * - ``ring_clk``, SS
     - 128.6 ps
     - 10.7 ps
     - 97.5 ps
     - 3.9 ps
     - 99.9 ps
     - 5.1 ps
   * - ``ring_clk``, FF
     - 72.6 ps
     - 5.6 ps
     - 53.7 ps
     - 5.1 ps
     - 54.6 ps
     - 3.6 ps

Port budgets count from the mean clock arrival at the block's registers, so
the top balances its tree to that arrival. The insertion delays of the
configurations differ, so the top's tree is balanced again when it changes
from one to another.

``rst_n`` and ``ring_rst_n`` are synchronized inside the block, so the top
may drive them from any clock or none. ``rst_n`` must stay low for at least
three ``clk`` periods.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold 576 or 577 flip-flops each and are clocked by ``clk``, and chain 15
holds the 113 flip-flops of the ring domain and is clocked by ``ring_clk``.
The scan flip-flop has only an inverted output, so a chain of odd length
returns the complement of what was shifted in. Chains 0 and 7 have even
length, every other chain odd. Revision B has revision A's chains. The 1 GHz
grade has chains of its own, of the same lengths and parities, stitched
through the flip-flops of one clock gate before the next, so its test
patterns are not revision B's.

In the shift mode both clocks run at 10 ns. ``scan_en`` is timed as an input
against both clocks, with 4 ns of outside delay at most and 0 at least, and
it reaches every scan flip-flop and clock gate through a buffered tree that
starts at the west pin. The functional mode holds ``scan_en`` at 0.

Budgets at the ports
--------------------

The block meets the outside delays of the specification's limits, counted
from the mean clock arrival at its registers. The top must not use more of
the period than they leave. The 1 GHz grade has the same outside delays,
because they are the spine's wire delays, so it leaves 176 ps less inside
the block.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
   * - intake inputs and ``quad_ready``
     - 650 ps
   * - feedback inputs
     - 470 ps
   * - descriptor and lane outputs, ``desc_ready``, ``lane_ready``
     - 530 ps
   * - ring ports, against ``ring_clk``
     - 4 ns
   * - every port in the shift mode, ``scan_en`` included
     - 4 ns

Minimum delays are 0, so hold at the ports needs no help from outside.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
5 fF load.

Timing models
-------------

Each configuration's models come from its own routed block. Each corner's
Liberty model is written by the router from the routed block
with that corner's libraries alone, in a session of its own, so that the
fast model does not take the slow corner's delays. The models are written
from the functional constraints without their driving cells, which the model
would otherwise count into every arc of the clock pins. They model the
functional mode only: the shift mode, the scan ports' timing in it and
``scan_en``'s tree are not in them, and the top relies on the block's own
sign-off of the shift mode. Paths through the SRAM macros rest on the macros'
typical-only view with a 10% derate, so their arcs are estimates. The three
parasitic files are alike, because the kit has one set of extraction rules.

Hand-off folder
---------------

``make handoff`` (``REVISION=B`` for revision B, ``GRADE=1GHZ`` for the
grade) writes ``build/wdu/handoff/``, ``build/wdu_revb/handoff/`` or
``build/wdu_1ghz/handoff/`` afresh from the final layout. ``make signoff``
writes all three after their sign-off runs.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``wdu.odb``, ``wdu.def``
     - routed database and DEF, in revision A's frame
   * - ``wdu.gds``
     - layout merged with the kit's cells, in the revision's own frame (the
       SRAM macros are the kit's abstract cells and carry no drawn layout)
   * - ``wdu.v``
     - routed netlist with the scan chains, the enable tree and the clock
       trees
   * - ``wdu_ss.spef``, ``wdu_tt.spef``, ``wdu_ff.spef``
     - extracted parasitics
   * - ``wdu_ss.lib``, ``wdu_tt.lib``, ``wdu_ff.lib``
     - timing models, as described above
   * - ``wdu.lef``
     - abstract with pins, obstructions and supply straps, in the
       revision's own frame
   * - ``wdu_func.sdc``, ``wdu_shift.sdc``
     - each mode's constraints as the timer holds them once the trees are
       built, with every port's clock reference resolved to a register's
       clock pin; the reasons for each exception are in the project's
       ``constraints/`` files
   * - ``wdu_pins.tcl``
     - the pin file, in revision A's frame
   * - ``wdu_spares.txt``
     - revision B and the 1 GHz grade only: every spare and tie cell with
       its cell, kind, group, place in the revision's own frame,
       orientation and whether it is still free (inputs tied) or in use,
       with the function that a change gave it, generated by
       ``scripts/spare_list.tcl`` from the final layout
   * - ``MANIFEST.txt``
     - every other file with its size and SHA-256, and the revision, the
       commit and the sign-off verdict that the folder comes from

Spare cells and metal-only changes
----------------------------------

Revision B and the 1 GHz grade carry groups of spare cells in their base
layers, revision B 32 groups on an 8 by 4 grid over the core and the grade
64 on an 8 by 8 grid, each group within two adjacent rows. Revision A has
none.

.. list-table::
   :header-rows: 1

   * - cell
     - revision B
     - 1 GHz grade
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``,
       ``INVx1_ASAP7_75t_L``
     - 96 each
     - 192 each
   * - ``BUFx2_ASAP7_75t_L``, ``AND2x2_ASAP7_75t_L``,
       ``OR2x2_ASAP7_75t_L``, ``AOI21x1_ASAP7_75t_L``,
       ``OAI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``,
       ``XOR2x1_ASAP7_75t_L``, ``SDFHx1_ASAP7_75t_L``
     - 32 each
     - 64 each
   * - ``TIELOx1_ASAP7_75t_L``, one a group
     - 32
     - 64

Every spare input is tied low by its group's tie cell and every output is
open. The spare flip-flops are clocked by the core clock tree and are on no
scan chain. The names, cells and places are in ``wdu_spares.txt`` in the
hand-off folder.

A metal-only change of the block rewires spares and existing cells and
routes the changed nets again on M1 to M7 and the vias between them, inside
the die. A new connection to a cell pin always changes M1 and V1 there. The
change never moves, adds or removes a cell, so the base layers, fill
included, stay as delivered, and it never touches the pins, the outline or
M8 and M9, so the abstract's pins and the top's grid stay valid. The top
takes a new GDS, netlist, parasitics and timing models of the block, and
the block's sign-off for the change keeps its base layers, pins and outline
against the delivered layout.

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
     - +177.6 ps
     - +58.8 ps
   * - hold slack at FF
     - +5.6 ps
     - +8.9 ps
   * - hold cells
     - 5,894 buffers
     - 2,984, of them 1,115 of the kit's ``HB1xp67`` to ``HB4xp67`` delay
       cells
   * - utilization
     - 54.72%
     - 52.73%
   * - power, workload at the full rate
     - 32.0 mW (estimate)
     - 33.7 mW (estimate)
   * - static drop, ``VDD`` and ``VSS``
     - 0.60% worst rail (estimate)
     - 0.87% and 0.67% (estimate)

The grade's figures come from its sign-off run at e4b0972 (record *1 GHz
grade sign-off*). Power and drop rest on the macros' typical-only view and
on 1.5 mW a macro, so they are estimates, and the top's share of the drop is
the same 1.5% as for revision B. The delay cells are ordinary cells of the
kit, barred by the kit's own flow with its other ``xp`` cells to ease
congestion, which they did not cost in the grade, and the
sign-off's DRC, LVS and electrical checks passed with them. The grade's
timing models are written as for the revisions, at 1.0 ns, and cover the
functional mode only.

