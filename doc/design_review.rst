WDU design review
=================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. After both revisions had passed sign-off, the constraints, the
flow scripts and the run records were read once more. The 1 GHz grade's
section of the specification, its constraints, its flow settings and its first
run records were reviewed by a reader who had no part in them, by working its
budgets and rules through at 1.0 ns. The spare cells, the metal-only stage and
its trial were read in the same way, against the requirements, by a reader who
had no part in them, before the release run. Each finding is listed with the
case that fails, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A wave64 draw fills positions 0 to 7, then slot 0 of the next beat
       starts a wave32 draw. Counting quads, the wave64 becomes a wave32 that
       is already full, and the new quad gets position 8. An empty position
       at 0 leads to the same fault.
     - serious
     - The 64-to-32 change is decided on the next free position. At 8 or
       more, positions 0 to 7 close and the rest move down by 8 into a new
       open wave32.
     - ``width``, with the boundary in slot 0, slot 1 and both, with
       and without an empty position
   * - DR-2
     - A wave64 draw of 20 quads, then no traffic. The last 4 quads stay in
       the open wave for good and the bench cannot drain.
     - serious
     - The open wave closes after 16 intake edges without a quad.
     - ``idle``, a lone partial wave of each width
   * - DR-3
     - Counting only the intake rate hides a read schedule that loses a cycle
       between waves (a wave64 every 9 cycles, 1.78 quads a cycle).
     - serious
     - The lane rate is measured too, over several thousand cycles, and
       locked as a goal of at least 2.0.
     - ``workload``, goals ``bench_quads_per_cycle`` and
       ``bench_lane_quads_per_cycle``
   * - DR-4
     - Counted port to port, the closing quad of a wave64 reached the shader
       array at edge 14 and the spare stage was not spare. Empty positions
       could also let the read schedule fall behind.
     - serious
     - Latency counts from the intake's accepting edge to the lane port's
       accepting edge. The separate transport register is gone, leaving
       edge 13. "Without contention" means the issue is idle at the close.
     - ``latency``, goal ``bench_close_latency_cycles`` at most 14, with
       empty positions
   * - DR-5
     - The plan adds ``lane_header`` beside the 512-bit ``lane_data``, which
       the requirements do not list.
     - serious as raised
     - None. The per-quad header words must reach the shader array and do
       not fit a 96-bit descriptor. The read-back is then 608 bits a cycle,
       matching the requirements' two 600-bit buses, and the north edge holds
       1,353 pins. The interface document states the port.
     - pin-file script and the north-edge pin count in the floorplan check
   * - DR-6
     - ``rst_n`` falls just after an edge. The registered handshakes stay
       high for the synchronizer's edges, so transfers complete while the
       logic behind them is reset, and a wave leaves without ``lane_last``.
       Registers behind a closed clock gate miss a synchronous reset.
     - serious
     - The three handshakes are gated by the synchronized reset after their
       registers, and every clock gate is enabled during reset. The
       specification gives the reset latency and says a wave in flight is
       cut off.
     - ``core_reset``: mid-traffic, then an access in the first cycle after
   * - DR-7
     - The thresholds live in both domains. Either reset alone leaves the
       two copies different.
     - serious
     - The core's copy resets to the ring's defaults, and the ring node sends
       the whole set when its own reset ends and while the core reports its
       copy stale.
     - ``thresholds``: thresholds written, each reset alone, then a
       width decision that depends on them
   * - DR-8
     - A core reset of 2 ns during a status transfer. The ring never sees the
       request fall, keeps its acknowledge high, and the core takes the stale
       acknowledge as the answer to a new request.
     - serious
     - After its reset the core raises a request only once it has seen the
       acknowledge low through a synchronizer that its reset does not clear.
     - ``short_reset``, during a status read
   * - DR-9
     - A registered ``quad_ready`` lets one more beat arrive after a stall.
       With ``WAVE_SLOTS`` = 10, nine waves held by ``desc_ready`` and a
       beat that needs two new waves, the beat is lost.
     - serious
     - No held beat. The credit reserves entries and table rows for every
       beat still in flight, and the allocator closes two waves a cycle.
     - ``backpressure`` at ``WAVE_SLOTS`` = 16 in sign-off, and the same bench
       at 10 by ``make bench-slots10``, a job of ``make signoff`` (12 of 12
       runs passed, run record *Revision A's final netlist in the scan shift
       simulation, and the bench at ten rows*)
   * - DR-10
     - Running the same flow for revision B would stitch the chains again and
       change the frozen scan-inserted netlist.
     - serious
     - Revision A writes the stitched netlist, and revision B reads it and
       skips the swap and the stitch.
     - revision B's frozen logic check against revision A's stitched layout,
       and the shift simulation of revision B's routed netlist
   * - DR-11
     - Tracks are laid from the die's lower edge, so raising it by the strip
       moves the M4 and M6 tracks and the fixed west pins fall off track.
     - minor
     - Revision B keeps revision A's offsets for rows, tracks and straps, and
       the strip is a whole number of row pairs.
     - ``scripts/compare_pins.py`` on both final layouts, and revision B's
       routing check
   * - DR-12
     - The block was held to 3% of drop from its own pins, but the top's
       drop from the bumps adds to it.
     - serious
     - The 3% is shared, 1.5% for the block (locked) and 1.5% for the top,
       stated in the integration notes.
     - sign-off ``ir`` at 1.5% (after routing)
   * - DR-13
     - The kit's macro view charges 1.345 pJ a clock edge, so each SRAM would
       count at about 6.2 mW instead of 1.5 mW.
     - minor
     - A view without internal power is derived at build time, sign-off adds
       1.5 mW a macro, and power and drop are marked as estimates.
     - sign-off ``power`` and ``ir`` (after routing)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A core reset of about 5 ns after the thresholds were programmed. The
       ring samples no reset at its edges and never resends the set, so the
       core chooses widths from the defaults while the ring reads back the
       programmed values.
     - serious
     - The core keeps a stale flag from its reset until it has received a
       whole set, and the ring node resends while it sees the flag.
     - ``thresholds`` with a 5 ns core reset
   * - R2-2
     - With ``desc_ready`` low for ten cycles and ``lane_ready`` high, a
       whole wave32 of lane beats is accepted before its descriptor, and the
       shader array cannot tell which launch the lanes belong to.
     - serious
     - A wave's first lane beat is valid only after its descriptor has been
       accepted. The descriptor is presented at edge 3, so the latency stays
       at 13.
     - ``backpressure`` (``desc_ready`` low for ten cycles with ``lane_ready``
       high), and the order check in every run
   * - R2-3
     - A core reset during a status transfer, before the ring has acted on
       the old request. The core sees the acknowledge low and sends a new
       word while the ring is capturing, and the ring keeps a mixture.
     - serious
     - The status word register is not reset. After a core reset the request
       stays low for 40 core cycles, longer than the ring can act on an old
       request (three ring periods and the crossing bound, about 31 ns),
       before the core waits for the acknowledge low.
     - ``short_reset``

Review after sign-off
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Both modes hold ``scan_en`` by case analysis, so no mode times a
       transition on its 8,794 enable pins, and neither the sign-off's
       slack, slew and load items nor the flow's repairs see its nets. Timed
       in the shift mode, revision A's signed-off layout misses hold by
       154 ps at SS from the pin straight to a flip-flop, and has no buffer
       at the pin.
     - serious
     - The shift mode times ``scan_en`` as an input against both clocks under
       the shift budget. The placement stage builds a buffered trunk and
       leaf groups by location from the west pin, and every repair stage
       times both modes.
     - sign-off slack and electrical in the shift mode, both revisions;
       record ``runs/scan_enable.rst``

Review of the 1 GHz grade
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The delay-cell step admitted a register or macro input when its
       setup slack exceeded the margin by three times the hold miss, not by
       the delay that the chosen cells add at SS. A macro input that missed
       hold by a few ps took an ``HB1xp67`` credited at 14 ps, which drives
       the macro pin and its wire (about 8 to 11 fF) at SS for 128.6 ps, nine
       times its credit. That path kept 143 ps, but a one-cell chain with a
       1 ps miss could keep only about 18 ps against the 50 ps margin.
     - serious
     - The step now times the input's setup slack with the cells in place
       and takes them out again where it falls under the margin.
     - routed grade, path classes; record ``runs/grade_closure.rst``; the
       grade's sign-off slack
   * - R4-2
     - The delay cells were placed at the instance's origin, the lower-left
       corner. For a macro that is up to 37 um from the input pin, in the
       next pair's channel, so each cell drove several fF of wire.
     - minor
     - Each cell is placed at its input pin.
     - routed grade; the grade's sign-off electrical
   * - R4-3
     - After a core reset the status request stays low for 40 core cycles,
       which the specification called more than four ring periods. At
       1.0 ns that is exactly four ring periods. The function holds, since
       the ring acts on an old request for at most about 31 ns, but the
       stated reason was wrong.
     - minor
     - The specification gives the 31 ns that the hold-off must cover and
       the 40 and 47 ns that it lasts at the two periods.
     - ``short_reset`` at 1.0 ns in the grade's bench
   * - R4-4
     - Documents still gave 850 MHz figures for the grade: the floorplan's
       300 ps of port slack (60 to 110 ps in the grade), the interface's
       1.176 ns core clock, the integration notes' two revisions and one
       clock period, and a 300 ps condition for delay cells that the flow no
       longer uses.
     - minor
     - The specification, the interface and the integration notes state the
       grade's own figures.
     - documents

Review of the spare cells and the metal-only stage
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - A change of function that drops a register's old input cone leaves
       the old net with a driver and no load, and the metal-only stage
       refused every such patch, so most real changes could not pass.
     - serious
     - A net of the base that a change leaves without loads is accepted and
       reported as dropped logic. Its cells stay in place.
     - ``good_dropped.patch`` in ``make eco-patch-cases``
   * - R5-2
     - A spare flip-flop joined to chain 0, as the specification allows,
       made the floorplan check and the shift simulation's chain table fail,
       since both left every spare out of the count.
     - serious
     - Only a free spare flip-flop, whose scan input is still on its tie
       net, is left out of the count.
     - a layout with a spare on chain 0 passes the floorplan check; the
       chain checks of revision B and the trial
   * - R5-3
     - The spare check held the distance bound over free spares only, so a
       change that took the spare flip-flop near the issue control failed
       the check at 32.0 um.
     - serious
     - The bound is held over every spare of the plan. The distance to the
       nearest free spare is given as a figure.
     - ``make spare-check`` on the trial, which has taken a spare
   * - R5-4
     - The stage's notes called the trial signed off while only its frozen,
       routing and slack checks had run.
     - serious
     - The whole sign-off was run on the trial and recorded.
     - ``make signoff-eco-trial``; record *Metal-only ECO trial on revision
       B*
   * - R5-5
     - Revision B's first sign-off with spares failed its record check (the
       cell area had grown) and its decks (the GDS predated the layout), and
       no document said so.
     - serious
     - The decks were run again on the new GDS and passed, and the record
       says what failed. The release run writes the new figures.
     - record *Spare cells in revision B and the 1 GHz grade*; release 1.2
   * - R5-6
     - Revision B ends at 55.47%, 0.03 point under the floorplan check's
       ceiling. A rebuild that adds some 30 hold cells would fail it.
     - serious (as raised)
     - None beyond the sizing. The spares take what the band leaves, the
       flow gives the same layout on every run, and a rebuild that grows is
       stopped by the floorplan check and the utilization goal. The
       specification states the margin and the reason for the count.
     - floorplan check and sign-off goals of every revision B run
   * - R5-7
     - A change that needs two flip-flops near the issue control finds the
       second 32.2 um away, beyond the stated bound, and the specification
       said nothing of a second spare of a kind.
     - minor
     - The spare check gives the second nearest spare of each kind as a
       figure, and the specification states it.
     - ``make spare-check``
   * - R5-8
     - The specification did not say how a spare flip-flop gets a reset or
       serves the ring domain. ``SDFHx1`` has no reset pin.
     - minor
     - The specification gives both.
     - document
   * - R5-9
     - The stage's notes told a real change to copy the trial's
       ``[frozen]`` table, whose ``logic`` and ``clock_tree`` items any
       change of function would fail.
     - minor
     - The notes keep base layers, pins, outline, ports and pin order, and
       drop ``logic``, which equivalence with the new netlist covers, and
       ``clock_tree`` or list the moved flip-flop under ``except``.
     - document
   * - R5-10
     - The spare list showed a spare taken by a change as tied.
     - minor
     - The list uses the stage's own test for a spare in use and gives its
       function.
     - spare list of the trial
   * - R5-11
     - The spare check's bad case showed only a missing group, never a
       distance over the bound.
     - minor
     - A second case removes the spare flip-flops near the issue control
       and must fail with a distance fault.
     - ``make spare-check-case``
   * - R5-12
     - The specification said that revision A is superseded in the top,
       while both revisions are delivered until the chip floorplan review.
     - minor
     - It says that revision A carries no spares, so a late change of it
       needs new base layers.
     - document
   * - R5-13
     - The integration notes said that a metal-only change routes on M2 to
       M7, while every new pin connection changes M1 and V1.
     - minor
     - They say M1 to M7.
     - the trial's stage report
   * - R5-14
     - Two patches whose names share a first word shared a build folder
       and a sign-off name.
     - minor
     - The folder is named after the whole patch name.
     - ``make -n eco-metal`` with two names
   * - R5-15
     - The spares are 1.4% of revision B's cells and the grade, with two
       points of utilization to spare, had the same plan. Nothing tied a
       change's base to the layout that was handed off.
     - minor
     - The grade carries 64 groups, 3.2% of its cells. The trial's sign-off
       target holds revision B's final database to the hand-off manifest.
     - ``make spare-check GRADE=1GHZ``; ``make eco-base-check``

Review of the change of width mode 3
------------------------------------

A reviewer who had no part in the change read the cone analysis, both metal
patches, the RTL patch, the equivalence runs, the sign-off configurations
and the make targets of the change, and ran the cone check on five wrong
patches, the equivalence on the base layouts and on one wrong patch, a
comparison of each changed DEF with its base, and the scan shift and reset
simulations of the changed netlists. The bench, coverage, mutants, gate
simulation and the whole sign-off were left to the change's own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - The grade's configuration dropped the extra bench at 1.176 ns with
       nothing on record that the thresholds run reaches the in-flight case
       at 1.0 ns.
     - serious
     - The thresholds run's in-flight phase is run with the sender fault
       planted at both periods, and the grade's mutant check is run
       without the extra bench; both are recorded.
     - record *Late change of width mode 3*, sections Bench and Mutant 14
   * - R6-2
     - The changed layouts' configurations were untracked while ``make
       ci`` already named them, so CI on a fresh clone would fail.
     - serious
     - Committed with the bench, before any run of record.
     - the release run's ``make ci``
   * - R6-3
     - The cone check ran under no make target and had no failing case.
     - minor
     - ``make mode3-cone`` runs it on each base, with and without the
       patch, and on revision B with a patch that leaves out the bit-15
       term, which must fail; ``make signoff-mode3`` runs it.
     - ``tests/cases/eco/mode3_no_bit15.patch``
   * - R6-4
     - The cone check's 20,000 random rows held none with the low 15 bits
       equal and bit 15 apart, and a patch that also moved the register's
       scan enable passed it.
     - minor
     - 1,024 rows at the comparators' edges are added, and a patch that
       moves any pin of a cell that is not a spare, other than the
       register's D, is refused.
     - ``make mode3-cone``; the reviewer's patch with the scan enable moved
   * - R6-5
     - The nine directed points of ``test=mode3`` could not tell the patch
       from one without the bit-15 term.
     - minor
     - Four points with divergence and its threshold apart in bit 15 and
       occupancy over are added.
     - ``test=mode3`` on the netlist of the wrong patch fails at both
       periods (record, section Bench)
   * - R6-6
     - The failing equivalence against the base RTL had no control: it
       could fail for a reason other than the change.
     - minor
     - ``make eco-equivalence`` first proves the base layout equal to the
       base RTL with the same settings.
     - ``make eco-equivalence``
   * - R6-7
     - On the grade the router took three of the patched nets up to M5
       and M6 for runs of under 9 um, so 10 mask layers change (M2 to M6,
       V1 to V5) against 6 on revision B (M2 to M4, V1 to V3), as the GDS
       comparison of each changed layout with its base lists them.
     - minor
     - Not fixed. A cap at M4 in the detailed route left 5,515
       violations, and a global-route adjustment of M5 to M7 did not keep
       the nets off them. Listed as a weakness.
     - record, section Metal patches
   * - R6-8
     - The change's target did not clear the changed RTL and its
       synthesis, the release checksums left out the parasitics, the
       must-fail bench took any failure, and the RTL patch applied with
       fuzz.
     - minor
     - ``make signoff-mode3`` removes both folders first, the checksums
       hold ``final.spef`` too, the must-fail bench asks for a descriptor
       of wave32 where wave64 is due, and the patch applies with
       ``--fuzz=0``.
     - ``make signoff-mode3``; ``make mode3-bench-must-fail``


Review of the compact derivative plan
-------------------------------------

The plan for the compact derivative was read, before its RTL and flow, by a
reviewer who had only the requirements, the plan and the released project.
The reviewer worked the in-order release of staging entries through the RTL
(a split close with the repacked wave closing in the same beat, a fresh close
in slot 1, a change from 64 to 32 with fewer than 8 positions, empty
positions, wave64 halves, stalls on either ready, a core reset alone and the
first cycle after it) and found no case that returns an entry out of order.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - CD-1
     - ``make ci`` took 19 min 36 s alone with four bench builds of 196 to
       238 s. The derivative's RTL needs its own bench in CI, which adds at
       least one build and its runs, about 23 minutes in all.
     - serious
     - The derivative's bench takes the place of revision B's changed bench
       in CI, since both have the same function at the same period. The
       grade's changed bench still runs the base free list under the
       changed function at 1.0 ns, and revision B's changed bench stays in
       ``make signoff``.
     - ``make ci`` timed alone in a fresh clone, in the release record
   * - CD-2
     - With the ring chosen by a design parameter or a define, sign-off
       would simulate the ring while synthesis and equivalence, which read
       only the file list, built the base free list; with a parameter, a
       generate branch in the staging unit would rename the free lists'
       registers in revision A and the grade, so their release 1.2 base
       layouts and the release 1.3 metal patches would no longer rebuild.
     - serious
     - The derivative's file list names the ring's file in place of the
       base free list. ``rtl/`` and the base file list are unchanged.
     - ``make base-synthesis-check``, ``make eco-base-release-check``, the
       derivative's equivalence check in its sign-off
   * - CD-3
     - With the locked bench's pending row ``*``, a derivative that fails a
       locked bench run could land by listing the run as pending, since CI
       runs only the lock, design and bench checks.
     - serious
     - The row stays, and no pending row may stand for the derivative's
       lock, design, bench, coverage or mutants at release, which needs
       SIGNOFF PASS with nothing pending.
     - the release run with ``--record`` and an empty pending list
   * - CD-4
     - The plan's height of 87.5 um (154 row pairs, a core of
       15,717 um\ :sup:`2`) gives 49.78% once the taps are counted, over
       the band's ceiling of 49.5%.
     - minor
     - The outline is set from the synthesized and placed figures, in
       whole row pairs. The review's estimate was 156 row pairs; the routed
       figures gave 144 (see the record).
     - floorplan check at 49% +- 0.5
   * - CD-5
     - The size check allows 1.5 times ``cells``, so the ceiling of 48,000
       admits revision A's unchanged netlist and cannot show that the free
       lists went.
     - minor
     - None in the ceiling, which stays at twice the estimate. The die
       area and power goals bind, and the record gives synthesized cells by
       unit before and after.
     - goals ``die_area_um2`` and ``power_mw``, the record's table

Review of the compact derivative
--------------------------------

A reviewer who had no part in the ring, the outline or the flow settings
read the ring and the RTL that returns entries, the file list, the
derivative's settings, the leakage stage, the make targets, the sign-off
configuration, the specification's section and the run record. The
reviewer worked the release cases above through the RTL again and found none
that returns an entry out of order, synthesized revision A and the grade
from release 1.3's commit (the checksums matched), rebuilt revision A's tree
stage with the changed tree script (its DEF was identical), and ran the
leakage stage on copies of the placed layout with raised margins. The bench,
the equivalence, the hand-off and the released layouts were not run by the
reviewer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The README counted 681 delay cells among the 2,167 hold cells; the
       flow's final report lists 841.
     - minor
     - Corrected to 841.
     - the flow's final report
   * - CR-2
     - The record and the settings gave 49.3% as the figure of the
       146-row-pair layout on 144 row pairs; that projection is 49.2%, and
       49.28% is what the layout routed at 144 row pairs measured.
     - minor
     - Both figures are given apart.
     - record *Compact derivative*, section Outline
   * - CR-3
     - The settings gave the spare grid's cells as 23.6 by 20.5 um, a
       figure of the 152-row-pair outline; at 144 row pairs they are 23.6
       by 19.4 um.
     - minor
     - Corrected.
     - ``flow/settings_compact.tcl``
   * - CR-4
     - With a margin of 270 ps on a placement at +261.7 ps, the leakage
       stage's loop found no moved cell on the paths under the margin, since
       moved cells slowed them only by loading their nets, and the stage
       stopped with an error. A path under the margin before the stage
       could never pass, and a cell taken back was moved again in every
       later round.
     - minor
     - The loop also takes back moved cells that load a net of a failing
       path, holds paths to the lower of the margin and the slack before
       the stage, and keeps a cell that was taken back in its flavor.
     - the derivative's stage log (no cell taken back in the committed
       flow)
   * - CR-5
     - A value of ``LEAKAGE_STAGE`` from the environment or the command line
       put a leakage stage into revision A's build, or left its tree stage
       without a start.
     - minor
     - Make sets the variable itself with ``override``, empty but for the
       derivative, and both tests ask for ``yes``.
     - ``make -n final LEAKAGE_STAGE=yes`` schedules no such stage
   * - CR-6
     - ``make equivalence DERIVATIVE=compact`` defaulted to revision A's
       placed database; the grade had the same default.
     - minor
     - Each sets its own default netlist.
     - ``make -n equivalence DERIVATIVE=compact``
   * - CR-7
     - The integration notes described the derivative's hand-off folder and
       frame while no hand-off had been built, and ``make signoff-compact``
       had not run as a whole.
     - minor
     - The hand-off was built and its pin check run before the release;
       the release run runs ``make signoff-compact`` whole.
     - record *Compact derivative*, record *Release 1.4*
   * - CR-8
     - The claim that the base syntheses are release 1.3's rested on the
       checksum file and a must-fail case of its check.
     - minor
     - The record quotes a passing run; the release run runs the check.
     - ``make base-synthesis-check``
   * - CR-9
     - The sign-off configuration's macro comment did not say that the
       derivative's view drops the macro leakage.
     - minor
     - Said, with the specification's section.
     - ``signoff/wdu_compact.toml``
   * - CR-10
     - The specification put the macros on the south core edge; they stand
       on the first M4 track above it, 0.024 um higher.
     - minor
     - Corrected.
     - floorplan check
   * - CR-11
     - The README and the index cited the first whole sign-off, which ended
       on the record check before its rows existed, as the source of the
       figures.
     - minor
     - They cite the recorded run, which gave SIGNOFF PASS with the same
       figures.
     - ``runs/signoff.csv``, record *Compact derivative*
   * - CR-12
     - After the fix of CR-4 the stage's comment said that a path starting
       under the margin is held to its own slack, while the stage holds
       every path to the lower of the margin and the worst slack before it.
       With a margin of 270 ps on a copy of the placed layout, the endpoints
       under 270 ps went from 3 to 5 and the stage passed.
     - minor
     - The comment and the specification say what the stage does. With the
       committed margin of 100 ps and a placement at +261.7 ps the two
       rules agree, and the rebuilt layout was byte-identical.
     - ``flow/leakage.tcl``, the derivative's stage log

Review of the square-slot derivative plan
-----------------------------------------

The plan for the square-slot derivative and for running ``make signoff``
side by side was read, before its flow, by a reviewer who had the
requirements, the plan, the released project, the kit's macro abstract and
the locked limits, and who ran nothing. The east edge's 743 pins, the port
budgets and the area and power goals were found to fit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - SQ-1
     - Run side by side, the parts of ``make signoff`` share folders:
       revision B's floorplan reads revision A's stitched netlist, which a
       clean of revision A removes; the own checks of the grade and the
       compact read revision A's final DEF; each change of width mode 3
       needs its base's layout and hand-off; ``mode3-rtl`` deleted and
       re-patched the RTL that the compact's file list reads; every
       recorded run rewrites ``runs/signoff.csv``.
     - serious
     - The parts are jobs with make prerequisites (revision B after
       revision A's stitch, the own checks after revision A's final layout,
       each change after its base's hand-off). The mode 3 RTL is made once
       and never deleted inside a job, the square has its own synthesis
       folder, and whole sign-off runs take a lock one at a time.
     - the release run side by side, its final DEF, netlist and parasitics
       of every layout against the serial run's (record *Release 1.5*)
   * - SQ-2
     - Every released checksum was made at 4 threads, so another count
       breaks the checksum gates; at 4 threads 15 cores take 3 jobs; no
       record gave peak memory, and a killed or slowed check fails the
       sign-off.
     - serious
     - Threads stay at 4. A serial run measures the wall time and peak
       memory of every stage and check from outside (``MEASURE=1``), and
       the job count follows from it.
     - the measured table and the checksum gates in the release run
       (record *Release 1.5*)
   * - SQ-3
     - The floorplan check encoded revision A's plan, so every own check of
       the square would fail by construction, and the hand-off pin check
       compares the layout only with the pin file that the new script
       wrote, so a bus on the wrong edge or reversed would pass.
     - serious
     - The floorplan check has a rule table per layout, the square's with
       edges, order and direction along each edge, the macro rows and die
       sides of at most 128 um. The comparison with revision A's pins does
       not apply to the square, whose pins are on other edges by design.
     - floorplan check on the square; ``make floorplan-rule-cases``:
       revision A's layout and a copy with ``quad_header`` and
       ``quad_bary`` exchanged fail the square's rule
   * - SQ-4
     - The floorplan script read revision A's pin file by name, ``make
       pins`` rewrote it for every layout and the settings were chosen by
       the compact's name, so an edge-generic pin script would change the
       released layouts and break the release 1.3 patches.
     - serious
     - The square's pin file, pin script, floorplan script and settings are
       new files, chosen by ``PIN_FILE``, ``PIN_SCRIPT`` and
       ``FLOORPLAN_SCRIPT``, whose defaults are revision A's files; the
       hold, leakage and spare settings are copied. A release 1.4 gate
       holds revision A's and the compact's final DEF, netlist and
       parasitics.
     - ``make eco-base-release-check`` (1.2), ``make base-synthesis-check``
       (1.3) and ``make release-1-4-check`` in ``make signoff``
   * - SQ-5
     - A limits file derived from the compact's would differ from the
       locked one and fail the lock check of every configuration, and the
       area goal alone admits a die of 140 x 115 um.
     - serious
     - The locked file was copied as it stands in the first commit of the
       work and is not edited; the floorplan check holds each side to
       128 um.
     - lock check in CI; floorplan check (die)
   * - SQ-m1
     - A core of 121 um assumed a 2.25 um margin.
     - minor
     - 225 row pairs and 2,250 sites, core 121.50 um, die 125.82 um,
       confirmed by the routed figure of 49.05%.
     - floorplan check (utilization)
   * - SQ-m2
     - Revision A's row scaled to the square gives channels of 7.6 um,
       which hold no cells, and a pair's buses leave through its channel
       or cross a macro on M6.
     - minor
     - Three arrangements with channels that open onto a logic band were
       compared at placement, and two rows of facing slice pairs with
       20.2 um channels were chosen.
     - record *Square-slot derivative*; specification, *Square-slot
       derivative*
   * - SQ-m3
     - Every released layout entered detailed routing with some gcell edges
       over the adjusted capacity, and "no overflow" could be met by
       changing the shared adjustment.
     - minor
     - The global route stage reports the edges over and stops above the
       layout's limit; the adjustment is unchanged. Six attempts left at
       best one edge one track over, which is listed in
       ``signoff/pending``.
     - global route stage log; record *Square-slot derivative*
   * - SQ-m4
     - Without the compact's macro view the square would count 1.29 mW of
       macro leakage more.
     - minor
     - The square uses the compact's view, each macro at exactly 1.5 mW.
     - sign-off power check (26.29 mW)
   * - SQ-m5
     - The spare check's must-fail case removes group ``spare_3_2``, which
       a new grid might not have.
     - minor
     - The 5 by 5 grid has a group of that name.
     - ``make spare-check-case DERIVATIVE=square``
   * - SQ-m6
     - The scan enable trunk started 3 um east of its pin; from a north pin
       its first buffer would stand in the margin.
     - minor
     - None needed: the placement buffers every port before the enable
       stage, so the trunk starts at the port buffer, which is legalized in
       the rows below the north pin, 11.3 um from it. A change that started
       the trunk in from the pin's edge was taken out again, since that
       branch never runs (SR-5).
     - ``make enable-report DERIVATIVE=square``
   * - SQ-m7
     - The side edges' pitch of 0.6 um would need 446 um for 743 pins, and
       four benches side by side at 4 threads would be 16 threads on 15
       cores, and need the mode 3 RTL first.
     - minor
     - The side edges use the north edge's spreading rule. ``make ci``
       makes the mode 3 RTL first and runs its parts three at a time.
     - pin file; ``make ci`` timed alone (record *Release 1.5*)

Review of the square-slot derivative
------------------------------------

The pin plan, the macro arrangement, the side-by-side ``make signoff`` and
``make ci``, the run record and the sign-off configuration were read by one
reviewer who had no part in them, with the build outputs of the square and
the compact derivative and light queries on them; nothing was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The square's rule accepted a channel of 16 um, while a channel holds
       rows only from 14 um plus a 1.08 um halo on each side (16.16 um),
       and it did not measure the band between the last macro of a row and
       the east core edge, where the output registers stand.
     - minor
     - The limits are derived from the flow's halo and minimum row width
       (16.16 um for a channel, 15.08 um for a band), and the east band is
       measured.
     - floorplan check on the square; ``make floorplan-rule-cases``
   * - SR-2
     - The gap, column and pin-layer parts of the square's rule had never
       been seen to fail.
     - minor
     - Four more bad copies, each failing on that check alone: a macro
       moved 5 um into its channel, one moved 4 um into the east band, a
       south-row macro shifted by a site, a side pin on M5.
     - ``make floorplan-rule-cases``
   * - SR-3
     - The side pins do not keep the 0.5 um inset at the south end, which
       the script's comment and the documents stated: a pin that a strap
       pushes south moves the rest, and ``lane_half``'s lower edge lies on
       the core edge, the script's limit.
     - minor
     - The documents state the rule as the script applies it. The layout
       was not changed.
     - specification, *Square-slot derivative*; pin file
   * - SR-4
     - The pin script keeps pins clear of the core grid's straps only, so
       four north pins stand in line with the north macros' own M5 straps
       and the router takes them sideways.
     - minor
     - None in the layout, whose routes are clean; the documents name the
       four pins.
     - sign-off routing and DRC checks
   * - SR-5
     - The new branch that started the scan enable trunk in from a north
       pin never runs, since the placement buffers every port first.
     - minor
     - Taken out; SQ-m6's cover is the port buffer's place.
     - ``make enable-report DERIVATIVE=square``
   * - SR-6
     - The record spoke of a trunk of two buffers; the placement's repair
       removed the one trunk buffer, as it does in revision A.
     - minor
     - The record and the specification say so.
     - record *Square-slot derivative*
   * - SR-7
     - Hold at FF is +4.3 ps at sign-off, under the 5 ps that the routed
       ECO keeps for the top's flat timing; only the flow's own timer reads
       +5.7 ps.
     - minor
     - Stated in the integration notes and the README's known weaknesses.
       The layout was not changed.
     - integration notes, *Release 1.5*
   * - SR-8
     - ``runs/signoff.csv`` had no row for the square, so an unrecorded
       sign-off ends on the record check.
     - minor
     - The recorded run's rows are committed.
     - ``runs/signoff.csv``
   * - SR-9
     - The trial change's sign-off did not take the sign-off lock, and the
       job graph's comment said that every job runs.
     - minor
     - It takes the lock; the comment says that a job whose prerequisite
       failed is not run and counts as failed.
     - ``Makefile``
   * - SR-10
     - The run sampler's table named three of the project's tools outside
       ``tools/``.
     - minor
     - It knows synthesis and equivalence by the variables that make gives
       them, and stages by their scripts.
     - ``scripts/resource_table.py``
   * - SR-11
     - An environment variable chose the macro arrangement, which the
       floorplan's stamp does not see.
     - minor
     - Taken out of the settings.
     - ``flow/settings_square.tcl``
   * - SR-12
     - The changed shared flow files had rebuilt only the compact, so the
       claim that the released layouts are unchanged had not been run.
     - minor
     - A serial ``make signoff`` rebuilt every layout and held them to the
       release 1.2, 1.3 and 1.4 checksums.
     - record *Release 1.5*
   * - SR-13
     - The specification section that the Makefile cites was not yet
       committed, and the README spoke of a hand-off pin check with no
       hand-off folder built.
     - minor
     - Committed together; the hand-off was built and its pin check passed
       (1,408 pins, 0 mismatches).
     - ``make handoff DERIVATIVE=square``

Review of the 64-word register file derivative plan
---------------------------------------------------

The plan for the 64-word register file derivative, with the square's hold
margin and a release 1.5 checksum gate in the same release, was reviewed
against the requirements, the released project and the kit's macro views,
with nothing run. The two-macro wrapper, the area estimate, the read path,
the static drop and both macro arrangements were worked through and found
to fit. The plan was then fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - RF-1
     - Both released SDC files derate the macro by name. With only the
       64-word view loaded the derate lines match nothing and the
       constraint reader stops the floorplan; widening the pattern would
       edit constraints frozen for revision B. The hand-off SDC rule read
       the mode files by literal name.
     - serious
     - The derivative has its own func and shift pair, the same but for the
       derate on ``fakeregfile_64x64``, chosen by variables and named in its
       sign-off configuration; the hand-off SDC takes the mode files from
       the variables. The released files are unchanged.
     - the derivative's sign-off (timing, sdc, exceptions); release 1.2 and
       1.4 gates
   * - RF-2
     - The Makefile, the settings selector, the macro procedure (exactly 10
       macros) and the floorplan check (keyed by bank and slice) could not
       take 20 macros, and they are hashed by every released stage.
     - serious
     - The macro master and count come from the settings (default 10), the
       selector's default is unchanged, macros are keyed by bank, slice and
       half. The shared edits landed on their own (99df1a8).
     - release 1.2, 1.3, 1.4 and 1.5 gates in ``make signoff`` (record
       *Release 1.6*)
   * - RF-3
     - The release 1.5 record held no checksums for the two changes of width
       mode 3 and only a prefix of the square's, so a gate made in 1.6 would
       certify whatever 1.6 built.
     - serious
     - ``eco/release_1_5.sha256`` from a fresh rebuild of 4f4e017, landed
       before any shared edit (ca20788), equal to a clean-clone build of
       the same flow.
     - ``make release-1-5-check``; record *Release 1.6*
   * - RF-m1
     - The die goal's stated reason gives 22,800 um2, not 21,000.
     - minor
     - 21,000 um2 is about 3% over the estimate of 20,360 um2, at most 193
       row pairs.
     - goal ``die_area_um2`` (20,252.2 um2)
   * - RF-m2
     - Revision A's pin file fixes the north edge, so the taller die's south
       edge would drop below the origin and clamped offsets would take the
       macro pins off the M4 tracks; an upper macro 28.0 um above the lower
       is off the M4 grid.
     - minor
     - The die keeps the origin and the pins move with the north edge at
       revision A's x coordinates. The upper macro stands on the M4 grid,
       at 28.08 um and not at the plan's 28.032 um, which left 10 M4 spacing
       faults between the halves (RR-1).
     - floorplan check; pin comparison; sign-off routing and DRC
   * - RF-m3
     - The derivative's file list reads the mode 3 RTL folder, its checks
       read revision A's DEF, and the 1.5 gate reads both changes.
     - minor
     - Job prerequisites in ``make signoff``: its layout after the mode 3
       RTL job, its checks after revision A's layout, the 1.5 gate after both
       changes and the square's layout.
     - the release run (record *Release 1.6*)
   * - RF-m4
     - Coverage counts a module once, so nothing shows that both halves of
       every slice are read and written.
     - minor
     - ``make rf64-half-counts`` counts each half's reads and writes at the
       macro pins in the workload and holds them to the wrapper's counts.
     - record *64-word register file derivative*
   * - RF-m5
     - The derivative inherits the 5 ps hold margin on the flow's timer,
       where the square's timer read 1.4 ps more than sign-off.
     - minor
     - The square's correlation fix (ECO margin 8.5 ps) applies to the
       derivative too.
     - the derivative's sign-off hold at FF
   * - RF-m6
     - The plan said every earlier layout stays as released, while the
       square is re-released.
     - minor
     - The square is re-released in 1.6 for its hold margin alone; its
       layout before the ECO is release 1.5's.
     - record *Release 1.6*

Review of the 64-word register file derivative
----------------------------------------------

The wrapper, the floorplan, the square's hold fix, the shared edits, the
release 1.5 gate, the run record and the sign-off configuration were read
by a reader who had no part in them, with the build outputs, the derivative's
floorplan and spare checks and their bad layouts, a rerun of the square's
ECO and of the derivative's stages in a scratch folder, and light queries on
the layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The floorplan rule's bad layout moved the upper half of bank 1 of
       slice 3 one site east, into the next slice's macro, so the check
       failed on the overlap and not on the column, and the own checks
       failed.
     - serious
     - The case moves it one site west, into its channel.
     - ``make rf64-floorplan-rule-cases DERIVATIVE=rf64``
   * - RR-2
     - No bad layout showed the stacked row's pitch check failing, the check
       that keeps the halves apart for the M4 spacing rule.
     - minor
     - A third case stands the upper half of bank 0 of slice 3 one M4 track
       low (28.032 um), which the rule names alone.
     - ``make rf64-floorplan-rule-cases DERIVATIVE=rf64``
   * - RR-3
     - The ECO's 8.5 ps was explained as up to 1.9 ps of parasitics and
       1.0 ps of delay calculation, which do not add up to the 3.1 ps used,
       and it cited a correlation that was not yet written down; ten
       endpoints bound nothing beyond themselves.
     - minor
     - The parts are 0.6 to 2.1 ps of parasitics and up to 1.0 ps at macro
       endpoints, 3.05 ps at most in sum; the correlation is in the record.
       Sign-off's own hold figure, not the sample, is what is held to 5 ps.
     - record *Release 1.6*; sign-off hold at FF of the square and the
       derivative
   * - RR-4
     - ``make rf64-half-counts`` read the changed RTL of width mode 3
       without making it, so it failed on its own in a clean tree.
     - minor
     - It makes that RTL first, and its comment says why it builds the
       bench in Verilator: sign-off runs the bench there.
     - ``make rf64-half-counts`` in the release run
   * - RR-5
     - The routed derivative filled 48.60% of its core, 0.1 points over the
       floor of the band, so any small change would fail the floorplan
       check and the sign-off goal.
     - minor
     - The core was cut from 187 to 186 row pairs (48.9%).
     - floorplan check; goal ``utilisation_pct``
   * - RR-6
     - Comments named wide-metal spacing on M1 to M4 (only M4 has the
       table), counted the overflow attempts wrongly, and said the channel
       keep-out stopped at the address pins while its value reached the top
       of the macros.
     - minor
     - Corrected, with the keep-out now 18 um above the upper macros'
       lower edge.
     - ``flow/settings_rf64.tcl``, ``flow/floorplan_rf64.tcl``
   * - RR-7
     - The record said the sign-off ran on a rebuild of the committed flow
       at four threads, while its build predated the commit and sign-off ran
       on 8 cores; the release 1.5 file said all its checksums came from a
       rebuild that had not yet built the change on revision B.
     - minor
     - The record says what was run; the release run rebuilds and signs off
       from the committed tree, and the record *Release 1.6* gives which
       build gave each checksum.
     - record *Release 1.6*
   * - RR-8
     - The derivative's margin rests on the square's measurement alone.
     - minor
     - Stated; on the derivative the flow's timer read 11.6 ps where
       sign-off read 10.6 ps at their worst endpoints, inside the margin.
     - record *64-word register file derivative*
