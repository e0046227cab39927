Revision A's final netlist in the scan shift simulation, and the bench at ten rows
===================================================================================

Two of the project's own checks did less than the documents said of them.
Neither was a fault of the RTL or the layout, and neither layout nor RTL
changed.

Scan shift of revision A's final netlist
----------------------------------------

Revision A's own checks (``make own-checks``, run by the revision A job of
``make signoff``) called the scan shift simulation without naming a netlist,
so it took its default, ``build/wdu/wdu_scan.v``, which the stitch writes
right after the first global placement. Placement then buffers the scan
ports, the scan enable tree replaces the whole ``scan_en`` net, and hold
repair pads the scan links. Every other layout's own checks simulate their
``final.v``. The equivalence check holds ``scan_en`` at 0 and the floorplan
check traces the chains structurally, so no check shifted data through
``build/wdu/final.v``, the netlist in revision A's hand-off folder. The
release records' ``scan shift: PASS, 16 chains`` for revision A are
therefore of the stitched netlist.

The simulation targets no longer have a default netlist (tools commit
1d74732): with no netlist and chain table named they fail, and they print
what they simulate. Revision A's own checks name ``build/wdu/final.v`` and
``build/wdu/scan_chains.tsv`` and run both simulations in
``build/wdu/final_sim``, and CI names the stitched netlist that it means
(76c7739). No other own check read a netlist from before the layout: those
of revision B, the grade, the three derivatives, both changes of width mode
3 and the metal-only trial already named ``$(BUILD)/final.v``, and revision
A's reset simulation did too.

Revision A was rebuilt from an empty build with the flow of 3a36275, which
these changes leave as it is (``make views`` with revision A's settings,
3 min 32 s). Its final DEF, netlist and parasitics
equal the release 1.4 checksums in ``eco/release_1_4.sha256``, so this is
the released layout. ``make own-checks`` as it stands at 76c7739 then
passed::

   scan-sim: netlist build/wdu/final.v, chains build/wdu/scan_chains.tsv
   chain table: 16 chains, 8766 flip-flops, equal to the scan flip-flops of build/wdu/final.v
   chain  0  clk       length  576  parity 0  compared  640  mismatches    0  end flip-flops ok    PASS
   ...
   chain 15  ring_clk  length  113  parity 1  compared  177  mismatches    0  end flip-flops ok    PASS
   scan shift: PASS, 16 chains
   reset sim: PASS, 6 control outputs known for 400 clk cycles after reset
   own checks: 0 failed

On a copy of that ``final.v`` in which the scan enable pin of one
flip-flop, ``u_allocator.buffer_coverage[0][0]``, was tied to ``1'b0``, the
same simulation failed on the chain that holds it and passed the other 15::

   chain 9: pattern bit 3 came out as 0, expected 1
   chain  9  clk       length  577  parity 1  compared  641  mismatches  390  end flip-flops FAIL  FAIL
   scan shift: FAIL, 1 of 16 chains

The copy was made in ``build/wdu/scan_case`` by a short Python edit of the
first ``.SE(`` connection after that instance's name and is not kept. Called
with no netlist, ``make scan-sim`` prints ``scan-sim: FAIL, no netlist or
chain table named`` and ``make reset-sim-netlist`` prints ``reset-sim: FAIL,
no netlist named``, and make exits with status 2.

Bench at ``WAVE_SLOTS`` = 10
----------------------------

``make bench-slots10``, the test of design review finding DR-9 at ten rows,
failed one of its twelve runs, and no release ran it. The ``backpressure``
case that holds both output links from row 4 streamed six full wave64s and
then a beat that closes two waves, and expected all of it to enter. At ten
rows the intake's credit stops after four or five held waves, as the
specification requires, so the case waited for beats that the design
rightly refused. The design lost nothing in that run.

The locked testbench now reads ``+wave_slots=N`` (default 16) and holds
``WAVE_SLOTS`` - 10 rows from row 4 (six at 16, none at 10) before the beat
that closes two waves, and it fails if any wave of the case leaves while
both links are held. The copy landed in 2f9ec84, ``bench-slots10`` passes
``+wave_slots=10`` on every run line, and ``make signoff`` runs it as a job
of its own (76c7739).

With ``+wave_slots=10`` on the run line and the bench as it stood before
the copy, the run failed as before (2 min 31 s)::

   FAIL +test=backpressure: BENCH FAIL 59441.558 ns (cycle 50546): intake did not take the queued beats within 50000 cycles (21 left)
   BENCH FAIL 59944.886 ns (cycle 50974): bench: no double close after the held rows (9 waves from 4)
   bench at WAVE_SLOTS = 10: 11 passed, 1 failed

With the locked bench it passed (2 min 23 s, and as the ``make signoff``
job alone in 125 s)::

   PASS +test=backpressure
   bench at WAVE_SLOTS = 10: 12 passed, 0 failed

At ten rows the workload run gave 2.000 quads a cycle in and out (12,288
quads, 1,152 waves), the latency run 13 cycles, and the backpressure run
moved 5,451 quads in and out with ``quad_ready`` low for at most 1,706
cycles.

Whole run at d98166c
--------------------

A fresh clone of d98166c beside the locked limits, with an empty build and
an empty home folder, ran ``.ci/run`` and then ``make signoff MEASURE=1``
(not recorded, so ``runs/signoff.csv`` is as release 1.6 left it) at the
default of 3 jobs and 4 threads, on 2026-12-23::

   ci: 13 passed, 0 failed                                  (4 min 36 s)
   bench-slots10: passed in 114 s
   wdu-checks: passed in 1012 s
   scan-sim: netlist build/wdu/final.v, chains build/wdu/scan_chains.tsv
   scan shift: PASS, 16 chains
   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 0 failed
   signoff: 20 jobs passed, 0 failed                        (1 h 45 min 50 s)

Every layout gave SIGNOFF PASS (``wdu``, ``wdu_revb``, ``wdu_1ghz``, both
changes of width mode 3, ``wdu_compact``, ``wdu_square``, ``wdu_rf64``), with
the locked bench in each sign-off's bench, coverage and mutant checks, and
every own check passed. The release 1.4 and 1.5 gates passed, and the final
DEF, netlist and parasitics of ``wdu_rf64`` and ``wdu_square`` equal release
1.6's checksums, so every layout is the released one. Revision A's sign-off
figures are release 1.6's (setup +152.6 ps, hold +7.3 ps, 31.74 mW). The
mutant check keeps the three survivors of every release. The machine's
memory in use peaked at 16.4 GB.

What was run and what was not
-----------------------------

Run: the revision A rebuild, its own checks and the failing copy above, both
``bench-slots10`` runs, and the whole run at d98166c.

Not run: a release. The next release record gives the result of
``bench-slots10`` among its jobs. The equivalence target's default netlist (the last of
the synthesis netlist, the stitched netlist and the placed database that
exists) was left as it is, since CI names its netlist and no own check of a
final layout calls it.
