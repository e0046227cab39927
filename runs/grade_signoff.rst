1 GHz grade sign-off
====================

Two whole sign-off runs of the grade were made with ``make signoff-1ghz``,
which builds the grade from an empty build folder (synthesis included), runs
``signoff run signoff/wdu_1ghz.toml``, the project's own checks of the grade,
the scan enable report and the hand-off folder.

First run, at bef1c57
---------------------

The layout was that of closure step 6 (*1 GHz grade, hold repair and chain
order*). The run failed on the configuration, not on the layout::

   ERROR power        0 of 1 items passed, 163 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=1.0, ...
   ERROR ir           0 of 1 items passed, 163 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wdu_1ghz: run once with --record, and commit it
   SIGNOFF FAIL wdu_1ghz (not signed off): 26 passed; failed: power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's bench runs carry ``+period_ns=1.0``, so the power workload must
name the run with it (``test=workload,period_ns=1.0``), and a new
configuration needs one run with ``--record``. Every other check passed,
with +58.3 ps of setup at SS and +5.6 ps of hold at FF. The project's own
checks of the grade passed, and the hand-off folder was written with the
failed verdict in its manifest.

Second run, at e4b0972
----------------------

The layout was that of closure step 7, after the review's fixes to the
delay-cell step, with the workload named, and with ``--record``
(``make signoff-1ghz SIGNOFF_FLAGS=--record``)::

   PASS  slack        36 of 36 items passed, 289 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  drc          3 of 3 items passed, 715 s
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 315 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 795 s
   PASS  clocks       16 of 16 items passed, 1535 s
   SIGNOFF PASS wdu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of the 1 GHz grade: 0 failed
   handoff pins: 1408 pins, 0 mismatches
   handoff manifest: wrote build/wdu_1ghz/handoff/MANIFEST.txt with 14 files, sign-off PASS

The run took 31 minutes and wrote the grade's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - setup slack at SS, ``func``
     - +58.8 ps, ``quad_bary[139]`` to ``u_intake.beat_bary[139]``
     - sign-off slack
   * - setup slack at SS, ``shift``
     - +801.4 ps
     - sign-off slack
   * - hold slack at FF, both modes
     - +8.9 ps, a scan link in ``u_issue.skid_header``
     - sign-off slack
   * - port register skew at SS
     - 10.5 ps (at most 50)
     - sign-off clocks
   * - synthesized cells
     - 27,078
     - sign-off size
   * - die area
     - 17,224.8 um2 (at most 17,225)
     - sign-off placement
   * - utilization
     - 52.73% (at most 55.5%)
     - ``scripts/check_floorplan.tcl``
   * - SLVT share
     - 15 of 34,600 cells, 0.0%
     - ``scripts/check_vt.tcl``
   * - hold cells
     - 2,984, 223.9 um2 (1,115 delay cells)
     - the flow's final report
   * - power
     - 33.7 mW (estimate)
     - sign-off power
   * - static drop
     - ``VDD`` 0.87%, ``VSS`` 0.67% (estimate, at most 1.5%)
     - sign-off ir
   * - ``clk`` insertion and skew
     - 234.4 and 26.2 ps at SS, 137.2 and 18.0 ps at FF
     - ``make skew``
   * - worst scan enable slew at SS
     - 169.3 ps (other nets 195.5 ps)
     - ``make enable-report``
   * - rate in and out, close latency
     - 2.0 and 2.0 quads a cycle, 13 cycles, at 1.0 ns
     - bench ``workload`` and ``latency``
   * - north and west pins
     - 1,408 of 1,408 at revision A's layer, shape and place
     - ``scripts/compare_pins.py``

Setup is 4.1 ps below the flow's own figure for the same layout (+62.9 ps),
and hold 0.5 ps below it. The scan shift simulation passed through all 16
chains of the grade's own chain table, and the four-state reset simulation
of the final netlist left no control output unknown.

Not checked, or estimated
-------------------------

- The sign-off's DRC deck ran on 36 of the 180 windows of the die.
- ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins and
  extracted no device.
- Power and drop rest on the macros' typical-only timing view and on 1.5 mW
  a macro.
- The mutant check passed with 26 of 30 drawn mutants caught (86.7%) and 20
  of 20 in control logic. Three survivors are those of release 1.0: two
  allocator cases that no legal input reaches and a free-list push whose
  entry never changes. The fourth, number 14, makes the ring's threshold
  sender start a transfer while one is in flight or during a ring reset
  (``rtl/wdu_ring_node.sv``, ``send_start``). The bench's ``thresholds``
  test catches it at 1.176 ns and not at 1.0 ns. The bench is locked, so
  the grade's configuration runs that test at 1.176 ns as well, as an extra
  bench of the same RTL, and a partial run (``--only bench,mutants``) then
  caught it (27 of 30, 90.0%; 86.7% by the grade's own runs alone). No
  directed test of a threshold write that arrives during a transfer was
  written, so at 1.0 ns the grade's bench alone still misses it.
