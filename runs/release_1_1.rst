Release 1.1
===========

Release 1.1 is commit ec09e01. It adds the 1 GHz grade to revisions A and B
and keeps both revisions as released in 1.0. It was tried as a new user
would: a fresh clone of that commit beside the locked limits, with an empty
build and an empty home folder, ``make ci``, then ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilds revision A, revision B and the
grade from synthesis to GDS and runs, for each in turn, the whole sign-off,
the project's own checks, the scan enable report and the hand-off target.

Summary
-------

``make ci``, 7 min 59 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 184 s
   SIGNOFF PARTIAL wdu (not signed off): 5 passed; not run: ...
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 100 s
   SIGNOFF PARTIAL wdu_1ghz (not signed off): 3 passed; not run: ...
   eqcheck: PASS, build/wdu/3_stitch.odb equals the RTL
   floorplan check: all passed
   scan shift: PASS, 16 chains
   ci: 10 passed, 0 failed

``make signoff SIGNOFF_FLAGS=--record``, 91 min 35 s for the three::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed
   handoff manifest: wrote build/wdu/handoff/MANIFEST.txt with 14 files, sign-off PASS
   SIGNOFF PASS wdu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pin comparison: PASS, every north and west pin has revision A's layer, shape and place
   own checks of revision B: 0 failed
   handoff manifest: wrote build/wdu_revb/handoff/MANIFEST.txt with 14 files, sign-off PASS
   SIGNOFF PASS wdu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pin comparison: PASS, every north and west pin has revision A's layer, shape and place
   own checks of the 1 GHz grade: 0 failed
   handoff pins: 1408 pins, 0 mismatches
   handoff manifest: wrote build/wdu_1ghz/handoff/MANIFEST.txt with 14 files, sign-off PASS

The lock item compared the project with the locked limits and testbench in
all three configurations. The run wrote ``runs/signoff.csv`` with the same
figures as before: those of release 1.0 for revisions A and B, whose layouts
came out the same with the grade's changes to the shared flow, and those of
the grade's sign-off at e4b0972, whose layout came out the same as there.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - 1 GHz grade
   * - core period
     - 1.176 ns
     - 1.176 ns
     - 1.0 ns
   * - setup slack, SS, func
     - +152.6 ps
     - +177.6 ps
     - +58.8 ps
   * - hold slack, FF
     - +7.3 ps
     - +5.6 ps
     - +8.9 ps
   * - utilization (floorplan check)
     - 49.29%
     - 54.72%
     - 52.73%
   * - SLVT share
     - 14 of 38,313 cells
     - 12 of 39,219 cells
     - 15 of 34,600 cells
   * - hold cells
     - 6,049
     - 5,894
     - 2,984 (223.9 um2)
   * - worst scan enable slew, SS
     - 152.0 ps
     - 164.6 ps
     - 169.3 ps
   * - static drop, worst rail (estimate)
     - 0.59%
     - 0.60%
     - 0.87%
   * - power (estimate)
     - 31.7 mW
     - 32.0 mW
     - 33.7 mW
   * - ``clk`` insertion and skew at SS
     - 258.0 ps, 23.8 ps
     - 235.5 ps, 23.7 ps
     - 234.4 ps, 26.2 ps
   * - die
     - 193.32 x 98.28 um
     - 193.32 x 89.10 um
     - 193.32 x 89.10 um

Each hand-off manifest names commit ec09e01 and its configuration's sign-off
verdict, PASS.

Not applicable, and what went unchecked
---------------------------------------

- The sign-off marks as not applicable: ``frozen`` for revision A and the
  grade, which freeze nothing; ``antenna``, since the kit has no antenna
  rules; ``rebuilt``, ``levels`` and ``faults``, which have nothing listed;
  ``record``, since ``--record`` writes the figures instead of comparing
  them.
- The DRC deck ran on 40 of revision A's 200 windows and 36 of the 180 of
  revision B and of the grade, and 21,543, 20,459 and 20,339 markers of 12
  rules that stock blocks also break were not judged. The kit has no LVS
  deck, so the metal and vias were traced to the cells' pins and no device
  was extracted.
- The SRAM macros are black boxes in DRC and LVS, have a typical timing view
  only, and count at 1.5 mW each, so macro-path timing, power and drop are
  estimates.
- The grade's mutant check caught 27 of 30 with its extra run of the
  ``thresholds`` test at 1.176 ns, and 26 of 30 (86.7%) by its runs at
  1.0 ns alone.
- The equivalence items compare with ``scan_en`` at 0 and leave the scan
  outputs out. The crossing check is structural.
- ``make ci`` was run directly, as ``.ci/run`` does after it installs the
  Debian packages, which were present.
- Nothing failed.
