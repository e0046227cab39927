Release 1.2
===========

Release 1.2 is commit 7b294e7. It puts spare cells into the base layers of
revision B and the 1 GHz grade, adds the metal-only ECO stage with its trial
on revision B, and keeps revision A as released in 1.1. It was tried as a
new user would: a fresh clone of that commit beside the locked limits, with
an empty build and an empty home folder, ``.ci/run`` (which runs ``make
ci``) in one clone, and ``make signoff SIGNOFF_FLAGS=--record`` in another.
That target rebuilds revision A, revision B and the grade from synthesis to
GDS and runs, for each in turn, the whole sign-off, the project's own
checks, the scan enable report and the hand-off target, and then builds the
metal-only trial from revision B's layout and signs it off. The trial is
signed off but not handed off or released.

Summary
-------

``make ci``, 8 min 17 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 204 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 100 s
   eqcheck: PASS, build/wdu/3_stitch.odb equals the RTL
   floorplan check: all passed
   scan shift: PASS, 16 chains
   ci: 10 passed, 0 failed

``make signoff SIGNOFF_FLAGS=--record``, 101 min 56 s for all four::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed
   handoff manifest: wrote build/wdu/handoff/MANIFEST.txt with 14 files, sign-off PASS
   SIGNOFF PASS wdu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pin comparison: PASS, every north and west pin has revision A's layer, shape and place
   own checks of revision B: 0 failed
   handoff manifest: wrote build/wdu_revb/handoff/MANIFEST.txt with 15 files, sign-off PASS
   SIGNOFF PASS wdu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of the 1 GHz grade: 0 failed
   handoff manifest: wrote build/wdu_1ghz/handoff/MANIFEST.txt with 15 files, sign-off PASS
   eco base: PASS, build/wdu_revb/final.odb is the handed-off wdu.odb
   SIGNOFF PASS wdu_revb_eco_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spare check: PASS
   eco patch cases: 0 failed, 193 s
   sign-off of the trial change: 0 failed

Every hand-off pin check found 1,408 pins and 0 mismatches. Revision B's
and the grade's hand-off folders hold ``wdu_spares.txt``, 576 and 1,152
lines. The own checks of revision B and the grade include the spare check
and its two bad layouts, each of which failed as it must. ``record`` is not
applicable in a run that writes ``runs/signoff.csv``. The run wrote the
same figures for revision A as release 1.1, new rows for revision B and the
grade, and the trial's first rows.

Revision A's final DEF and netlist have the same SHA-256 checksums as
release 1.1's (``10148b1e...`` and ``a028ca81...``). Revision B, the grade
and the trial came out as in their sign-offs before the release (records
*Spare cells in revision B and the 1 GHz grade* and *Metal-only ECO trial
on revision B*), with the same figures and the same stage report of the
trial.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - 1 GHz grade
     - trial on B
   * - setup slack, SS, func
     - +152.6 ps
     - +171.3 ps
     - +57.4 ps
     - +173.5 ps
   * - setup slack, SS, shift
     - +948.9 ps
     - +951.9 ps
     - +818.5 ps
     - +951.9 ps
   * - hold slack, FF
     - +7.3 ps
     - +8.5 ps
     - +9.1 ps
     - +8.5 ps
   * - utilization (sign-off)
     - 49.29%
     - 55.47%
     - 53.56%
     - 55.47%
   * - spare and tie cells
     - none
     - 544 and 32
     - 1,088 and 64
     - one spare taken
   * - hold cells (flow)
     - 6,049
     - 6,201
     - 2,813, 1,176 of them delay cells
     - as revision B
   * - clk insertion and skew, SS
     - 258.0 and 23.8 ps
     - 262.7 and 15.8 ps
     - 254.7 and 20.6 ps
     - not measured
   * - worst scan enable slew, SS
     - 152.0 ps
     - 166.8 ps
     - 172.8 ps
     - not measured
   * - power, drop (estimates)
     - 31.7 mW, 0.59%
     - 32.2 mW, 0.55%
     - 33.9 mW, 0.71%
     - 32.2 mW, 0.55%

What was not run: the ``make bench-slots10`` run at ``WAVE_SLOTS`` = 10,
which no release run includes, and ``make doc-picture``; the committed
pictures of revision B and the grade were drawn before the release run from
layouts that the run rebuilt unchanged.
