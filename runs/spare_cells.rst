Spare cells in revision B and the 1 GHz grade
=============================================

Revision B and the 1 GHz grade were rebuilt with spare cells in their base
layers, placed by the new stage ``3_spares`` after global placement (and,
in the grade, after the stitch). The plan is in the specification, section
*Spare cells*. Revision A was rebuilt unchanged.

First plan: 40 groups
---------------------

The first run placed 40 groups of 17 spares (two each of NAND, NOR,
inverter and buffer, one each of AND, OR, AOI21, OAI21, AOI22, OAI22, XOR,
XNOR and the flip-flop) on an 8 by 5 grid, 81.6 um\ :sup:`2` in all. In the
first try the stage left every spare flip-flop's clock pin open, because it
joined only pins of signal type and the kit types that pin as a clock. The
placement stage stopped on 40 unclocked register pins. The stage now joins
clock pins as well.

Revision B then routed with 8,915 um\ :sup:`2` of cells, taps and macros,
55.64% of its core, over the floorplan check's ceiling of 55.5%. The spares
took 81.6 um\ :sup:`2` of the 148 um\ :sup:`2` rise over release 1.1. Most
of the rest came from the routed ECO. The routed hold slack was +2.8 ps at
FF, under the ECO's margin of 5 ps, so the ECO added 585 cells, where
release 1.1 had routed at +5.6 ps and needed no ECO. The grade, at 52.73%
in release 1.1, had room for that plan.

Revision B's routed area without spares has measured 8,767 to
8,833 um\ :sup:`2`, the higher figure whenever the routed hold repair runs,
and its ceiling is 8,893 um\ :sup:`2`, so the spares can take about
60 um\ :sup:`2`. The plan was cut to 32 groups on an 8 by 4 grid, with
three NAND, NOR and inverter cells each and one of the other kinds, without
the XNOR and the OAI22, which an XOR or an AOI22 with an inverter replaces,
59.7 um\ :sup:`2` in all. The distance bound went from 25 to 30 um with the
coarser grid.

Result
------

Flow figures at the final stage, setup at SS and hold at FF in ``func``,
from the router's own extraction. Release 1.1 is commit ec09e01. The grade
was first built with revision B's 32 groups and then, after the review
(finding R5-15 of the design review), with 64 groups on an 8 by 8 grid.

.. list-table::
   :header-rows: 1

   * - figure
     - B, release 1.1
     - B, 32 groups
     - grade, release 1.1
     - grade, 32 groups
     - grade, 64 groups
   * - setup slack
     - +176.3 ps
     - +168.6 ps
     - +62.9 ps
     - +60.3 ps
     - +58.2 ps
   * - hold slack
     - +5.6 ps
     - +9.3 ps
     - +9.4 ps
     - +9.5 ps
     - +9.6 ps
   * - routed ECO
     - none
     - 530 cells
     - 630 cells
     - 687 cells
     - 663 cells
   * - hold cells
     - 5,894
     - 6,201
     - 2,984
     - 3,218
     - 2,813
   * - edges over the adjusted capacity, global route after repair
     - 6
     - 5
     - 4
     - 2
     - 7
   * - cells, taps and macros
     - 8,767 um\ :sup:`2`
     - 8,888 um\ :sup:`2`
     - 8,448 um\ :sup:`2`
     - 8,570 um\ :sup:`2`
     - 8,582 um\ :sup:`2`
   * - utilization
     - 54.72%
     - 55.47%
     - 52.73%
     - 53.49%
     - 53.56%

Revision B ends 0.03 point under its ceiling. Of its rise of
121 um\ :sup:`2`, the spares are 59.7 and the routed ECO's hold cells most
of the rest. Hold before the routed ECO was +4.8 ps, just under the ECO's
margin of 5 ps, and the ECO brought every endpoint up to it.

The worst path of each class at SS in ``func`` (``make path-classes`` on
the final database and parasitics), in ps:

.. list-table::
   :header-rows: 1

   * - class
     - B, release 1.1
     - B, 32 groups
     - grade, release 1.1
     - grade, 32 groups
     - grade, 64 groups
   * - input to register
     - +176.3
     - +168.6
     - +62.9
     - +60.3
     - +58.2
   * - register to register
     - +200.6
     - +252.8
     - +78.3
     - +89.8
     - +73.8
   * - register to output
     - +187.2
     - +249.2
     - +98.3
     - +107.7
     - +102.7
   * - into an SRAM
     - +304.2
     - +330.6
     - +162.0
     - +148.0
     - +175.3
   * - out of an SRAM
     - +711.0
     - +723.7
     - +564.5
     - +552.3
     - +551.6
   * - clock gate enable
     - +213.2
     - +212.8
     - +90.5
     - +89.2
     - +70.0

The worst path of each layout is the same kind of path as before, the
``desc_ready`` input into the closed-wave table in revision B and an intake
input in the grade, and it lost 7.7 and 4.7 ps. The spare groups take rows
out of the placement, so the cells around them moved, and the hold buffers
on those input paths changed with them. The other classes moved by up to
62 ps either way for the same reason. The grade's clock gate enable lost
20 ps with 64 groups, on the ``lane_ready`` input to the output gate, and
keeps 70 ps. No spare is on a timed path, since their inputs are tied and
their outputs open.

The clock trees were built anew on the new placements, with the spare
flip-flops among their sinks. Revision B's ``clk`` insertion at SS rose from
235.5 to 262.7 ps and its skew fell from 23.7 to 15.8 ps; the grade's
insertion went from 234.4 to 254.7 ps and its skew from 26.2 to 20.6 ps
(``make skew`` in the release runs of 1.1 and 1.2). The integration notes
give the new figures, since the top balances its tree to them.

Each stage's report counted 576 spare and tie cells in 32 groups in
revision B, and 1,152 in 64 groups in the grade, from ``3_spares`` to
``final``. The spare check measured:

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - 1 GHz grade
   * - spares and tie cells
     - 544 and 32, 1.43% of 40,294 standard cells
     - 1,088 and 64, 3.23% of 35,622
   * - area
     - 59.7 um\ :sup:`2`, 0.37% of the core
     - 119.4 um\ :sup:`2`, 0.75%
   * - worst distance from a listed unit to a spare, any kind
     - 22.3 um (bound 30)
     - 17.0 um (bound 25)
   * - worst distance to the second spare of a kind
     - 32.6 um
     - 22.3 um
   * - inputs on a tie cell, farthest input
     - 35, 3.2 um
     - 35, 3.2 um

The spare check was seen to fail on two bad layouts, each a copy of
revision B's final layout (``make spare-check-case REVISION=B``). Without
group ``spare_3_2`` it failed with 13 faults, among them::

   spares.fault: group spare_3_2 is missing
   spare check: FAIL, 13 faults

Without the one spare flip-flop within 30 um of the issue control's
``desc_data`` registers it failed on the distance::

   spares.fault: u_issue: u_issue.desc_data\[89\]$_DFFE_PP_ is 32.24 um from the nearest spare flop, spare_4_2_flop_0, over 30 um
   spare check: FAIL, 3 faults

Sign-off before the release
---------------------------

Revision B's whole sign-off on this layout passed 27 checks and failed
three. ``record`` failed because the cell area had grown from 5,890.8 to
6,011.7 um\ :sup:`2`, over the 2% that the check allows against
``runs/signoff.csv``, which the release run writes again. ``drc`` and
``lvs`` failed because the GDS had not been rebuilt: ``make final`` stops at
the database, and the GDS on disk was release 1.1's. With the GDS written
again, both passed (``--only drc,lvs``). The ``frozen`` check at first
counted the 32 spare flip-flops as added registers (and nothing else), so
revision B's configuration lists exactly ``spare_*_flop_*`` under
``except``, with the reason. The spare gates and tie cells are not counted,
since they drive nothing. ``structure``, ``equiv``, ``rtl``,
``crossings``, ``electrical`` and ``slack`` passed with the spares in place.

The grade's whole sign-off passed 28 checks and failed ``record`` alone,
both with 32 groups and with 64.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - revision B
     - 1 GHz grade, 64 groups
   * - setup slack, SS, func and shift
     - +171.3 and +951.9 ps
     - +57.4 and +818.5 ps
   * - hold slack, FF
     - +8.5 ps
     - +9.1 ps
   * - utilization
     - 55.47%
     - 53.56%
   * - power, drop (estimates)
     - 32.2 mW, 0.55%
     - 33.9 mW, 0.71%

The project's own checks first failed on revision B's chains: the floorplan
check and the shift simulation's chain table counted every scan flip-flop,
spares too. Both now leave out a spare flip-flop whose scan input is still
on its tie net, and all own checks passed on both layouts.

Revision A was rebuilt with the changed flow and gave a final DEF and
netlist byte for byte equal to release 1.1's.
