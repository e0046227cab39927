Compact derivative
==================

The compact derivative is release 1.3's function with ring free lists,
synthesized, swapped, stitched, placed and routed in revision A's width with
revision A's pins, and cut from the south (*WDU specification*, section
*Compact derivative*). Commands: ``make final views DERIVATIVE=compact``,
then ``signoff run signoff/wdu_compact.toml`` and the project's own checks
(``make own-checks-compact DERIVATIVE=compact``). The first three runs were
made on the working tree after 9836915, each in the same build folder with
four threads. The flow of the third run was committed in 40d427a and
785ec3a, and a rebuild at 785ec3a gave the same final DEF, netlist and
parasitics byte for byte.

Synthesis
---------

The ring takes the free lists' 1,792 entry flip-flops, their 128-to-1 read
multiplexers and their clock gates out of the netlist. Synthesis gave 19,604
cells (6,946 flip-flops, 26 clock gates) and 6,039.6 um2 with the macros,
against revision A's 27,166 cells and 7,086.0 um2. Cells by unit, from
``make cells-by-unit`` on each synthesis netlist (``scripts/cells_by_unit.py``,
which gives each gate to the first unit in the table whose registers or
macros it feeds):

.. list-table::
   :header-rows: 1

   * - unit
     - revision A cells
     - um2
     - derivative cells
     - um2
   * - free lists
     - 7,732
     - 1,066.4
     - 131
     - 18.6
   * - allocator
     - 1,354
     - 182.8
     - 1,328
     - 182.0
   * - intake
     - 653
     - 184.3
     - 655
     - 184.4
   * - issue
     - 7,269
     - 1,139.8
     - 7,309
     - 1,142.1
   * - ring bridge and ring node
     - 705
     - 99.8
     - 707
     - 99.9
   * - staging, macros included
     - 1,834
     - 3,047.6
     - 1,847
     - 3,048.1
   * - wave queue
     - 6,776
     - 1,313.9
     - 6,785
     - 1,313.0
   * - width selector and reset synchronizer
     - 137
     - 20.1
     - 136
     - 20.0
   * - output ports only
     - 706
     - 31.4
     - 706
     - 31.3
   * - all
     - 27,166
     - 7,086.0
     - 19,604
     - 6,039.6

The other units move by a few cells, since synthesis maps the changed width
selector and the new head and count logic slightly differently.

First look
----------

Before the first run a power report of revision A's routed layout at TT
(``report_power -corner tt``, the tool's default activity) put 1.29 mW of
leakage on the ten macros and 27 uW on all the cells::

   Sequential             1.22e-02   2.19e-03   2.39e-05   1.44e-02  44.8%
   Combinational          4.75e-03   8.16e-03   2.39e-06   1.29e-02  40.1%
   Clock                  9.29e-04   2.64e-03   1.22e-06   3.57e-03  11.1%
   Macro                  0.00e+00   0.00e+00   1.29e-03   1.29e-03   4.0%

The kit's macro view states 128.9 uW of leakage a macro. Revision A's
sign-off figure of 1.32 mW of leakage is this macro leakage and the cells'
27 uW, counted on top of the 1.5 mW a macro that the specification gives for
each SRAM. The derivative's macro view drops it (``make`` rule of the macro
view), so each macro counts at exactly 1.5 mW. The released layouts keep
their view. Cell leakage at TT is under 0.1% of the block's power, so moving
cells to the regular flavor saves little power directly.

The first run had an outline of 152 row pairs (a strip of 22), the grade's
hold method, revision B's spares, and the leakage stage on the routed layout,
moving logic cells with no pin on a clock net. It ended with setup at SS
+108.7 ps, hold at FF +9.3 ps, 3,095 hold cells (230.6 um2) and 47.0% of the
core in use. The stage's own lines::

   leakage before: setup at ss 258.4 ps, hold at ff 4.6 ps, cells L 21911 R 56463 SL 64
   leakage round over 400 ps: 14081 cells moved, 0 taken back
   leakage round over 250 ps: 55 cells moved, 0 taken back
   leakage after: setup at ss 108.7 ps, hold at ff 4.6 ps, cells L 7775 R 70599 SL 64

Three faults showed. Most of the 14,136 cells moved were fill and decap
cells, which have no timing pins and must keep their neighbors' flavor. No
flip-flop moved, since every flip-flop has its clock pin on a clock net. And
the 55 cells of the second round were on one path each of whose cells had
more slack than the bound, so the path lost 150 ps at once; that stays
within the stage's rule but shows that the bound is per cell. The TT leakage
of the cells went from 21.9 to 21.8 uW. The hold cells were 71 over the
target of 3,024; 1,082 of them were delay cells and 834 buffers of the tree
stage, most on scan links, whose launching flip-flops are low-Vt with a fast
clock-to-output.

Leakage stage before the tree
-----------------------------

The stage moved to the placed layout, before the tree and hold repair
(``flow/leakage.tcl``, stage ``4_leakage``), and takes flip-flops too. A
flip-flop is judged by its data and scan pins and its output: its clock pin
reads a slack of the clock network (-1.2 to -2.6 ns under ideal clocks),
which held every flip-flop back in a trial. Fill, taps, ties, spares, clock
gates and the cells that drive clock nets keep their flavor. The margin
rose to 100 ps at SS with placement parasitics, to cover what the tree and
the routes take. The rounds are 400, 250, 180 and 140 ps.

After the review of the derivative (design review, CR-4) the loop also
takes back moved cells that load a net of a failing path, holds paths to the
lower of the margin and the worst slack before the stage, and keeps a cell
that was taken back in its flavor. The committed flow's run took no cell
back, so the change did not alter its layout: a rebuild with the changed
stage gave the same final DEF, netlist and parasitics.

With 146 row pairs the stage moved 6,998 cells, 17 of which went back in the
second round and then moved and went back again in the last two rounds
without effect. The tree stage then needed 805 delay cells and 32 buffers,
against 1,082 and 834 in the first run, and the routed block held 2,050 hold
cells (146.9 um2). Setup ended at +247.5 ps and hold at +9.6 ps, but the
floorplan check failed: 48.48% of the core, under the band's floor of 48.5%.

Outline
-------

The same cells, taps and macros would fill 49.2% of 144 row pairs, a core of
14,696.6 um2, so the strip became 30 row pairs (16.20 um) and the die
193.32 x 82.08 um (15,867.7 um2); the layout routed there fills 49.28%. In this run, which is the derivative's flow as committed, the
stage moved 6,998 cells and took none back::

   leakage before: setup at ss 261.7 ps, cells L 7542 R 15625 SL 24
   leakage round over 400 ps: 5834 cells moved, 0 taken back
   leakage round over 250 ps: 1164 cells moved, 0 taken back
   leakage after: setup at ss 105.1 ps, cells L 544 R 22623 SL 24

The cells' TT leakage at placement fell from 20.8 to 4.0 uW and the SS
leakage from 203 to 50 uW; the flip-flops' internal power at TT, by the
tool's default activity, fell from 8.63 to 8.40 mW. The tree stage added 841
delay cells and 57 buffers, the global route 629 buffers and the routed ECO
532 cells. The global route after repair left a total overflow of 12 tracks
(9 on M4, 2 on M6, 1 on M2) and the detailed route none. The flow's final
report::

   setup at ss: worst 194.7 ps, total 0.0 ps
   hold at ff: worst 12.5 ps, total 0.0 ps
   vt L: 1823 cells, 6.9%
   vt R: 24538 cells, 93.0%
   vt SL: 20 cells, 0.1%
   hold cells: 2167, 157.0 um2

Sign-off
--------

The first whole sign-off of that layout passed every check but the record,
which fails until the configuration has rows in ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 184 s
   PASS  power        4 of 4 items passed, 677 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 823 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... die_area_um2=15868 ... cell_area_um2=4369.9 ... power_mw=27.013 ... setup_slack_ns=0.21566 hold_slack_ns=0.009915
   SIGNOFF FAIL wdu_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The same layout was then signed off with ``--record`` on the tree of
785ec3a, with only documents changed beside it. It gave the same figures and
wrote the derivative's rows of ``runs/signoff.csv``::

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS wdu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A whole sign-off without ``--record`` at 626df72, on the layout rebuilt with
the changed leakage stage, then passed the record check too, with the same
figures::

   SIGNOFF PASS wdu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage was 100% of lines and 99.0% of branches, and 28 of 30 mutants were
caught (93.3%, one more proved equivalent) with 20 of 20 control mutants.
The two survivors are revision A's two allocator survivors (mutants 0 and 23
there), in pieces of the wave builder that no legal input reaches (README,
known weaknesses). The free list's survivor of revision A, the
entries' write stuck at 0, has no counterpart, since the ring holds no
entries. The own checks passed (floorplan, Vt, pins against revision A,
skew, scan shift through 16 chains of 113 to 456 flip-flops, the four-state
reset simulation, the spare check and its two bad layouts), and the planted
out-of-order release failed as it must, and the syntheses of revision A and
the grade, made afresh, had release 1.3's checksums::

   [545000] %Error: wdu_free_list.sv:38: Assertion failed in wdu_tb.dut.u_staging.g_bank[0].u_free_list: free list: entry 1 returned where entry 0 is due
   compact order case: the out-of-order release fails on the ring's assertion, as it must
   build/base_synthesis/wdu/wdu.v: OK
   build/base_synthesis/wdu_1ghz/wdu.v: OK
   base synthesis: PASS, both netlists are release 1.3's byte for byte

The hand-off folder (``make enable-report handoff DERIVATIVE=compact``) holds
15 files under its manifest; the abstract and the GDS were moved into the
derivative's frame and the hand-off pin check compared them with the pin
file::

   gds frame: moved wdu by (0.0, -16.2) um, now 0.000 0.000 193.320 82.080, wrote build/wdu_compact/handoff/wdu.gds
   lef frame: moved 1457 shapes of wdu by (0, -16.2), SIZE 193.32 BY 82.08, wrote build/wdu_compact/handoff/wdu.lef
   handoff pins: 1408 pins, 0 mismatches
   handoff manifest: wrote build/wdu_compact/handoff/MANIFEST.txt with 15 files, sign-off PASS

Checks seen to fail
-------------------

Each new check of the derivative was run once on a bad input:

* ``make base-synthesis-check`` with the first hash of
  ``eco/base_synthesis_1_3.sha256`` altered in the working tree::

     build/base_synthesis/wdu_1ghz/wdu.v: OK
     sha256sum: WARNING: 1 computed checksum did NOT match
     base synthesis: FAIL, a base netlist differs from release 1.3's

* ``make compact-order-must-fail`` with a file list that has the base free
  list (``COMPACT_ORDER_DESIGN``), which takes entries back in any order, so
  the planted release passes the bench::

     compact order case: FAIL, the run passed and must fail

* ``scripts/cells_by_unit.py`` given only the kit's low-Vt AO library at SS
  stops with ``cells by unit: FAIL, cells without Liberty:`` and the cells
  that it cannot find there.
* The floorplan check failed the outline of 146 row pairs at 48.48% (above).

Against revision A
------------------

Revision A's figures are from its sign-off in the release 1.3 run (record
*Release 1.3*), the derivative's from the recorded sign-off above. Power is on the
workload at TT, and both rest on the macros' typical-only view and on
1.5 mW a macro, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - compact derivative
   * - synthesized cells (macros included)
     - 27,166
     - 19,604
   * - cell area (sign-off)
     - 5,870.6 um2
     - 4,369.9 um2
   * - die
     - 193.32 x 98.28 um, 18,999.5 um2
     - 193.32 x 82.08 um, 15,867.7 um2
   * - utilization (sign-off)
     - 49.29%
     - 49.28%
   * - hold cells (flow's final report)
     - 6,049, 485.4 um2
     - 2,167, 157.0 um2
   * - power
     - 31.74 mW
     - 27.01 mW
   * - internal, switching, leakage
     - 9.09, 6.34, 1.32 mW
     - 6.57, 5.44, 0.01 mW
   * - registers, clock tree, combinational
     - 7.92, 2.54, 4.73 mW
     - 5.87, 1.94, 3.99 mW
   * - macros (1.5 mW each, switching of their outputs, and in revision A
       the view's leakage)
     - 16.55 mW
     - 15.21 mW
   * - setup at SS, ``func`` and ``shift``
     - +152.6 and +948.9 ps
     - +215.7 and +959.4 ps
   * - hold at FF, ``func`` and ``shift``
     - +7.3 and +7.3 ps
     - +9.9 and +9.9 ps
   * - static drop
     - 0.59%
     - 0.66%

Of the 4.73 mW saved, 1.29 mW is the macro view's leakage, which the
derivative no longer counts on top of the specification's 1.5 mW a macro.
With it counted as in revision A, the derivative would read 28.30 mW, still
under the goal of 29.5 mW. The rest comes from the registers (2.05 mW: the
free lists' 1,792 flip-flops and the regular-flavor flip-flops), the clock
tree (0.59 mW: fewer flip-flops and clock gates) and the combinational logic
(0.74 mW: the free lists' read multiplexers and 3,882 fewer hold cells).

Not checked
-----------

The power and drop figures rest on the macros' typical-only view and on
activity from a simulation without cell delays. The leakage stage judges
setup with placement parasitics and ideal clocks; its effect on the routed
slack is seen only in the later stages' reports. The stage does not time
hold; the tree stage's hold repair runs after it.
