Metal-only changes
==================

Revision B and the 1 GHz grade carry groups of spare cells, placed after
global placement and routed with the block, so that a later fix can be made in
the metal layers alone. Each input of a spare is tied to its group's tie net
(``spare_<column>_<row>_low``), except the flip-flop's clock pin, which is on
the clock tree, and every output is left open. A change is written as a patch
in this folder. ``flow/eco_metal.tcl`` applies it to revision B's routed
layout, or with ``GRADE=1GHZ`` to the grade's, and writes the changed layout
into a folder of its own. No cell is added, moved, resized or removed, and the
fill stays as placed, so the base layers are those of the base layout.

Running a change
----------------

.. code-block:: sh

   make eco-metal ECO_PATCH=eco/trial.patch

The patch's file name, without its extension, names the folder, here
``build/wdu_revb_eco_trial``. The base is revision B's ``final.odb`` with its
``final.spef``, and it is built first if it is missing. The stage reruns when
the content of the base, the patch, the constraints or the flow scripts
changes. The GDS, the views and the hand-off folder are built by the usual
targets with the same ``ECO_PATCH``. ``make signoff-eco-trial`` runs the trial
patch from revision B's base through its sign-off
(``signoff/wdu_revb_eco_trial.toml``), the pin comparison with revision A and
the scan shift and reset simulations of its netlist.

Patch format
------------

A patch holds one statement a line. A ``#`` starts a comment, which runs to
the end of the line. Names are spelled as in the DEF. The statements are
applied in order.

============================== =================================================================
Statement                      Effect
============================== =================================================================
``use SPARE as FUNCTION``      Takes a free spare for the change. FUNCTION is free text, kept on
                               the instance as the property ``eco_function``.
``net NAME``                   Creates a net. The name must be new.
``untie SPARE PIN``            Takes an input of a taken spare off its group's tie net.
``disconnect INSTANCE PIN``    Takes a pin off its net.
``connect INSTANCE PIN NET``   Puts an unconnected pin on a net of the base or a new one.
============================== =================================================================

The stage refuses the patch, before anything is routed, in the following
cases.

- A statement is not one of these five, for example one that would add,
  move, resize or remove a cell or add a tie cell.
- ``use`` names a cell that is not a spare, a tie cell, or a spare in use. A
  spare is in use if an input other than the clock pin is off the tie net, if
  an output is connected, or if an earlier change gave it a function.
- A spare's pin is named before the spare is taken by ``use``, or a tie
  cell's pin is named at all.
- ``connect`` names a pin that is already on a net, or a net that does not
  exist, a supply net, a dont_touch net or a tie net.
- ``disconnect`` names a tied input, which takes ``untie``, or a pin that is
  not connected.

Once every statement is applied, every net that the patch touched must have
exactly one driver and at least one load. Every input that was taken off a
net must be on a net again, every pin of a taken spare must be connected and
every new net must be used.

Example
-------

The trial patch moves the far loads of one long net behind a spare buffer and
keeps the function.

.. code-block:: text

   use spare_5_2_buf_0 as buffer for the east loads of _12428_
   net eco_trial_east

   untie spare_5_2_buf_0 A
   connect spare_5_2_buf_0 A _12428_
   connect spare_5_2_buf_0 Y eco_trial_east

   disconnect _30943_ B1
   connect _30943_ B1 eco_trial_east

Routing and checks
------------------

The stage reads the base into the router and times it on the base's
parasitics, since extraction would drop the router's patches from the wires.
It applies the patch inside an incremental global route, destroys the wires of
the touched nets only, and routes them again in detail. Other wires are loaded
as they are, and the router may still move them to make way. If the route
stops on a pin without an access point, the wires of that pin's net are
destroyed too and the route runs once more. The stage then checks the
placement, the macros, the supplies, the antenna rules and the router's
design rules over the whole block, and stops on any violation. It writes
``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` and times both
modes on the extracted layout.

The lines of ``logs/eco_metal.log`` that begin with ``eco:``, which make
prints, give the spares taken, the cells changed (which must be none), the
fill, the nets routed again and every net whose wires differ from the base on
any layer, with those layers. A net that differs without having been routed
again is a neighbour that the router moved. They also give setup at SS and
hold at FF in both modes, and at the patched pins, before and after the
change, and the electrical violations.

Sign-off
--------

A change's configuration holds ``[frozen]`` against revision B's final DEF
with the base layers, pins, outline, logic, ports, pin order and clock tree
kept. Its ``layers`` lists the layers whose wires and vias must stay as they
are, which are the routing layers that the stage does not report as touched.
M1 can never be listed, because every new pin connection gets a VIA12, whose
lower enclosure lies on M1.

Trial
-----

``eco/trial.patch`` takes one spare buffer into a long net of
revision B and keeps the function. It was applied and signed off to try the
stage before a change needs it. The trial layout is not handed off or
released. Since release 1.3, which signs off a real change,
``make signoff`` no longer runs the trial; ``make signoff-eco-trial`` still
does, and ``make signoff`` still runs the stage's refusal cases (``make
eco-patch-cases``). Its figures, the nets and layers it changed and its sign-off are
in the run record *Metal-only ECO trial on revision B*.

A real change
-------------

A real change of function is made in this order.

1. The RTL change is written as a patch in this folder, and a make rule of
   the change applies it to a copy of ``rtl/``, so that the frozen design's
   RTL and scripts stay as they are and make still rebuilds its database.
2. The testbench and its reference model take both functions, the changed
   one under a bench define of the design, with directed tests of the
   change that must fail on the base RTL. The copy is synthesized at the
   base's period, and that netlist is the change's reference for
   equivalence.
3. No tool computes the metal patch. It is written by hand from the
   difference between the new netlist and the base's: the changed
   registers' input cones are rebuilt from spares near them, with ``use``,
   ``untie``, ``disconnect``, ``connect`` and ``net`` statements, and the
   cells that drop out are left in place with their outputs unloaded.
4. The change gets its own sign-off configuration, a copy of the trial's
   with ``design`` naming the changed design, ``files.synth`` pointing at
   the new netlist and ``[frozen]`` against the base's final DEF. It keeps
   the base layers, pins, outline, ports and pin order, and ``layers``
   lists the layers that its own stage report does not show as touched. It
   drops ``logic``, which a change of function breaks by definition and
   which the equivalence with the new netlist covers, and drops
   ``clock_tree`` or lists under ``except``, with the reason, a spare
   flip-flop whose clock pin moves to another leaf. The bench, the
   equivalence and every layout and timing check then run on the changed
   layout.
5. A spare flip-flop that joins a chain changes that chain's length, so the
   scan chain table and the shift simulation take the new chain.

Width mode 3 on divergence alone (release 1.3)
----------------------------------------------

The first real change makes width mode 3 decide on divergence alone
(specification, *Late change: width mode 3 on divergence alone*), on
revision B and on the 1 GHz grade. Its files are these.

=============================== ==============================================================
File                            Content
=============================== ==============================================================
``mode3_rtl.patch``             the RTL patch; ``make mode3-rtl`` applies it to a copy in
                                ``build/mode3/rtl``, and ``make mode3-synth`` (with
                                ``GRADE=1GHZ`` for the grade) synthesizes the copy
``revb/mode3.patch``            the metal patch on revision B's base; its layout is built in
                                ``build/wdu_revb_eco_mode3``
``1ghz/mode3.patch``            the metal patch on the grade's base, built in
                                ``build/wdu_1ghz_eco_mode3``
``base_release_1_2.sha256``     checksums of both bases' final database, DEF and netlist
                                rebuilt at release 1.2's commit
=============================== ==============================================================

Revision B and the grade have different netlists, so each has its own
patch, but the cone is the same in both. The width register
``u_width_select.next_wave64`` takes its D input from an ``AO331`` whose
terms merge bit 15 of both comparators with the mode bits, so no net holds
"divergence >= threshold". The two functions differ only where mode 3
meets divergence under its threshold, so each patch puts

   D = D(base) | (mode == 3 & divergence < threshold)

on the register from five spares of the group beside the selector: a NOR2
decodes mode 3 from the mode register's inverted outputs, an OR2 gives
``!divergence[15] | threshold[15]``, an AND2 joins the two, and an AOI21
with an INV ORs that term, ANDed with the comparator's ``AO332`` output, into
the base D. The ``AO332`` output is "divergence < threshold" wherever
``divergence[15] <= threshold[15]``, which ``scripts/cone_analysis.py``
finds by simulation, so the AND with the bit-15 term rebuilds the
comparison. No cell drops out: the base D stays on the AOI21. The script
also holds each patched cone to the changed function before the stage
runs::

   python3 scripts/cone_analysis.py build/wdu_revb/final.v \
     $FLOW_HOME/platforms/asap7/lib/NLDM --patch eco/revb/mode3.patch --expect changed

``make signoff-mode3`` (with ``GRADE=1GHZ`` for the grade) builds the base,
holds it to its hand-off and to release 1.2's checksums, applies the patch,
runs the sign-off (``signoff/wdu_revb_eco_mode3.toml`` or
``signoff/wdu_1ghz_eco_mode3.toml``), proves the final netlist equal to the
changed RTL and different from the base RTL (``make eco-equivalence``),
runs the project's own checks of the changed layout (``make
own-checks-eco``) and writes its hand-off folder, which adds the metal
patch and the changed RTL. The run record *Late change of width mode 3*
gives the figures.

Known weaknesses
----------------

Nothing holds the wires of other nets during the route. The stage reports
each neighbour that the router moved, and none moved in the trial. Holding
them would take a second session from the DEF with every other net made
special, which has not been tried. The retry after a pin without an access point
has not been exercised.
