Metal-only ECO trial on revision B
==================================

The metal-only stage (``flow/eco_metal.tcl``, notes in ``eco/README.rst``)
was tried on revision B's final layout with spares before any change needs
it. The trial layout is not handed off or released. Its patch,
``eco/trial.patch``, keeps the function: net ``_12428_`` runs 48 um from its
driver to seven loads 30 to 35 um east of it, within 11 um of spare group
``spare_5_2``, and the patch moves those loads behind the group's buffer
``spare_5_2_buf_0`` on a new net ``eco_trial_east``. The load next to the
driver stays on the old net.

``make signoff-eco-trial`` builds revision B's base if it is missing,
applies the patch in ``build/wdu_revb_eco_trial``, writes the GDS and the
views, and runs the whole sign-off with ``signoff/wdu_revb_eco_trial.toml``,
whose ``[frozen]`` start is revision B's final layout. The figures below
are those of the release 1.2 run at commit 7b294e7, which gave the same
stage report and sign-off figures as the first whole run, made at commit
f8331ca with the stage's later fixes in the tree.

Stage report
------------

The stage took about 30 s. Lines of its report::

   eco: spare spare_5_2_buf_0 (BUFx2_ASAP7_75t_L) used as buffer for the east loads of _12428_
   eco: cells added 0, removed 0, moved 0, resized 0
   eco: fill left as placed, 57574 filler cells, since no cell moves
   eco: nets rerouted 3: _12428_ eco_trial_east spare_5_2_low
   eco: neighbours moved by the router 0:
   eco: layers touched M1 M2 M3 M4 M5 V1 V2 V3 V4
   eco: router violations 0 after the route, 0 at the check

Three nets were routed again: the old net, the new net and the group's tie
net, which lost the buffer's input. No other net's wires changed. Every new
pin connection adds a via from M2 to the pin on M1, so M1 and V1 change with
any change.

Sign-off
--------

The first whole sign-off gave 29 passed and failed only ``record``, since
the trial had no row in ``runs/signoff.csv`` yet. The release run, which
wrote that row, gave SIGNOFF PASS with 29 passed and 5 not applicable. ``frozen``
held the base layers (every cell, fill included, at its place), the pins,
the outline, the logic, the ports, the pin order and the clock tree, and
found no change on V5, M6, V6 and M7, with the figures cells_added,
cells_removed, cells_resized and cells_moved at 0 and nets_rerouted at 3.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - trial
   * - setup slack, SS, func (sign-off)
     - +171.3 ps
     - +173.5 ps
   * - setup slack, SS, shift (sign-off)
     - +951.9 ps
     - +951.9 ps
   * - hold slack, FF, both modes (sign-off)
     - +8.5 ps
     - +8.5 ps
   * - setup and hold at the moved pins, SS and FF (stage)
     - +559.0 and +140.8 ps
     - +524.0 and +156.0 ps
   * - wire length (sign-off)
     - 347,706.6 um
     - 347,725.6 um
   * - vias (sign-off)
     - 391,589
     - 391,603
   * - power, estimate (sign-off)
     - 32.17 mW
     - 32.17 mW
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The stage's own timing of the worst path, +168.6 ps before and after, did
not change. The sign-off's worst setup rose by 2.2 ps. Its reports of the
two runs were not compared path by path, so the cause of that rise was not
found. The moved loads lost 35 ps of setup to the buffer and kept over
500 ps.

The pin comparison with revision A, the spare check (543 spares free, one
taken), the scan shift simulation through all 16 chains and the four-state
reset simulation of the trial's netlist passed.

Bad patches
-----------

``make eco-patch-cases REVISION=B`` applies the patches of
``tests/cases/eco/`` to revision B's layout. Each of the eleven bad ones
breaks one rule, and the stage refused each with that rule's message before
anything was routed: a statement outside the five (a resize), ``use`` of a
logic cell and of a tie cell, a spare's pin named before ``use``, a spare
taken twice, a connection to a tie net, a connection of a pin that is
already on a net, an input left open, a taken spare with an open pin, a
declared net never used and a net with two drivers. The good case makes a
spare AND the new next state of ``u_issue.address_half``, which leaves the
register's old input net ``_27096_`` without loads. The stage accepted it,
reported that net as dropped logic, and routed it with no violation. The
target itself was seen to fail once, with a good case listed as bad, a
wrong message and a bad case listed as good, each reported.

Not covered
-----------

Nothing holds the wires of other nets during the route, and none moved
here. The stage's retry after a pin without an access point has not been
exercised. The patch names cells and nets of this revision B layout and
must be written again if revision B is placed again.
