Release 1.4
===========

Release 1.4 is commit 6244b08. It adds the compact derivative
``wdu_compact`` (record *Compact derivative*) and keeps revision A, revision
B, the grade, their base layouts and the changed layouts of release 1.3 as
released. Its new deliverable is the derivative's hand-off folder,
``build/wdu_compact/handoff``.

How it was run
--------------

One fresh clone beside the locked limits, at 6244b08, with an empty build
and an empty home folder, on 2026-12-21 and 22, in one run:

1. ``.ci/run`` (which runs ``make ci``), alone on the machine.
2. ``make signoff SIGNOFF_FLAGS=--record`` in the same clone, after it.

Summary
-------

``.ci/run`` passed the 12 steps of ``make ci`` in 20 min 38 s (1,238 s),
alone on the machine. Its four bench builds and runs took 253 s (revision A,
with coverage and mutants to 335 s), 220 s (the grade), 227 s (the compact
derivative) and 222 s (the grade's changed design)::

   PASS  lock, design, bench, coverage, mutants        wdu
   PASS  lock, design, bench                            wdu_1ghz
   PASS  lock, design, bench                            wdu_compact
   PASS  lock, design, bench                            wdu_1ghz_eco_mode3
   the stitched netlist proved equal to the RTL
   PASS  early sign-off on the stitched layout (5 groups)
   floorplan check: all passed
   scan shift: PASS, 16 chains
   handoff pins: PASS
   ci: 12 passed, 0 failed

That is 62 s over release 1.3's 19 min 36 s alone, in which revision B's
changed bench took the derivative's place; the bench builds vary by up to
75 s from run to run (196 to 271 s in release 1.3's runs).

``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone::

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
   SIGNOFF PASS wdu_revb_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco equivalence: PASS, build/wdu_revb_eco_mode3/final.v equals the changed RTL and differs from the base RTL, which build/wdu_revb/final.v equals
   gds layers: PASS, only metal and via layers changed
   own checks of wdu_revb_eco_mode3: 0 failed
   handoff manifest: wrote build/wdu_revb_eco_mode3/handoff/MANIFEST.txt with 32 files, sign-off PASS
   sign-off of the change of width mode 3 on wdu_revb_eco_mode3: 0 failed
   eco base: PASS, build/wdu_1ghz/final.odb is the handed-off wdu.odb
   eco base release: PASS, build/wdu_1ghz/final.odb, final.def, final.v and final.spef are release 1.2's
   SIGNOFF PASS wdu_1ghz_eco_mode3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco equivalence: PASS, build/wdu_1ghz_eco_mode3/final.v equals the changed RTL and differs from the base RTL, which build/wdu_1ghz/final.v equals
   gds layers: PASS, only metal and via layers changed
   own checks of wdu_1ghz_eco_mode3: 0 failed
   handoff manifest: wrote build/wdu_1ghz_eco_mode3/handoff/MANIFEST.txt with 32 files, sign-off PASS
   sign-off of the change of width mode 3 on wdu_1ghz_eco_mode3: 0 failed
   eco patch cases: 0 failed, 158 s
   SIGNOFF PASS wdu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of the compact derivative: 0 failed
   handoff manifest: wrote build/wdu_compact/handoff/MANIFEST.txt with 15 files, sign-off PASS
   compact order case: the out-of-order release fails on the ring's assertion, as it must
   base synthesis: PASS, both netlists are release 1.3's byte for byte

It took 3 h 17 min 36 s (11,856 s) and ended with status 0, so ``make
signoff`` rebuilt and signed off every released layout and the derivative in
one run. The recorded rows equal those committed before the run, and
``signoff/pending`` was empty.

Figures
-------

Revision A's final DEF and netlist have release 1.1's checksums
(``10148b1e...`` and ``a028ca81...``), so the tree stage's new start
variable left it as it was, and revision B's and the grade's base layouts
passed the check against release 1.2's checksums. Every figure of revision
A, revision B, the grade and the two changed layouts is release 1.3's:
setup at SS +152.6, +171.3 and +57.4 ps in ``func``, hold at FF +7.3, +8.5
and +9.1 ps, power 31.74, 32.17 and 33.95 mW (estimates), and the changed
layouts their bases'. The GDS comparison lists the changed layers M2 to M4
and V1 to V3 on revision B (6) and M2 to M6 and V1 to V5 on the grade (10).

The compact derivative's final DEF has the checksum of the layout signed
off before the release (``17c18364...``), and every figure equals the record
*Compact derivative*: setup at SS +215.7 ps (``func``) and +959.4 ps
(``shift``), hold at FF +9.9 ps, 27.01 mW and 0.66% of static drop
(estimates), a die of 15,867.7 um2, 4,369.9 um2 of cells, utilization
49.28%, 2,167 hold cells, coverage of 100% of lines and 99.0% of branches,
mutants 93.3% and 100%, clk insertion 237.3 ps and skew 15.6 ps at SS, and a
worst scan enable slew of 182.9 ps. Its hand-off folder holds the GDS and
abstract in its own frame, the Liberty views at SS, TT and FF, the
netlist, the parasitics, both modes' constraints, the pin file, the spare
list and the manifest.

What was not run: ``make bench-slots10``, ``make signoff-eco-trial`` (not
part of ``make signoff``) and ``make doc-picture``; the committed picture of
the derivative was drawn from the layout that the run rebuilt unchanged.
``make ci`` took 20 min 38 s against its budget of about 20 minutes.
