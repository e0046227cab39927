Release 1.3
===========

Release 1.3 is commit 9ec2169. It changes width mode 3 to decide on
divergence alone in metal on revision B and on the 1 GHz grade, on their
release 1.2 base layers, and keeps revision A and both base layouts as
released in 1.2. Its deliverables are the hand-off folders of the two
changed layouts, ``build/wdu_revb_eco_mode3/handoff`` and
``build/wdu_1ghz_eco_mode3/handoff``.

How it was run
--------------

Two fresh clones beside the locked limits, each with an empty build and an
empty home folder, on 2026-12-21:

1. ``.ci/run`` (which runs ``make ci``) in one clone at 75a8cb3.
2. ``make signoff SIGNOFF_FLAGS=--record`` in the other, also at 75a8cb3,
   beside the first.
3. In the second clone's build, after the bug below had been fixed at
   9ec2169, ``make signoff-mode3 SIGNOFF_FLAGS=--record`` for revision B,
   and then with ``GRADE=1GHZ`` for the grade.

Between 75a8cb3 and 9ec2169 the make recipes of the change's own steps
changed (the proof against the base RTL moved into the tool include, and
the bug fix), one cross-reference of the specification and the record
*Late change of width mode 3*; the RTL, bench, constraints, flow and
sign-off configurations did not, and ``make ci`` runs the same steps at
both.

The bug: in ``make signoff-mode3`` at 75a8cb3 the must-fail bench step stood
inside a make condition whose line continuation came out as a lone
backslash on revision B and as a blank line on the grade. On revision B the
shell stopped with status 127 after that step, so revision B's changed
layout was neither signed off nor handed off in step 2. On the grade the
recipe split into two shells: every step ran and printed its pass, but the
target's tally of failures was lost and its last test ended with an error
(``test: -eq: unary operator expected``), so ``make signoff`` ended with
status 2 although no check failed. The fix (9ec2169) makes the step a shell
test. Step 3 ran both changes again with the fixed target.

Summary
-------

``make ci``, 22 min 43 s, beside the sign-off run on the same machine (the
bench builds took 254 to 271 s each). Run again alone afterwards, by
``.ci/run`` in a fresh clone at abe0ecb (whose ``make ci`` is that of
9ec2169) with an empty build and an empty home folder, it passed the same
12 steps in 19 min 36 s, with bench builds of 196 to 238 s::

   PASS  lock, design, bench, coverage, mutants        wdu
   PASS  lock, design, bench                            wdu_1ghz
   PASS  lock, design, bench                            wdu_revb_eco_mode3
   PASS  lock, design, bench                            wdu_1ghz_eco_mode3
   the stitched netlist proved equal to the RTL
   PASS  early sign-off on the stitched layout (5 groups)
   floorplan check: all passed
   scan shift: PASS, 16 chains
   handoff pins: PASS
   ci: 12 passed, 0 failed

``make signoff SIGNOFF_FLAGS=--record`` at 75a8cb3, 2 h 19 min::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed
   handoff manifest: wrote build/wdu/handoff/MANIFEST.txt with 14 files, sign-off PASS
   SIGNOFF PASS wdu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks of revision B: 0 failed
   handoff manifest: wrote build/wdu_revb/handoff/MANIFEST.txt with 15 files, sign-off PASS
   SIGNOFF PASS wdu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of the 1 GHz grade: 0 failed
   handoff manifest: wrote build/wdu_1ghz/handoff/MANIFEST.txt with 15 files, sign-off PASS
   eco base: PASS, build/wdu_revb/final.odb is the handed-off wdu.odb
   eco base release: PASS, build/wdu_revb/final.odb, final.def, final.v and final.spef are release 1.2's
   mode3 cone: tests/cases/eco/mode3_no_bit15.patch fails, as it must
   mode3 bench on the base RTL: fails with wave32 where the changed function gives wave64, as it must
   (revision B's change stopped here, status 127)
   eco base: PASS, build/wdu_1ghz/final.odb is the handed-off wdu.odb
   eco base release: PASS, build/wdu_1ghz/final.odb, final.def, final.v and final.spef are release 1.2's
   cone: PASS, D has the base function
   cone: PASS, D has the changed function
   SIGNOFF PASS wdu_1ghz_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco equivalence: PASS, build/wdu_1ghz_eco_mode3/final.v equals the changed RTL and differs from the base RTL, which build/wdu_1ghz/final.v equals
   gds layers: PASS, only metal and via layers changed
   own checks of wdu_1ghz_eco_mode3: 0 failed
   handoff manifest: wrote build/wdu_1ghz_eco_mode3/handoff/MANIFEST.txt with 32 files, sign-off PASS
   sign-off of the change of width mode 3 on wdu_1ghz_eco_mode3:  failed
   eco patch cases: 0 failed, 227 s

``make signoff-mode3 SIGNOFF_FLAGS=--record`` for revision B at 9ec2169::

   eco base: PASS, build/wdu_revb/final.odb is the handed-off wdu.odb
   eco base release: PASS, build/wdu_revb/final.odb, final.def, final.v and final.spef are release 1.2's
   cone: PASS, D has the base function
   cone: PASS, D has the changed function
   mode3 cone: tests/cases/eco/mode3_no_bit15.patch fails, as it must
   mode3 bench on the base RTL: fails with wave32 where the changed function gives wave64, as it must
   SIGNOFF PASS wdu_revb_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco equivalence: PASS, build/wdu_revb_eco_mode3/final.v equals the changed RTL and differs from the base RTL, which build/wdu_revb/final.v equals
   gds layers: PASS, only metal and via layers changed
   own checks of wdu_revb_eco_mode3: 0 failed
   handoff manifest: wrote build/wdu_revb_eco_mode3/handoff/MANIFEST.txt with 32 files, sign-off PASS
   sign-off of the change of width mode 3 on wdu_revb_eco_mode3: 0 failed

It took 40 min (2,373 s) and ended with status 0. The same target with
``GRADE=1GHZ`` at 9ec2169, after it, in 30 min (1,804 s), status 0::

   eco base: PASS, build/wdu_1ghz/final.odb is the handed-off wdu.odb
   eco base release: PASS, build/wdu_1ghz/final.odb, final.def, final.v and final.spef are release 1.2's
   cone: PASS, D has the base function
   cone: PASS, D has the changed function
   SIGNOFF PASS wdu_1ghz_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco equivalence: PASS, build/wdu_1ghz_eco_mode3/final.v equals the changed RTL and differs from the base RTL, which build/wdu_1ghz/final.v equals
   gds layers: PASS, only metal and via layers changed
   own checks of wdu_1ghz_eco_mode3: 0 failed
   handoff manifest: wrote build/wdu_1ghz_eco_mode3/handoff/MANIFEST.txt with 32 files, sign-off PASS
   sign-off of the change of width mode 3 on wdu_1ghz_eco_mode3: 0 failed

Its figures and recorded rows equal those of the run at 75a8cb3.

Figures
-------

Revision A's final DEF and netlist have release 1.1's checksums
(``10148b1e...`` and ``a028ca81...``), and revision B's and the grade's base
layouts passed the check against release 1.2's checksums. Every base figure
is release 1.2's. The changed layouts' figures equal their bases' to the
tenth of a picosecond or better, as in the runs before the release (record
*Late change of width mode 3*).

.. list-table::
   :header-rows: 1

   * - figure
     - revision B, base
     - revision B, changed
     - grade, base
     - grade, changed
   * - setup slack, SS, func
     - +171.3 ps
     - +171.2 ps
     - +57.4 ps
     - +57.4 ps
   * - setup slack, SS, shift
     - +951.9 ps
     - +951.8 ps
     - +818.5 ps
     - +818.5 ps
   * - hold slack, FF
     - +8.5 ps
     - +8.5 ps
     - +9.1 ps
     - +9.1 ps
   * - width register's D, setup at SS and hold at FF (the stage's timer)
     - +519.7 and +35.2 ps
     - +477.2 and +50.6 ps
     - +330.6 and +23.6 ps
     - +247.8 and +46.2 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 12
     - 
     - 0, 0, 0, 0; 12
   * - spares in use
     - 0 of 544
     - 5 of 544
     - 0 of 1,088
     - 5 of 1,088
   * - utilization (sign-off)
     - 55.47%
     - 55.47%
     - 53.56%
     - 53.56%
   * - coverage, lines and branches
     - 99.6% and 98.2%
     - 99.6% and 98.2%
     - 99.6% and 98.2%
     - 99.6% and 98.2%
   * - mutants, all and control
     - 90.0% and 100%
     - 90.0% and 100%
     - 90.0% and 100%
     - 90.0% and 100%
   * - clk insertion and skew, SS
     - 262.7 and 15.8 ps
     - 262.7 and 15.8 ps
     - 254.7 and 20.6 ps
     - 254.7 and 20.6 ps
   * - worst scan enable slew, SS
     - 166.8 ps
     - 166.8 ps
     - 172.8 ps
     - 172.8 ps
   * - power, drop (estimates)
     - 32.2 mW, 0.55%
     - 32.2 mW, 0.55%
     - 33.9 mW, 0.71%
     - 33.9 mW, 0.71%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0

Revision A's figures are release 1.2's: setup +152.6 ps (func) and
+948.9 ps (shift), hold +7.3 ps, utilization 49.29%, 31.7 mW and 0.59%
(estimates).

The changed layouts' own checks include the floorplan and Vt checks, the
pins against revision A, skew, the scan shift through the base's 16
chains, the reset simulation, the spare check with the five spares in use
marked and its two bad layouts, the scan enable report and the hand-off
pin check (1,408 pins, 0 mismatches). Each changed hand-off folder holds 32
files under its manifest: the changed views, ``mode3.patch``, the changed
RTL with ``GENERATED.txt`` and the RTL patch, and the spare list.

What was not run: ``make bench-slots10``, ``make signoff-eco-trial`` (the trial is no longer part of
``make signoff``; its record stays) and ``make doc-picture``. The committed
pictures were drawn before the release from layouts that the run rebuilt
unchanged; the changed layouts move no cell, so their pictures are their
bases'.
