Release 1.5
===========

Release 1.5 is commit 4f4e017. It adds the square-slot derivative
``wdu_square`` (record *Square-slot derivative*), runs ``make signoff`` as
jobs side by side, and keeps revision A, revision B, the grade, the two
changed layouts of release 1.3 and the compact derivative as released. Its
new deliverable is the derivative's hand-off folder,
``build/wdu_square/handoff``.

How it was run
--------------

Two fresh clones beside the locked limits, each with an empty build, on
2026-12-22, one after the other on an otherwise idle machine:

1. The serial run, at 30f6342 (the flow and checks of 4f4e017, which
   changes only a comment): ``make signoff MEASURE=1 SIGNOFF_JOBS=1``,
   sampled from outside every 2 s.
2. The release run, at 4f4e017, with an empty home folder: ``.ci/run``
   (which runs ``make ci``), then ``make signoff SIGNOFF_FLAGS=--record`` in
   the same clone, at the default of 3 jobs.

Every tool ran at 4 threads in both.

The serial run and the job count
--------------------------------

The serial run passed its 16 jobs in 1 h 38 min 38 s and ended with status
0. The peaks, from ``build/signoff_resources.txt`` (summed over the
processes of one stage or one whole sign-off)::

   build/wdu: peak 3.42 GB          signoff wdu: peak 15.14 GB
   build/wdu_revb: peak 3.75 GB     signoff wdu_revb: peak 16.03 GB
   build/wdu_1ghz: peak 3.56 GB     signoff wdu_1ghz: peak 14.77 GB
   build/wdu_compact: peak 2.66 GB  signoff wdu_compact: peak 11.10 GB
   build/wdu_square: peak 2.67 GB   signoff wdu_square: peak 12.32 GB
   build/wdu_revb_eco_mode3: 2.61 GB  signoff wdu_revb_eco_mode3: 15.85 GB
   peak of the sum over every sampled process: 16.05 GB
   peak of the machine's memory in use (MemTotal - MemAvailable): 15.76 GB

Inside a whole sign-off the heaviest checks were timing (7.4 GB, 540 s on
revision B), routing (6.0 GB on the square) and drc (4.4 GB). The longest
jobs were the changes of width mode 3 (941 s on revision B's base, 835 s on
the grade's) and the sign-off jobs of the grade (740 s) and revision A
(735 s).

Whole sign-offs take one lock and never overlap, since a recorded run
rewrites the run table and a whole run starts its checks on every core.
Three jobs then hold at most one whole sign-off (16.0 GB) and two flow
stages or smaller checks (3.8 GB each), about 24 GB of the machine's 47 GB.
Three whole sign-offs at once would need about 48 GB, over the 40 GB
allowed, so the job count stays at 3 and the lock stays. No check was
killed or ran out of time in either run, and the sign-off's time-out
multiplier was left at its default.

Summary
-------

``.ci/run`` passed the 12 steps of ``make ci`` in 3 min 48 s (228 s). The
benches took 109 to 115 s each, against 220 to 253 s in release 1.4's run,
so this machine is about twice as fast as release 1.4's; the serial run
(1 h 38 min 38 s) and the idle-machine run at c565ee3 (1 h 40 min 5 s,
without the square) show the same. ::

   PASS  lock, design, bench, coverage, mutants        wdu
   PASS  lock, design, bench                            wdu_1ghz, wdu_compact, wdu_1ghz_eco_mode3
   PASS  lock, design                                   wdu_square
   eqcheck: PASS, build/wdu/3_stitch.odb equals the RTL
   ci: 12 passed, 0 failed

``make signoff SIGNOFF_FLAGS=--record`` then passed its 16 jobs in 1 h
11 min 41 s (4,301 s) with status 0, against 1 h 38 min 38 s serial::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_revb_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1ghz_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed (revision A), and 0 failed for each of the six other layouts
   eco base release: PASS, build/wdu_revb/... and build/wdu_1ghz/... are release 1.2's
   base synthesis: PASS, both netlists are release 1.3's byte for byte
   release 1.4: PASS, the final DEF, netlist and parasitics of build/wdu and build/wdu_compact are release 1.4's
   eco patch cases: the 11 bad patches refused, as they must
   compact order case: the out-of-order release fails on the ring's assertion, as it must
   floorplan-rule-cases: each bad square layout fails and is named, as it must
   signoff: 16 jobs passed, 0 failed

The gain over the serial run is 27 minutes. It is bounded by the seven
whole sign-offs, which run one at a time behind the lock and take about
70 minutes together when flow stages share the cores with them; the
layouts of all five flows finished within the first 5 minutes. The
recorded rows of ``runs/signoff.csv`` equal those committed before the run,
and ``signoff/pending`` held only ``wdu_square_route_overflow``.

Checksums
---------

The final DEF, netlist and parasitics of all seven layouts (21 files) of
the release run equal the serial run's byte for byte. Those of revision B
and the grade are release 1.2's, those of revision A and the compact
derivative release 1.4's, as the gates above show. The two changed
layouts of release 1.3 and the square have no earlier release to compare
with; release 1.4's build was not kept on this machine. The square's final
DEF is ``19898107...``.

What was not run: ``make bench-slots10``, ``make signoff-eco-trial`` and
``make doc-picture``; the committed picture of the square was drawn from
the layout of the recorded run at 3d55405, whose flow this release keeps.
