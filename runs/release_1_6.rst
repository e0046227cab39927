Release 1.6
===========

Release 1.6 is commit fe550e2. It adds the 64-word register file derivative
``wdu_rf64`` (record *64-word register file derivative*), re-releases the
square-slot derivative for its hold margin alone, and keeps revision A,
revision B, the grade, both changed layouts of release 1.3 and the compact
derivative as released. Its new deliverables are the hand-off folders
``build/wdu_rf64/handoff`` and, rebuilt, ``build/wdu_square/handoff``.

How it was run
--------------

Two fresh clones beside the locked limits, each with an empty build folder,
on 2026-12-22:

1. The release 1.5 rebuild, at 4f4e017: ``make signoff`` at the default of
   3 jobs, while the derivative was being closed on the same machine in
   another tree (16:10 to 17:44).
2. The release run, at fe550e2, with an empty home folder: ``.ci/run``
   (which runs ``make ci``), then ``make signoff MEASURE=1
   SIGNOFF_FLAGS=--record`` in the same clone, at the default of 3 jobs, on
   an otherwise idle machine.

Every tool ran at 4 threads in both.

Release 1.5 gate
----------------

The rebuild of 4f4e017 passed its 16 jobs (``signoff: 16 jobs passed, 0
failed``), with SIGNOFF PASS for all seven layouts. Its final DEF, netlist
and parasitics of both changes of width mode 3 and of the square, and the
square's routed DEF and parasitics before the ECO, equal the eleven
checksums of ``eco/release_1_5.sha256``, which are those of a clean-clone
build of 4b3e207 (the same flow) that is not recorded here::

   build/wdu_revb_eco_mode3/final.def: OK   (and final.v, final.spef)
   build/wdu_1ghz_eco_mode3/final.def: OK   (and final.v, final.spef)
   build/wdu_square/final.def: OK           (and final.v, final.spef)
   build/wdu_square/7_route.def: OK
   build/wdu_square/7_route.spef: OK

``make release-1-5-check`` on that build passed, and failed on a copy of
the file with one checksum changed (``release 1.5: FAIL, a layout differs
from release 1.5's``) and on one with two lines left out (``does not hold
the eight checksums``). The gate landed in ca20788, before the shared edits
(99df1a8).

Summary
-------

``.ci/run`` passed the 13 steps of ``make ci`` in 4 min 31 s (271 s), the
64-word derivative's lock, design and bench among them::

   PASS  lock, design, bench, coverage, mutants        wdu
   PASS  lock, design, bench                            wdu_1ghz, wdu_compact, wdu_1ghz_eco_mode3, wdu_rf64
   PASS  lock, design                                   wdu_square
   eqcheck: PASS, build/wdu/3_stitch.odb equals the RTL
   ci: 13 passed, 0 failed

``make signoff MEASURE=1 SIGNOFF_FLAGS=--record`` then passed its 19 jobs in
1 h 32 min 27 s (5,547 s) with status 0::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_revb_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1ghz_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed (revision A), and 0 failed for each of the seven other layouts
   eco base release: PASS, build/wdu_revb/... and build/wdu_1ghz/... are release 1.2's
   base synthesis: PASS, both netlists are release 1.3's byte for byte
   release 1.4: PASS, the final DEF, netlist and parasitics of build/wdu and build/wdu_compact are release 1.4's
   release 1.5: PASS, both changes of width mode 3 and the square's routed layout before its ECO are release 1.5's
   eco patch cases: 0 failed
   compact order case: the out-of-order release fails on the ring's assertion, as it must
   floorplan-rule-cases: each bad square layout fails and is named, as it must
   rf64-floorplan-rule-cases: each of the three bad layouts fails and is named, as it must
   half counts: PASS, 20 instance halves each read and written, macro counts add up to port counts in all 10 instances
   signoff: 19 jobs passed, 0 failed

The shared edits (99df1a8, f85117d) are thus seen to leave every released
layout as released: revision B's and the grade's bases equal release 1.2,
their syntheses release 1.3, revision A and the compact release 1.4, and
both changes of width mode 3 and the square's routed layout release 1.5.
The final DEF, netlist and parasitics of those six layouts (18 files) also
equal the rebuild of 4f4e017 byte for byte. The recorded rows of
``runs/signoff.csv`` are unchanged but for the square's (hold, setup, cell
area, power and wire length after its ECO) and the new rows of the
derivative. ``signoff/pending`` held ``wdu_square_route_overflow`` and
``wdu_rf64_route_overflow``, the project's own items.

Job count and memory
--------------------

The run was sampled from outside every 2 s (``build/signoff_resources.txt``)::

   signoff wdu: peak 15.84 GB          signoff wdu_1ghz: peak 16.39 GB
   signoff wdu_revb: peak 14.53 GB     signoff wdu_revb_eco_mode3: peak 15.13 GB
   signoff wdu_1ghz_eco_mode3: 15.75 GB  signoff wdu_compact: peak 12.74 GB
   signoff wdu_square: peak 13.89 GB   signoff wdu_rf64: peak 11.89 GB
   build/wdu_rf64: peak 2.81 GB
   peak of the sum over every sampled process: 17.17 GB, 3289 s after the start
   peak of the machine's memory in use (MemTotal - MemAvailable): 17.46 GB

The derivative's whole sign-off (11.9 GB) is lighter than the released
layouts'. Whole sign-offs still take the lock one at a time, so three jobs
hold at most one of them and two flow stages or smaller checks, 17.5 GB at
the peak of the machine, and the job count stays at 3. The run took 21 min
longer than release 1.5's (4,301 s), for the derivative's layout and
sign-off; the whole sign-offs, one at a time, bound it.

Checksums
---------

New in this release (the derivative, and the square after its ECO):

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/wdu_rf64/final.def``
     - ``e3b62d56f8b54b778c9337299665d78020f2cf4e1a02f263f711b32042e0e7bd``
   * - ``build/wdu_rf64/final.v``
     - ``98a4e058a33478a19a38ec233f3e488d13f25f930de472a3218a04a35f537e43``
   * - ``build/wdu_rf64/final.spef``
     - ``517276e5392cd25bfeb0cf88041ae63c6a33773192b7d9d50202694680a0ec63``
   * - ``build/wdu_square/final.def``
     - ``4c3aeddef373d6678b9796a6cca864cb8dafe02a61c7aa3e35783d01ab9f17f5``
   * - ``build/wdu_square/final.v``
     - ``5acb089eabb844c90b667204206a5f12494402d6ce059e8c9ae773127f66f091``
   * - ``build/wdu_square/final.spef``
     - ``4409ca0d9103ea6b9125d4351af870d799818f795e278145075b674ebe4d6b09``

The derivative's and the square's final files equal those of the runs in
the working tree before the release (records *64-word register file
derivative* and the section below), built from the same flow.

Hold correlation of the square
------------------------------

Release 1.5's square read +4.3 ps of hold at FF at sign-off, at
``wdata_in[44]`` of slice 0's bank 1 macro, while its routed ECO found
+5.7 ps at its worst endpoint and left the layout unchanged. The flow's
timer (the ECO's libraries, constraints of both modes and the route stage's
parasitics, read for each corner) and sign-off's slack check were run on the
layout rebuilt from 4f4e017, and the same endpoints were timed three ways:
the flow's timer with its own parasitics, the flow's timer with sign-off's
extracted parasitics (``parasitics/FF.spef`` of a ``signoff run --only
slack``), and sign-off itself.

.. list-table::
   :header-rows: 1

   * - endpoint at FF (hold)
     - flow's timer, own parasitics
     - flow's timer, sign-off's parasitics
     - sign-off
   * - slice 0 bank 1 macro ``wdata_in[44]``
     - +7.13
     - +5.28
     - +4.3
   * - slice 0 bank 1 macro ``waddr_in[0]``
     - +6.50
     - +5.35
     - +4.4
   * - ``u_wave_queue.g_row[9].row_data[5]`` scan input
     - +5.75
     - +4.78
     - +4.8
   * - slice 0 bank 1 macro ``wdata_in[46]``
     - +8.23
     - +6.26
     - +5.3
   * - slice 0 bank 1 macro ``wdata_in[43]``
     - +8.45
     - +6.35
     - +5.4
   * - ``u_ring_node.occupancy_q[8]`` scan input
     - +10.78
     - +9.72
     - +9.7
   * - ``u_ring_node.occupancy_q[7]`` data input
     - +11.69
     - +11.04
     - +11.6
   * - ``u_ring_node.divergence_q[7]`` data input
     - +12.15
     - +11.49
     - +12.0

Two causes add up. Sign-off extracts the layout again, from its DEF, with
its own extractor: the same rules file and via resistances, but other
segments and up to 9% other capacitance on a net (the ``clk`` port net:
9.9 fF in the flow's SPEF, 10.8 fF in sign-off's). That accounts for 0.6 to
2.1 ps. With sign-off's parasitics, register endpoints then agree within
0.6 ps, and macro endpoints still read about 1.0 ps more in the flow, all of
it in the delay of the buffer that drives the macro's two clock pins
(``macro_clock_*_buffer``, 36.0 ps in the flow, 37.0 ps in sign-off, with
the same load and input slew). The offset is thus largest at macro write
inputs, 3.1 ps at most at the ten endpoints with the least hold in sign-off.

The flow's extraction and delay calculation are those of its own tools, so
they were not changed. The square's and the 64-word derivative's settings
give the routed ECO the measured offset instead: it holds 8.5 ps by the
flow's timer, the 5 ps margin plus 3.1 ps rounded up to the half ps. The
released layouts keep the shared ECO and its 5 ps. On the square, rebuilt
from the committed flow at f7c1eec's settings, the routed layout before the
ECO equals release 1.5's (``7_route.def`` and ``7_route.spef`` by checksum),
and the ECO then added 557 cells, rerouted 1,222 nets with no router
violation and read hold +11.7 ps and setup +193.7 ps in the flow; sign-off's
slack check read hold +11.6 ps and setup +219.3 ps.

The square after the release
----------------------------

The release run's sign-off of the square read hold at FF +11.6 ps (both
modes), setup at SS +219.3 ps in ``func`` and +908.5 ps in ``shift``,
4,392.7 um2 of cells (49.34%, against 49.05% before the ECO's 557 hold
cells), 265,333 um of wire, 26.42 mW (estimate, limit 29.5 mW) and a static
drop of 1.04%. Its hand-off folder was rebuilt. The square is re-released
for its hold margin alone.

Not run or not judged
---------------------

``make bench-slots10`` and ``make signoff-eco-trial`` were not run. ``make
doc-picture`` was run in the release clone after the run; only the square's
and the derivative's pictures were taken into the tree, since the other
layouts are unchanged and their pictures differ from the committed ones only
in the image file's bytes. The correlation of the hold offset covers the ten
endpoints with the least hold in sign-off on the square's release 1.5
layout; the derivative's own offset was measured at its worst endpoint only.
