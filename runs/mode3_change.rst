Late change of width mode 3
===========================

Width mode 3 changes from a second code for auto into divergence-only auto
(specification, *Late change: width mode 3 on divergence alone*). The change
goes into revision B and the 1 GHz grade as a metal-only change on their
release 1.2 base layers, with spare cells. Revision A keeps the base
function. This record gives the runs that built and checked the change
before its release; the release run itself is in *Release 1.3*. All runs
were made on 2026-12-21 at 4 threads a tool, in an empty build.

Base layouts
------------

The base layouts were rebuilt twice from empty build folders, once at
release 1.2's commit 7b294e7 in a clone of its own and once from the
working tree of this change. Revision B's and the grade's ``final.odb``,
``final.def``, ``final.v`` and ``final.spef`` came out byte for byte the
same in both, and ``eco/base_release_1_2.sha256`` holds their checksums.
Revision A's final DEF and netlist have release 1.1's checksums
(``10148b1e...`` and ``a028ca81...``). Release 1.2 recorded no checksums of
revision B or the grade, so the rebuild at its commit stands in for them.

``rtl/wdu_width_select.sv`` gained a comment at the mode decode that names
the change. Synthesis of the commented RTL gave the same netlist, byte for
byte, at 1.176 ns and at 1.0 ns, so every base layout is still rebuilt as
released.

``make eco-base-release-check`` was seen to fail once, with one line added
to a copy of revision B's ``final.v`` in place (restored afterwards)::

   sha256sum: WARNING: 1 computed checksum did NOT match
   eco base release: FAIL, build/wdu_revb is not release 1.2's base

Bench
-----

The bench and model take both functions, the changed one under the bench
define ``WDU_MODE3_DIVERGENCE``. Runs of all 12 bench runs in Verilator,
built as sign-off builds them:

.. list-table::
   :header-rows: 1

   * - RTL
     - define
     - 1.176 ns
     - 1.0 ns
   * - ``rtl/`` (base)
     - no
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``build/mode3/rtl`` (changed)
     - yes
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``rtl/`` (base)
     - yes
     - ``test=mode3`` fails
     - ``test=mode3`` fails

``signoff run --only design,bench`` passed on ``wdu``, ``wdu_1ghz``,
``wdu_revb_eco_mode3`` and ``wdu_1ghz_eco_mode3`` (14 of 14 design items and
16 of 16 bench items each). The four probes of divergence and threshold
that differ in bit 15 were added after those runs, following review finding
R6-5, and passed in Verilator on the base RTL without the define and on the
changed RTL with it, at both periods.

The changed model against the base RTL is the must-fail run of the mode 3
test (``make mode3-bench-must-fail``, in ``make ci``). Its first lines, from
the first probe (occupancy at its threshold, divergence one under), where
the base RTL gives wave32 and the changed function wave64::

   BENCH FAIL 1270.668 ns (cycle 1081): descriptor 0000345000000000adfcfc13 presented with no closed wave left (0 sent)
   BENCH FAIL 1273.020 ns (cycle 1083): beat 0 of wave 0 valid before its descriptor was accepted
   BENCH FAIL 1275.372 ns (cycle 1085): descriptor 0: expected 000034616c649856adfcfc13 (wave64 1 count 16 ...), seen 00007450000000006c649856 (wave64 0 count 8 ...)
   FAIL  bench        0 of 1 items passed, 222 s
   mode3 bench on the base RTL: fails with wave32 where the changed function gives wave64, as it must

Mutant 14
---------

Mutant 14 of the draw, ``'!ring_reset && send_idle' stuck at 1`` in
``send_start`` of ``rtl/wdu_ring_node.sv``, makes the threshold sender start
a transfer while one is in flight or during a ring reset. Release 1.1's
``thresholds`` run caught it at 1.176 ns only. The run now ends with writes
whose second data byte arrives 2 to 7 ring cycles after the first, so that
it lands while the first transfer is in flight; a sender that restarts then
sends the first word again and loses the second. The gap is counted in ring
cycles, so the test does not rest on the core period.

Three faults of the sender, each planted in a copy of the ring node and run
with ``+test=thresholds`` at both periods:

.. list-table::
   :header-rows: 1

   * - fault
     - 1.176 ns
     - 1.0 ns
   * - ``send_idle`` forced to 1 in ``send_start``
     - fails
     - fails
   * - ``!ring_reset &&`` left out of ``send_start``
     - passes (missed)
     - passes (missed)
   * - ``send_idle`` without the synchronized acknowledge
     - fails
     - fails

The second fault survives: the send register reloads during a ring reset
only after the request has been low for a whole ring period, so the core is
never capturing then, and the most it could take is the reset set, which
the specification allows. Zero-delay simulation cannot show a torn word.
The third is caught only by the pass that stretches the clk low phase by
15 ns, so that the core sees the request fall later than a ring period; at
the specified periods it changes nothing at the ports. That pass runs the
core slower than its specified period, which a synchronous design allows.

The grade's configuration no longer runs ``thresholds`` at 1.176 ns as an
extra bench. ``signoff run signoff/wdu_1ghz.toml --only mutants`` without
it: 27 of 30 drawn mutants caught (90.0%, 2 more proved equivalent) and 20
of 20 in control logic. Mutant 14 was caught by ``test=thresholds`` at
1.0 ns, in the new phase (``mutants/runs/14.log``)::

   BENCH FAIL 40233.500 ns (cycle 40234): descriptor 325: expected 0051671000000000db1ae436 (wave64 0 count 8 ...), seen 00516721e62893c4db1ae436 (wave64 1 count 16 ...)
   info: second write 4 ring cycles after the first, mode 0 occupancy threshold 9000: first wave 340 is wave64 1

The three survivors are those of every earlier release: two allocator cases
that no legal input reaches and a free-list push whose entry never changes.

Cone analysis
-------------

The changed RTL synthesized at each period (``make mode3-synth``) has the
same 8,794 registers as the base, and only ``u_width_select.next_wave64``
takes a new next-state function. In the changed synthesis
"divergence >= threshold" is one net (``_27057_`` at 1.176 ns, ``_26948_``
at 1.0 ns).

In the base final netlists it is not. ``scripts/cone_analysis.py`` traces
the register's D pin back to registers (76 gates in revision B, 74 in the
grade) and simulates the cone on 20,000 random register values and 1,024
at the comparators' edges. The last gate is an ``AO331`` (``_45380_`` in
revision B, ``_45225_`` in the grade) whose three terms are mode 2, reset,
and the product of the divergence term, the occupancy term and an
``OA332`` that joins bit 15 of the divergence comparison, the mode and bit
15 of the occupancy comparison. No net of the cone equals "divergence >=
threshold", "divergence[14:0] >= threshold[14:0]" or "occupancy >=
threshold", or their complements. The divergence term (``_27015_``,
``_26953_``, an ``AO332``) is "divergence < threshold" wherever
``divergence[15] <= threshold[15]``, so the comparison is rebuilt as that
net AND ``!divergence[15] | threshold[15]``.

Metal patches
-------------

``eco/revb/mode3.patch`` and ``eco/1ghz/mode3.patch`` put
``D = D(base) | (mode == 3 & divergence < threshold)`` on the register from
five spares of the group beside the selector. No cell drops out.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - revision B (group 1_3), from the register
     - grade (group 1_7), from the register
   * - ``NOR2x1``
     - mode == 3, from the mode register's QN outputs
     - 4.3 um
     - 5.7 um
   * - ``OR2x2``
     - ``!divergence[15] | threshold[15]``
     - 3.1 um
     - 3.8 um
   * - ``AND2x2``
     - mode 3 AND the bit-15 term
     - 3.3 um
     - 4.1 um
   * - ``AOI21x1``
     - NOT (base D OR divergence term AND the above)
     - 5.0 um
     - 6.8 um
   * - ``INVx1``
     - new D
     - 3.6 um
     - 4.8 um

Distances run between the cells' placement origins in the final DEF. The
spare check of each changed layout marks the five as in use
(``spares.in_use``) and counts 539 free and 5 taken in revision B, 1,083
and 5 in the grade.

``make mode3-cone`` holds each base cone to the base function (0 of 21,024
samples differ) and each patched cone to the changed function (0 differ),
and refuses ``tests/cases/eco/mode3_no_bit15.patch``, which leaves out the
bit-15 term (176 samples differ). A patch that also moves the register's
scan enable is refused too.

The metal-only stage (``make eco-metal``), from ``logs/eco_metal.log``:

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - 1 GHz grade
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 12 (7 of the base, 5 new)
     - 12 (7 of the base, 5 new)
   * - neighbours moved by the router
     - 0
     - 0
   * - layers touched (database)
     - M1 to M4, V1 to V3
     - M1 to M6, V1 to V5
   * - GDS layers that differ from the base
     - M2, M3, M4, V1, V2, V3
     - M2 to M6, V1 to V5
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - setup at SS at the register's D, before and after
     - 519.7 and 477.2 ps
     - 330.6 and 247.8 ps
   * - hold at FF at the register's D, before and after
     - 35.2 and 50.6 ps
     - 23.6 and 46.2 ps
   * - func setup at SS, whole block, before and after
     - 168.6 and 168.6 ps
     - 58.2 and 58.1 ps
   * - func hold at FF, whole block, before and after
     - 9.3 and 9.3 ps
     - 9.6 and 9.6 ps
   * - electrical violations
     - 0
     - 0

The stage times the block with the router's timer, on the base's
parasitics before and on the extracted layout after; sign-off's own
figures follow below. The database counts M1 as touched because every new
pin connection puts a VIA12 enclosure on it; in the GDS those shapes lie
inside the cells' own M1 pins, and layer 19/0 (M1) does not differ.

``make eco-gds-layers`` XORs each layer of the changed GDS with the base's
(``scripts/gds_layer_diff.py``, 3.6 minutes a layout): in revision B only
20/0, 21/0, 25/0, 30/0, 35/0 and 40/0 differ (M2, V1, V2, M3, V3, M4), in
the grade also 45/0, 50/0, 55/0 and 60/0 (V4, M5, V5, M6). Every other
layer, among them the cells' diffusion, poly, implant and M1 layers and the
fill, is identical, and the check fails if any layer outside the routing
metals and vias differs.

On the grade the router took three of the patched nets (``_08551_``,
``_26953_``, ``_26957_``) up to M5 or M6 for runs of under 9 um, so the
change needs ten masks there against six in revision B. A cap at M4 in the
detailed route left 5,515 violations, and a global-route adjustment of M5
to M7 to full use did not keep the nets off them; both were tried on a
scratch copy and dropped.

The worst setup path at SS of each class (``make path-classes`` on each
final layout with its parasitics) is the same before and after the change
in both layouts. Revision B: input to register +168.6 ps (``desc_ready``),
register to register +252.8 ps, register to output +249.2 ps, into SRAM
+330.6 ps, out of SRAM +723.7 ps. Grade: +58.2 and +58.1 ps (input to
register, ``quad_bary[139]``), +73.8, +102.7, +175.3 and +551.6 ps. The
changed path is the worst of none.

Equivalence
-----------

``make eco-equivalence`` on each changed layout:

.. list-table::
   :header-rows: 1

   * - netlist
     - reference
     - revision B
     - 1 GHz grade
   * - changed final netlist
     - changed RTL
     - proved equal
     - proved equal
   * - base final netlist (control)
     - base RTL
     - proved equal
     - proved equal
   * - changed final netlist
     - base RTL
     - differs; the first output found to differ is ``desc_data[13]``
     - differs; the first output found to differ is ``desc_data[10]``

Each proof holds ``scan_en`` at 0 and leaves the scan outputs out; the
shift simulation covers scan. The failing run is the proof that the change
is in the layout; its control shows that the same settings pass on the
base. The sign-off's own ``equiv`` item compares each changed final netlist
with the changed RTL's synthesis at its period (``files.synth``), and its
``rtl`` item with the changed RTL.

The reviewer's wrong patch without the bit-15 term was proved different
from the changed RTL, and its netlist fails ``test=mode3`` at gate level at
both periods (first failure at the probe with divergence 8000 against a
threshold of 4000, which gets wave64 where wave32 is due), while revision
B's and the grade's changed netlists pass it at both periods (simulator,
kit cell models, no delays).

Sign-off runs before the release
--------------------------------

``signoff run CONFIG --only logic,timing,layout,decks`` on each changed
layout passed every item it ran (antenna is not applicable, as in every
earlier sign-off of this block):

.. list-table::
   :header-rows: 1

   * - figure
     - revision B, base (release 1.2)
     - revision B, changed
     - grade, base (release 1.2)
     - grade, changed
   * - setup slack at SS, ``func``
     - +171.3 ps
     - +171.2 ps
     - +57.4 ps
     - +57.4 ps
   * - hold slack at FF
     - +8.5 ps
     - +8.5 ps
     - +9.1 ps
     - +9.1 ps
   * - frozen: cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 12
     - n/a
     - 12
   * - power and static drop (estimates)
     - 32.2 mW, 0.55%
     - 32.2 mW, 0.55%
     - 33.9 mW, 0.71%
     - 33.9 mW, 0.71%

``signoff run CONFIG --only lock,design,bench,coverage,mutants,gatesim,goals``
on each changed design passed lock, design, bench (16 of 16), coverage
(99.6% of lines and 98.2% of branches at both periods), mutants (27 of 30
drawn, 90.0%, and 20 of 20 in control logic, at both periods, with the
three survivors of every release) and the gate-level bench on the changed
synthesis and the changed final netlist (24 of 24 items each). Its goals
check stopped with an error because the utilization and die-area figures
come from the layout checks that the partial run left out, as a partial run
must.

The project's own checks of each changed layout (``make own-checks-eco``):
floorplan, Vt, pins against revision A, skew (revision B 262.7 ps
insertion and 15.8 ps skew at SS, the grade 254.7 and 20.6 ps, as their
bases), scan shift through the base's 16 chains, reset, and the spare
check with its two bad layouts; 0 failed on each.

Weaknesses
----------

- The grade's change needs ten masks where revision B's needs six (see
  Metal patches).
- The cone check samples; the proof is the equivalence.
- The fault that drops ``!ring_reset`` from the sender's start survives the
  bench, as above.
- The mode change under the edge *a* - 1 rule is checked only as far as the
  ports show it: a core copy that changed one edge later would look like a
  transfer one edge slower, and a change to wave32 is fixed only within 8
  edges.
