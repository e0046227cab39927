1 GHz grade, hold repair and chain order
========================================

The grade's first routing met 1.0 ns at SS by 56.0 ps (*1 GHz grade, first
look*), so closure was not a matter of finding slack. It was a matter of the
hold cells: 6,065 of them, 483.9 um2 or 5.6% of the cell area, and the two
classes that lost most between placement and routing were the two with hold
cells on their worst paths. Each step below was one full run of the grade's
flow to the routed and extracted block (``make final GRADE=1GHZ`` on a copy
of the tree), judged on the flow's own final report, on the path classes of
``scripts/path_classes.tcl`` and on where the hold cells end. The sign-off
was not run on any of these layouts.

Cause
-----

Of the first look's hold cells, 3,041 pad scan inputs, 973 gate inputs in
front of data inputs, 940 intake data inputs behind their port buffers, 898
macro inputs and 179 other data inputs. A typical padded scan link joins two
rows of the closed-wave table, each behind its own clock gate::

   u_wave_queue.g_row[8].row_data[153]   clock at   122.0 ps (FF)
   u_wave_queue.g_row[14].row_data[154]  clock at   141.2 ps (FF)
   clock reconvergence pessimism        -6.1 ps, common point clkbuf_leaf_0_clk
   hold slack with one BUFx2 (15.0 ps)  +18.7 ps

The chains were stitched along one serpentine of every ``clk`` flip-flop, so
neighbours on a chain were often behind different clock gates: 3,472 of the
8,750 links between two flip-flops joined two different clock nets of the
stitched netlist. Below the gates the two clock paths part, and the skew and
the 5% early and late derates on 80 to 95 ps of separate clock path each put
a link below the margin. The intake registers need padding for another reason: their inputs
have a minimum delay of 0 against the mean clock arrival, and a register
clocked after the mean, with the late derate on its clock, needs tens of ps
of data delay at FF. Macro inputs need about 50 ps at every corner.

The flow also repaired hold at placement, against ideal clocks (471 cells in
the first look), before the tree that sets the real arrivals.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - change
     - setup at SS (ps)
     - hold at FF (ps)
     - hold cells
     - hold cell area (um2)
     - cell area with macros (um2)
   * - 0
     - first look, the flow of release 1.0
     - +56.0
     - +5.2
     - 6,065
     - 483.9
     - 8,710
   * - 1
     - hold repaired after the tree only, 50 ps of setup slack kept
     - +75.9
     - +7.8
     - 6,993
     - 584.1
     - 8,848
   * - 2
     - step 1, and hold repair free to take delay cells
     - +45.0
     - +7.8
     - 6,113
     - 391.1
     - 8,651
   * - 3
     - step 1, and chains by clock gate
     - +82.4
     - +9.9
     - 3,729
     - 315.1
     - 8,550
   * - 4
     - step 3, and hold repair free to take delay cells
     - +58.1
     - +5.9
     - 2,225
     - 155.3
     - 8,382
   * - 5
     - step 3, and a first hold repair with delay cells that keeps 300 ps of
       setup slack
     - +74.5
     - +9.7
     - 3,085
     - 220.5
     - 8,451
   * - 6
     - step 3, and delay cells before register and macro inputs by script,
       where setup slack allows
     - +59.8
     - +5.8
     - 2,214
     - 163.2
     - 8,398
   * - 7
     - step 6, with each delay cell at its input pin and kept only where the
       input's setup slack, timed with it, keeps the margin
     - +62.9
     - +9.4
     - 2,984
     - 223.9
     - 8,448
   * - 8
     - step 7, with the delay cells aiming 10 ps past the margin instead of
       5 ps
     - +64.9
     - +10.3
     - 3,038
     - 229.1
     - 8,463

Step 1 took hold repair off the placement and gave every later repair a
setup margin of 50 ps. Setup gained 20 ps, since no hold cell landed on the
worst path of the first look (``lane_ready`` to ``u_issue.launch_credit``),
but the tree stage then needed 5,931 cells where placement and tree together
had used 5,482, so the cell count rose.

Step 2 let hold repair take the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the kit's own flow bars with the other ``xp`` cells. It
put them on every kind of path. The worst path became an intake input with
one delay cell of 110 ps at SS (``quad_bary[116]`` to
``u_intake.beat_bary[116]``, +45.0 ps). A delay cell drives weakly, so it
costs more setup at SS for its hold at FF than a buffer does. A first try of
this step also showed that a freed delay cell is taken by ``buffer_ports``
for the port buffers, so the cells are freed only around the repair.

Step 3 is the fix at the cause of most of the padding: the stitch now orders
each gate's flip-flops as one run of the serpentine and the runs by their
centres, so 66 links instead of 3,472 join two clock nets. The chains grew
from 14,486 to 32,164 um of Manhattan length between flip-flops, all timed
in the shift mode's 10 ns. The hold cells fell to 3,729 and now pad mostly
data and gate inputs: 1,548 on intake inputs behind their port buffers, 938
on gate inputs, 626 on macro inputs, 430 on other data inputs and only 177
on scan inputs.

Step 4 added step 2's delay cells to step 3. The count fell to 2,225, but a
delay cell of 109 ps landed on a register path (``head_entry`` to
``read_address``, +65.9 ps) and two of 140 ps on an intake input
(+58.1 ps).

Step 5 tried to keep delay cells to paths with wide setup slack by a first
hold repair with a 300 ps setup margin. The router's repair takes that
margin as a setup target as well: it resized 7,472 cells, 5,814 of them to
another Vt, to lift every path toward 300 ps, and SLVT rose from 0.1% to
3.9% of cells. That is setup work that no path needed, so the step was
dropped.

Step 6 places the delay cells by script (``flow/hold_delay.tcl``) after the
tree and before any repair. Each register or macro input that misses hold
gets the smallest delay cell, or a chain of up to three, that covers the miss
at FF, where its setup slack exceeds the 50 ps margin by three times the
delay added. At the tree stage 1,115 delay cells went before 646 register
inputs and 374 macro inputs, 2 inputs were left for their setup slack, and
hold repair then added 439 buffers. After routing the block held 2,214 hold
cells (1,115 delay cells, 1,099 buffers), a third of the first look's count
and area.

The review of the grade (*WDU design review*, R4-1 and R4-2) found two faults
in step 6's script. It admitted an input when its setup slack exceeded the
margin by three times the hold miss, not by the delay that the chosen cells
add at SS. A macro input with a small miss took an ``HB1xp67``, credited at
14 ps, that drove the macro pin and 10 to 37 um of wire at SS for 128.6 ps.
And each cell stood at the instance's origin, which for a macro is its
lower-left corner, far from most of its pins.

Step 7 mends both: each cell is placed at its input pin, and the input's
setup slack is timed with the cells in place, which are taken out again if
it falls under the 50 ps margin. The same 1,115 delay cells went in, 2
inputs were left to hold repair, and the worst setup path rose to +62.9 ps.
At their pins the delay cells drive shorter wires and give less delay than
in step 6, which is the likely reason that the global route and the routed
ECO added 679 and 630 buffers, against 634 and none in step 6. The block
holds 2,984 hold cells (1,115 delay cells, 1,869 buffers, 223.9 um2), half
of the first look's count and area.

Step 8 tested whether the later buffers came from delay cells aimed too
close to the margin, by aiming them 10 ps past the tree stage's 2 ps. It
placed 1,367 delay cells, but the global route and the ECO still added
1,191 buffers (1,309 in step 7), and the block held more hold cells than in
step 7, so the aim does not save the later padding. The step was not kept.

Result
------

Step 7 is the grade's flow (``flow/settings_1ghz.tcl``). Its first global
route left a total overflow of 5 tracks, all on M6, on 4 gcell edges, and the
route after the repair left 4 tracks on 4 edges. The congestion report lists
those 4 edges as horizontal, each with 7 wires where the 25% routing
adjustment leaves a capacity of 6, and the route guides put the wires of every
one of them on M6. The router found free tracks on all of them. The first
look's global route ended with 6 edges over the adjusted capacity. Detailed
routing leaves no violation, and the routed ECO added 630 hold buffers and
routed 1,483 nets again, with no violation after. The ECO's own global route
stored no congestion marker, so the ECO's congestion report repeats the 4
edges above. The grade's release 1.1 run (ec09e01) gave the same figures.
Step 7's worst paths by class, routed and extracted:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - hold cells on the path
     - worst path
   * - input to register
     - +62.9
     - 2 (191.7 ps)
     - ``quad_bary[139]`` to ``u_intake.beat_bary[139]``
   * - register to register
     - +78.3
     - 0
     - ``u_wave_queue.unstarted[2]`` to ``u_issue.read_address[1]``
   * - register to output
     - +98.3
     - 0
     - ``u_intake.ready`` to ``quad_ready``
   * - into the SRAM macros
     - +162.0
     - 2 (114.1 ps)
     - ``u_staging.g_bank[0].g_slice[2].swap`` to the macro's ``wdata_in[12]``
   * - out of the SRAM macros
     - +564.5
     - 0
     - bank 0 slice 2 macro to ``u_issue.capture_data[79]``
   * - through the clock gates
     - +90.5
     - 0
     - ``lane_ready`` to the enable of ``u_issue.u_output_gate``

The worst path of all is an intake input, padded for hold as its own minimum
delay requires, and it keeps the 50 ps setup margin that the repair was set
to leave. The worst register-to-register path, at +78.3 ps, has no hold
cell. Setup is 13 ps below step 1's, which is the price of 4,000 fewer hold
cells, and 6.9 ps above the first look.

Routing
-------

Every step routed with no violation. The global route of each left a few
gcell edges over the adjusted capacity, each by one track, except one edge of
step 7's first route, over by two. Where the router's count by layer or the
route guides show the layer, it is M6, except one edge of step 5 near the
north pins, which the congestion report gives with a capacity of 20, a usage
of 19 and no layer. The router found free tracks on every edge. Steps 0, 1
and 3 have no delay cell.

.. list-table::
   :header-rows: 1

   * - step
     - gcell edges over the adjusted capacity, first route
     - the same, after the repair
     - wire after detailed routing, before the ECO (um)
   * - 0
     - 8
     - 6
     - 338,244
   * - 1
     - 7
     - 4
     - 340,491
   * - 2
     - 7
     - 2
     - 338,469
   * - 3
     - 1
     - 1
     - 342,073
   * - 4
     - 3
     - 1
     - 340,564
   * - 5
     - 8
     - 8
     - 341,379
   * - 6
     - 13
     - 13
     - 351,307
   * - 7
     - 4 (5 tracks)
     - 4
     - 339,826
   * - 8
     - 1
     - 1
     - 340,568
   * - 3, with 24 delay cells on scan links
     - 2
     - 3
     - 341,830

Step 7's delay cells cost no routing. Against step 3, which has the same
chains and no delay cell, step 7 routed with 2,247 um less wire, and after
the repair its global route left 4 edges over the adjusted capacity where
step 3 left 1, within the 1 to 6 of steps 0, 1 and 3. In step 6 the same
1,115 delay cells stood at the instances' origins, and the block needed
11,481 um more wire than in step 7, with 13 edges over the adjusted capacity.
The first try of step 2 left no log, so it has no row.

Left alone
----------

- The plan's placement bands (intake under its pins, issue under the
  descriptor and lane pins) were not tried. The port classes keep 60 to
  100 ps at SS with the placement left free, so no path asks for them.
- SLVT stays under 0.1% of cells (15 cells), because no path needed a
  faster cell.
- The RTL is unchanged, so revisions A and B and their sign-off stand as
  released. Their flows were run again with the new hooks at their defaults,
  and their final DEFs and netlists are identical to release 1.0's.
- The intake registers could be clocked a little early, which would take
  their hold padding away and leave their setup slack wide. The tree builder
  has no control for that, and the padding costs no path its margin, so it
  was not done.
- A run of step 3 with 24 delay cells on scan links and nothing else
  changed came out 7.7 ps lower (+74.7 ps, 3,768 hold cells), so setup
  differences of that size between the steps are placement noise rather
  than the settings' effect.
