WDU specification
=================

The WDU is the pixel wave dispatcher of one shader engine of a desktop GPU. It
accepts two 2x2 quads a cycle from the rasterizer, stages them in ten SRAM
macros, packs them into wave32 or wave64 launches and sends each wave to the
shader array as a 96-bit descriptor followed by lane-data beats of two quads.
It is one flat hardened block in ASAP7, timed at 850 MHz at the SS corner
(0.63 V, 100 C). Eight copies sit in the chip, one a shader engine. A faster
speed grade of the same RTL, closed at 1.0 GHz in revision B's outline, is
specified in its own section at the end.

The ports, the header and descriptor formats, the ring registers and the
outcome of every collision are in the interface document (*WDU interface*).
This document gives the function of each unit, the rules that decide where a
quad goes and when a wave leaves, the resets, the clock crossings, the
floorplan and the derivation of the main sizes and margins.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``WAVE_SLOTS``
     - 16 (10 to 16)
     - rows of the closed-wave table
   * - idle close
     - 16 edges
     - intake edges without a quad that close the open wave
   * - staging entries
     - 128 a bank
     - two banks, 256 quads in all
   * - core clock
     - 1.176 ns
     - 850 MHz at SS
   * - ring clock
     - 10 ns
     - asynchronous to the core clock

The peak rate holds for every legal ``WAVE_SLOTS``. Fewer rows only absorb
less descriptor and lane backpressure before ``quad_ready`` falls.

The requirements estimate about 46,000 synthesized cells. The first synthesis
at ``WAVE_SLOTS`` = 16, the top of the legal range, gave 27,211, so
``WAVE_SLOTS`` stays at 16 and the planned size of the block is about 27,000
synthesized cells and ten macros. The staging data lives in the macros, and
the allocator and the closed-wave table hold only pointers, which is why the
count is lower than the estimate. The specification's limits cap the
synthesized netlist at 54,000 cells, twice the planned size, which leaves
room for other synthesis settings.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - intake
     - ``wdu_intake``
     - port registers, empty-slot and draw-boundary detection, ``quad_ready``
   * - width selector
     - ``wdu_width_select``
     - feedback registers and the width for the next draw
   * - slot allocator
     - ``wdu_allocator``
     - lane position, bank and staging entry of each quad; closes waves
   * - staging
     - ``wdu_staging``
     - two banks of five macros, write crossbar, free lists
   * - issue
     - ``wdu_issue``
     - descriptors, SRAM reads, lane beats, entry return
   * - ring node
     - ``wdu_ring_node``, ``wdu_ring_bridge``
     - ring hop, registers, and both halves of the ring crossing

Intake
~~~~~~

The intake registers each beat at the port. A slot whose coverage is zero is
empty and is dropped there, so a beat brings zero, one or two quads. A
non-empty quad whose draw tag differs from that of the previous non-empty
quad starts a new draw (a draw boundary). Slot 0 comes before slot 1 of the
same beat, and the first non-empty quad after a core reset is always a
boundary.

``quad_ready`` is a register, so one more beat can arrive after the block has
decided to stall. It is high for the next cycle exactly when each bank has
at least three free staging entries beyond those already promised to
allocated quads and the closed-wave table has at least seven free rows
beyond those promised to closing waves. Three beats can still be in flight
when the decision is made (the one in the intake register, one accepted at
this edge and one at the next), each needing at most one entry a bank and
two rows, and the seventh row covers the idle close of the wave that they
leave open.

Width selector
~~~~~~~~~~~~~~

``fb_valid`` captures ``fb_occupancy`` and ``fb_divergence`` into the
feedback registers, which hold between samples and reset to zero. Every
cycle the selector compares them with the core's copy of the ring
thresholds and registers the width for a new draw.

.. list-table::
   :header-rows: 1

   * - mode
     - width for a new draw
   * - 0 (auto)
     - wave32 if occupancy >= occupancy threshold or divergence >= divergence
       threshold, else wave64
   * - 1
     - wave32
   * - 2
     - wave64
   * - 3, base function
     - as mode 0, a second code for auto
   * - 3, changed function
     - wave32 if divergence >= divergence threshold, else wave64;
       occupancy is ignored

A draw whose first quad is accepted at intake edge *a* takes the width
computed from the feedback registers and the thresholds as they stood after
edge *a* - 1. The width is fixed for the whole draw. Two boundaries in one
beat get the same width. With the reset thresholds and zero feedback the
width is wave64.

Mode 3 has two functions. Revision A and the base layers of revision B and
of the 1 GHz grade (release 1.2) have the base function. The changed layouts
of revision B and of the grade (release 1.3) have the changed function,
which section *Late change: width mode 3 on divergence alone* describes.

Slot allocator
~~~~~~~~~~~~~~

The allocator keeps one open wave of width *W* (8 positions for wave32, 16
for wave64) with its next free position *f*. A quad at position *p* is staged
in bank *p* mod 2, and beat *k* of a wave carries positions 2\ *k* and
2\ *k* + 1, so every beat is one read of each bank. The open wave's pointers
are held in a buffer of 16 positions, each a 7-bit staging entry and the
quad's coverage.

The allocator handles both quads of a beat in the cycle after the intake
edge. For each non-empty quad, slot 0 first, with width *w* of its draw:

#. If an open wave exists and *w* differs from *W*, the width changes.

   * From 64 to 32 with *f* >= 8, positions 0 to 7 close as a wave32 and
     positions 8 to *f* - 1 move to positions 0 to *f* - 9 of a new open
     wave32. The move copies pointers only and keeps each quad in its bank.
     With *f* = 8 no open wave remains.
   * From 64 to 32 with *f* < 8, the open wave becomes a wave32 as it is.
   * From 32 to 64, the open wave32 closes with positions *f* to 7 empty.

#. If no open wave exists, a new one opens with width *w* at *f* = 0.
#. If the quad is in slot 1, slot 0 of the same beat placed a quad in bank
   *b*, and *f* mod 2 equals *b*, position *f* is left empty and *f* grows
   by one. Each bank has one write port, so the two quads of a beat must go
   to different banks. This happens only when slot 1 opens a wave after a
   32-to-64 close that followed a quad at an even position, and it costs one
   lane of that wave.
#. The quad takes position *f*, bank *f* mod 2 and the next free entry of
   that bank, and *f* grows by one.
#. At *f* = *W* the wave is full and closes.

The width change is decided on the next free position, not on the number of
quads, because empty positions take lanes too. A wave may hold quads of
several draws when their widths agree.

If 16 consecutive intake edges accept no quad (no beat, or a beat of two
empty slots), the open wave closes at the allocation step of the sixteenth.
Edges without a beat because ``quad_ready`` was low count as well. This
launches the last quads of a frame.

Up to two waves close in one beat, a split close followed by a full close of
the repacked wave. Every closed wave holds at least one quad.
Closed waves are written whole into the next free rows of the closed-wave
table, which the issue reads in close order.

Staging
~~~~~~~

Each bank holds one header macro and four barycentric macros, all
``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port)
behind the wrapper ``wdu_sram``. The header macro stores the 48-bit header in
bits 47 to 0 of its word. Barycentric macro *j* stores bits 64\ *j* + 63 to
64\ *j* of the quad's 256. A staging entry is a macro address, the same in
all five macros of a bank. Each bank has a free list of 128 entries, all free
after reset. The allocator takes at most one entry a bank a cycle and the
issue returns at most one a bank a beat.

A quad is written at edge 2, counted from its intake edge, and read no
earlier than edge 3. Its entry returns to the free list after the read, so an
entry is never read and written in the same cycle. An assertion in the
staging unit checks this.

Issue
~~~~~

The issue takes closed waves from the table in close order. For each wave it
presents the descriptor, then reads the wave's beats one a cycle, four for a
wave32 and eight for a wave64, whatever positions are empty. An empty or
unused position leaves the port as an all-zero header and all-zero
barycentrics. The first beat of a wave becomes valid only after the wave's
descriptor has been accepted. The descriptor of the next wave may be
presented and accepted while the beats of the current one are still going
out. The reads of consecutive waves follow each other with no idle cycle, so
a stream of full wave64s leaves at two quads a cycle.

Each output link has its port register and skid registers behind it, and the
reads are issued only where the skid registers have room, so a low
``desc_ready`` or ``lane_ready`` stalls the issue without loss. The entries
of a beat return to the free lists when the beat is read, and a table row is
freed when the last beat of its wave is read.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Edge 0 is the clock edge at which the intake accepts a quad.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - intake register
   * - 1
     - allocation, close decision, staging write registers
   * - 2
     - SRAM write, wave in the table, read address of beat 0
   * - 3
     - descriptor register, SRAM read of beat 0
   * - 4
     - descriptor accepted, read register
   * - 5
     - lane output register, beat 0 valid
   * - 6 + *k*
     - beat *k* accepted by the shader array

Latency is counted from the edge that accepts a quad at the intake to the
edge that accepts the wave's last beat at the lane port. "Without contention"
means that the issue is idle when the wave closes and both output links are
ready. The quad that closes a wave64 is in beat 7 at most and is accepted at
edge 13, one edge inside the limit of 14. For a wave closed by a width
change, the quad that closes it is the first quad of the new draw, and the
same count applies. Waves closed by the idle timer have no closing quad and
are not counted. The 14-cycle bound leaves one spare register stage for a
long bus.

Ring node
~~~~~~~~~

The ring is an 8-bit daisy chain on ``ring_clk``. The node forwards every
byte one ring cycle later and executes the packets addressed to it, as the
interface document describes. Its threshold and mode registers are copied
into the core domain, where the width selector reads them, and a status word
from the core is copied into the ring domain for reading.

Resets
------

Both resets are active low and may change at any time at their pins. Each is
synchronized by two flip-flops in its own domain and then used synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset.

Core reset alone
~~~~~~~~~~~~~~~~

The synchronized core reset rises at the second ``clk`` edge after ``rst_n``
falls, or the third if the fall violates the first flip-flop's setup, and
falls at the second or third edge after ``rst_n`` rises. ``rst_n`` must stay
low for at least three ``clk`` periods. While the synchronized reset is high:

* ``quad_ready``, ``desc_valid`` and ``lane_valid`` are forced low by a gate
  after their registers, so no transfer completes on any core port;
* staging, the free lists, the open wave, the closed-wave table, the issue
  pipeline, the wave sequence number, the feedback registers and the core's
  threshold copy return to their reset values, the last to the ring
  registers' defaults;
* a wave in flight is cut off. No further beat of it leaves, including its
  ``lane_last`` beat, and the shader array must discard the partial wave;
* every clock gate is enabled, so that the reset reaches every register.

The ring node's registers keep their values. In the first cycle after the
reset ends ``quad_ready`` is high and a beat offered then is accepted.

The core sets a flag, ``thresholds_stale``, while in reset and clears it
only when it has received a complete threshold set. The ring node sends the
set while it sees the flag high, so the two copies agree again after any
core reset, even one shorter than a ring period that the ring never sees.
Until the set arrives the width selector uses the defaults. It arrives within
12 ring periods (120 ns) after the core reset ends.

Ring reset alone
~~~~~~~~~~~~~~~~

The synchronized ring reset rises and falls at the second or third
``ring_clk`` edge after ``ring_rst_n`` changes. A byte sampled at the edge
where it rises is still forwarded, because ``ring_out_valid`` is a plain
register with no reset gate after it. From the next edge until the reset
ends the ring registers return to their defaults, ``ring_out_valid`` is low
and bytes at ``ring_in`` are dropped. The core is not reset. A byte sampled
at the edge where the synchronized reset falls is dropped as well, and the
next valid byte is taken as the command byte of a packet. When the ring reset
ends the node sends its whole threshold set, now the defaults, to the core,
so the core's copy holds the defaults within 12 ring periods (120 ns).

Clock crossings
---------------

The core clock and the ring clock are unrelated. Every crossing goes through
a two-flip-flop synchronizer (``wdu_sync``) or is held data qualified by a
synchronized signal.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``rst_n``
     - pin
     - core
     - reset synchronizer
   * - ``ring_rst_n``
     - pin
     - ring
     - reset synchronizer
   * - threshold request
     - ring
     - core
     - synchronizer, cleared by the core reset
   * - threshold word (34 bits)
     - ring
     - core
     - held data, captured on the synchronized request
   * - threshold acknowledge
     - core
     - ring
     - synchronizer, cleared by the ring reset
   * - ``thresholds_stale``
     - core
     - ring
     - synchronizer, cleared by the ring reset
   * - status request
     - core
     - ring
     - synchronizer, cleared by the ring reset
   * - status word (24 bits)
     - core
     - ring
     - held data, captured on the synchronized request
   * - status acknowledge
     - ring
     - core
     - synchronizer, not cleared by the core reset

Both transfers use a four-phase handshake. The sender loads the word into a
held register and raises the request. The receiver sees the synchronized
request, captures the word and raises the acknowledge. The sender then drops
the request, the receiver drops the acknowledge, and the sender starts again
only after it has seen the acknowledge low. The ring's threshold send
register has no reset and is loaded only when a transfer starts, so a ring
reset cannot change a word that the core is capturing. Every crossing path
is bounded to one core period (1.176 ns, 1.0 ns in the 1 GHz grade) by
``set_max_delay`` and has no hold check.

A core reset can be shorter than one ring period, and it can fall while the
ring is still acting on an old status request. The core therefore keeps the
status word register through its reset, holds the status request low for at
least 40 core cycles after the reset ends, and then raises a new request only
after it has seen the acknowledge low through a synchronizer that the core
reset does not clear. The ring can act on an old request for up to three
ring periods and the crossing bound after it falls, about 31 ns, and 40
cycles are 47 ns at 1.176 ns and 40 ns in the 1 GHz grade. The ring then captures
either the old word, unchanged, or the new one, never a mixture.

Floorplan
---------

The outline is a rectangle about twice as wide as tall, sized so that cells,
taps and macros fill 49% of the core once the block is routed. The plan's
estimate (about 8,000 um\ :sup:`2` of standard cells and 2,809 um\ :sup:`2`
of macros, ten of 8.36 x 33.6 um) gave a core of about 210 x 105 um. The
block came out smaller. A first outline that held the placed design at 49%
(8,212 um\ :sup:`2` of cells, taps and macros) measured 8,703 um\ :sup:`2`
once routed, because the clock tree and hold repair add about 6%. 49% of that
is 17,761 um\ :sup:`2`, which at 174 row pairs (93.96 um, a whole number of
0.54 um row pairs) is 3,500 sites, 189.00 um. The core is therefore
189.00 x 93.96 um (aspect ratio 2.01) inside a margin of 2.16 um, a multiple
of both the row height and the M4 pitch, so the die is 193.32 x 98.28 um.
The routed block measures 8,699 um\ :sup:`2`, 49.0% of the core.

All wide interfaces leave on the north edge, west to east in the spine's
order: intake, feedback, descriptor, lane data. Within an interface the
handshake comes first, then each bus in the interface document's order, least
significant bit at the west end. These are 1,353 pins, 7.2 a micron over
189 um, so they alternate between the vertical layers M5 (0.048 um pitch) and
M7 (0.064 um pitch), about one pin every 0.28 um on each. The 55 clock,
reset, ring and scan pins are on the west edge within the northern 40% of the
height, so that they stay in the northern half after revision B's strip is
removed. The south and east edges have no pins. A script writes the pin file
from this rule.

The ten macros stand in one row flush with the south core edge, in five
facing pairs. A pair holds the same slice of bank 0 and bank 1, west to east
the header slice and barycentric slices 0 to 3. The west macro of a pair is
mirrored (MY), so that both macros' pins face the channel between them,
where the slice's write and read registers are placed. Macros are placed in
R0 or MY only.

The plan placed the intake registers under the intake pins in the north-west
and the lane and descriptor registers under theirs in the north-east, with the
allocator and closed-wave table between the north band and the macro row.
The first placements did not need regions to keep that order. The placer
spreads the logic over the whole band above the macro row and into the
channels, the port paths keep more than 300 ps of slack at SS (60 to 110 ps
in the 1 GHz grade), and the global route leaves at most a few gcell
edges, by one track each, over the capacity that the layer adjustment
leaves, all with free tracks, so the placement is left free.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - left inside the block at SS
   * - intake inputs, ``quad_ready``
     - 650 ps
     - about 450 ps
   * - feedback inputs
     - 470 ps
     - about 630 ps
   * - descriptor and lane outputs, their ready inputs
     - 530 ps
     - about 580 ps
   * - ring ports
     - 4 ns against ``ring_clk``
     - about 5.7 ns
   * - every port in scan shift
     - 4 ns
     - about 5.7 ns

The inside figure is the period less the outside delay, the 35 ps setup
uncertainty and a flip-flop's setup or clock-to-output. Every port therefore
has its register within a few microns of its pin and no logic between, apart
from the reset gates on the three handshake outputs. ``desc_ready`` and
``lane_ready`` steer the enables of their output registers, so that a link
can take a transfer every cycle. Minimum delays are zero,
so hold at the ports is met inside the block. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.176 ns, uncertainty 35 ps setup and 8 ps hold
     - 10 ns, 300 ps and 8 ps
     - 0
   * - ``shift``
     - 10 ns, 300 ps and 8 ps
     - 10 ns, 300 ps and 8 ps
     - timed as an input, 4 ns against each clock

Every timing figure carries 5% on-chip variation on cells and nets, early and
late. The macros have only a typical timing view, so they are derated by 10%.
Hold is met at the FF corner. One clock tree serves each clock, and the
macros' clock pins join the register tree. Clock gates are the kit's ICG
cells behind the wrapper ``wdu_clock_gate``, with the test enable on
``scan_en``. They gate the closed-wave table rows, the free lists, the read
pipeline and the ring registers.

Scan
----

The block has full scan in 16 chains of at most 1,100 flip-flops. Chains 0
to 14 hold the core domain and chain 15 the ring domain, so no chain crosses
a clock domain, and no chain ends on a synchronizer's first stage. Flip-flops
are swapped to scan flip-flops after the floorplan and stitched by location
after the first global placement. The kit's scan flip-flop has only an
inverted output, so each chain's inversion parity is recorded and the shift
simulation allows for it.

``scan_en`` reaches 8,794 enable pins, those of the 8,766 scan flip-flops and
of the 28 clock gates. The functional mode holds it at 0. The shift mode
times it as an input with the shift budget against both clocks, because
chain 15 shifts on ``ring_clk``, so its nets are held to the slew,
capacitance, setup and hold limits like any other. Its tree is built at
placement, after the stitch, so the frozen netlist of revision B does not
contain it. A buffer at the west pin drives a trunk with a buffer every
40 um toward the middle of the top branches. The enable pins are cut into
leaves of at most 24 pins within 30 um, and the leaves into branches of at
most 8, by repeated halving across the longer side of each group, so the
groups are compact in both directions. Chains are stitched along a
serpentine of the placement, so a leaf holds neighbouring links of one or
two chains. Every repair stage times both modes at both corners, so the
enable's hold against the other clock's registers is padded where the tree
alone does not cover it.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's grid has M1 and M2 rails,
M5 and M6 straps and M7 straps, and the M7 straps are the block's supply
pins. M8 and M9 belong to the top's grid. The requirements allow 3% of static
drop from the bumps to the cells, and the drops of the two levels add, so the
block takes 1.5% from its M7 pins to the cells and the top takes 1.5% from
the bumps to those pins. Each SRAM counts at 1.5 mW. The kit's macro view
charges 1.345 pJ on each clock edge, which would count each macro at about
4.7 mW more, so the flow derives at build time a view with the same pins and
timing and no internal power. Power and drop figures rest on that view and
on the typical-only macro timing, and are estimates.

Revision B
----------

Revision B gives up a full-width strip along the south edge to the parameter
cache, so that the same cells and macros fill 55% of the core instead of 49%.
Revision A's routed cells, taps and macros measure 8,731 um\ :sup:`2`, which
is 55% of a core of 15,875 um\ :sup:`2`, 84.0 um high at the same width of
189.00 um, or 155.5 row pairs. Revision B's repairs may only size and buffer,
because its netlist is frozen, so its routed area comes out slightly larger,
and the core keeps 157 row pairs (84.78 um, 16,023.4 um\ :sup:`2`). The strip
is 17 row pairs, 9.18 um. The die's south edge rises by the strip and its
north edge stays, so the die is 193.32 x 89.10 um in revision A's coordinate
frame.

Revision B reads the scan-inserted netlist that revision A wrote at its
stitch, and neither swaps nor stitches again. The constraints and the targets
are revision A's. Rows, routing tracks and power straps keep revision A's
offsets, and every north and west pin keeps revision A's layer, shape and
place, which a script compares. The macro row moves north with the new south
edge, on the first M4 track above the core edge, in the same facing pairs.
The west pins, which lie in the northern 40% of revision A's height, stay in
the northern half of revision B.

1 GHz grade
-----------

The 1 GHz grade is the same RTL, closed at a 1.0 ns core period in revision
B's outline with revision B's pins, so that it can take revision B's place in
the top. It has its own synthesis, scan swap and stitch at that period, and
its own placement and routing. Everything not listed here is as for
revision B.

.. list-table::
   :header-rows: 1

   * - item
     - 1 GHz grade
   * - ``clk`` in ``func``
     - 1.0 ns at SS (0.63 V, 100 C), uncertainty 35 ps setup and 8 ps hold
   * - ``ring_clk``, and both clocks in ``shift``
     - 10 ns, as for revision A
   * - corners
     - SS, TT and FF, with 5% on-chip variation; hold is met at FF in both
       modes
   * - crossings
     - each bounded to one core period, 1.0 ns
   * - outline and pins
     - revision B's die (193.32 x 89.10 um, 17,224.8 um\ :sup:`2`) and
       every north and west pin of revision A in layer, shape and place
   * - utilization
     - revision B's 55% at most (55.5% with the floorplan check's half
       point); the outline does not grow
   * - supply feed points
     - revision B's, without the top's ``VDD`` M8 strap at 6 um
   * - static drop
     - 1.5% a rail, each SRAM at 1.5 mW
   * - routing layers
     - signals on M1 to M7 (the flow uses M2 to M7), M8 and M9 left to the
       top
   * - Vt mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - scan
     - 16 chains of at most 1,100 flip-flops
   * - throughput and latency
     - 2.0 quads a cycle in and out, close latency at most 14 cycles
   * - layout checks
     - DRC and LVS clean

The port budgets are the wire delays of the spine, which do not scale with
the core period, so they stay as in the table of port budgets. At 1.0 ns
they leave about 275 ps inside the block for the intake, 455 ps for the
feedback and 405 ps for the descriptor and lane ports, by the same count as
there. The pipeline, the latency in cycles and the bench's figures are those
of the 850 MHz block, since the RTL is the same.

The grade's hold repair works on propagated clocks only, after the tree, and
leaves 50 ps of setup slack on any path that it pads. Before it runs, each
register or macro input that misses hold gets up to three of the kit's delay
cells (``HB1xp67`` to ``HB4xp67``) at its pin, and keeps them only where its
setup slack, timed with them in place, stays above those 50 ps. Hold repair
then adds buffers where hold is still missed. The grade's chains run through the flip-flops behind one clock gate
before the next, so that few scan links join two gated branches of the
clock tree. Revisions A and B keep their chains, which revision B's frozen
netlist fixes.


Spare cells
-----------

Revision B and the 1 GHz grade can each go into the top. Once their base
layers (cells, diffusion, poly, implants and fill) are fixed, a late change
of function can only be made in metal, so both carry spare cells in their
base layers. Revision A carries none, so a late change of revision A needs
new base layers.

Spares stand in groups, and every group holds the same mix, so that a change
finds each function wherever it needs one. The cells are the kit's smallest
of each function outside the ``xp`` and ``x1p`` sizes, which the kit's flow
bars to ease congestion, in the low-Vt flavor that synthesis maps to, so
that a spare is as fast as the logic it joins.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
     - reason
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - the gates of most logic fixes, three each so that a small cone fits
       in one group
   * - inverter
     - ``INVx1``
     - 3
     - polarity, and XNOR from XOR
   * - buffer
     - ``BUFx2``
     - 1
     - a repeater for a longer net
   * - AND, OR
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - a term without an extra inverter
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - a gated term or a select in one cell; ``AOI22x1`` with an inverter is
       a 2:1 mux, since the kit has no mux cell outside the barred sizes
   * - XOR
     - ``XOR2x1``
     - 1
     - a compare or a parity bit
   * - flip-flop
     - ``SDFHx1``
     - 1
     - the design's own register type, for a state bit or a retimed signal
   * - tie
     - ``TIELOx1``
     - 1
     - holds every input of the group

A group holds 17 spares and its tie cell, 6.91 um of cells in two adjacent
rows (about 3.5 x 0.54 um), or 1.87 um\ :sup:`2`. The groups stand near the
centres of the cells of a grid over the core, each at the nearest place that
two adjacent rows leave free of taps and of other groups. A centre that
falls on a macro moves to the nearest free rows, in a channel or just above
the macro row, where logic stands too. A logic cell is then within half the
grid's pitch in x plus half in y of a group, which with the group's own
extent sets the distance bound, counted from cell centre to cell centre.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - 1 GHz grade
   * - grid
     - 8 x 4, 23.6 x 21.2 um
     - 8 x 8, 23.6 x 10.6 um
   * - groups
     - 32
     - 64
   * - spares and tie cells
     - 544 and 32
     - 1,088 and 64
   * - area
     - 59.7 um\ :sup:`2`
     - 119.4 um\ :sup:`2`
   * - share of the standard cells, taps and fill left out
     - 1.4%
     - 3.2%
   * - distance bound, each kind
     - 30 um
     - 25 um

The count is set by each layout's utilization. Revision B's routed area
without spares measured 8,767 to 8,833 um\ :sup:`2`, the higher figure
where the routed hold repair ran, and the floorplan check's ceiling of 55.5%
is 8,893 um\ :sup:`2` of its frozen outline. That leaves about
60 um\ :sup:`2`, which 32 groups fill, so revision B carries fewer spares
than the few percent of cells that is usual. The grade has about two points
of utilization to spare, so it carries twice as many groups on a grid twice
as fine, a little over 3% of its cells.

The spare check holds the width selector, the allocator, the issue control
and the ring bridge to the bound for every kind, on each final layout,
counting spares that a change has already taken, since the bound is a
property of the placement. It also gives, as figures, the distance to the
nearest spare still free and to the second nearest of each kind. A kind
with one cell a group has its second spare one group further on, up to
32.6 um from a listed unit in revision B and 22.3 um in the grade.

Every spare input is on its group's tie cell, 35 inputs on one
``TIELOx1``, all within 3.3 um of it in the group's own two rows. The outputs
are left open. With every input low each gate's output is fixed, so a spare
draws only leakage.

The flip-flop's clock pin is on the core clock tree, as a leaf of the
ungated clock, so that a change that uses it finds a clocked register with
the tree's skew. Its ``D``, ``SE`` and ``SI`` are tied low and its ``QN`` is
open. It is on no scan chain, because revision B's chains are frozen with
its netlist, so the chains, their limit of 1,100 flip-flops and the scan
shift simulation are unchanged. The spare flip-flops add 32 sinks (64 in the
grade) to a tree of about 8,750, and their clock pins toggle every cycle.
``SDFHx1`` has no reset pin, and the design resets its registers
synchronously through their data input, so a change that needs a reset
register builds the reset term from a spare gate on its domain's
synchronized reset.

A change that uses a spare flip-flop connects ``D``, moves ``CLK`` to a gated
leaf if the register it replaces is gated, or to the ``ring_clk`` tree for a
register of the ring domain, and, for the register to be tested, connects
``SE`` to the scan enable and ``SI`` and ``QN`` into a chain of the same
clock (chain 15 for the ring domain). That makes the chain one longer, and
the chain table of the scan shift simulation changes with it.

Spares are created after global placement, before any repair, and locked in
place. Gates and tie cells are marked so that no repair, tree or ECO step may
remove or resize them or rewire their tie nets. The flip-flops cannot carry
that mark, because the tree builder must join their clock pins, so they are
locked in place only. Each stage of the flow counts the spares by cell and
stops if any group has lost, changed or moved a cell.


Late change: width mode 3 on divergence alone
---------------------------------------------

After revision B and the 1 GHz grade had their base layers fixed (release
1.2), width mode 3 changed from a second code for auto into divergence-only
auto. In the changed function a new draw in mode 3 gets wave32 if the
divergence feedback register is at or above the divergence threshold, and
wave64 otherwise. Occupancy and its threshold play no part in mode 3.

Everything else stays as specified: modes 0, 1 and 2, the reset width
(wave64), the reset thresholds and mode (mode 0), the rule that a draw takes
the width computed from the feedback registers and the thresholds as they
stood after edge *a* - 1 of its first quad, and a width that is fixed for the
whole draw. A change of mode by a ring write reaches the core's copy as any
threshold write does (*WDU interface*, section *Ring registers*), so a
draw takes the mode that the core's copy held after edge *a* - 1.

The two functions differ only in mode 3 with occupancy at or above its
threshold and divergence under its threshold, where the base function gives
wave32 and the changed function gives wave64. As a formula on the width
register's next value, with *m* the core's mode and *d* the divergence
comparison::

   next_wave64(changed) = next_wave64(base) | (m == 3 & !d)

.. list-table::
   :header-rows: 1

   * - layout
     - function of mode 3
     - how it is built
   * - revision A, all releases
     - base
     - from ``rtl/``
   * - revision B and the grade, releases 1.0 to 1.2, and the base layers
       of both in release 1.3
     - base
     - from ``rtl/``
   * - revision B and the grade, release 1.3 (changed layouts)
     - changed
     - the base layers of release 1.2, with a metal-only patch that uses
       spare cells
   * - reference of the changed layouts
     - changed
     - ``rtl/`` with the RTL patch of the change applied by make to a copy

Revision A has no spare cells, so the change would need new base layers
there, and revision A keeps the base function. The RTL in ``rtl/`` is the
base function, so that make still rebuilds every base layout byte for byte;
the changed function is the RTL patch in the ``eco`` folder, which make
applies to a copy, and the bench and the reference model take the changed
function under the bench define ``WDU_MODE3_DIVERGENCE``.



Compact derivative
------------------

The compact derivative ``wdu_compact`` is the WDU for a later chip that
needs a smaller block drawing less power behind the same interface. It has
release 1.3's function (width mode 3 on divergence alone), revision A's
ports, pins, clocks, modes, constraints and port budgets, and it is signed
off at 850 MHz to revision A's limits with a smaller die and power bound.
Revision A, revision B, the grade and the changed layouts of release 1.3 are
unaffected by it.

Free lists as rings
~~~~~~~~~~~~~~~~~~~

Within one bank, staging entries come back in the order in which they were
taken. The allocator takes a bank's entries in the order of the positions
that it fills, and only one wave is open at a time, so the order in which
entries are taken is close order, then position order. A split close takes
the wave's positions 0 to 7, whose entries are older than those of the
positions that move to the new open wave, and it closes ahead of the
repacked wave, in the same beat or earlier. The issue reads the closed-wave
table in close order and the beats of a wave in order, and the entries of a
beat return when the beat is read. An empty position takes no entry and
returns none, and a core reset empties the lists and the table together.

Each bank's free list is then a ring of entry numbers with a head and a count
of free entries. A pop takes the head and advances it, and a push returns the
entry at the tail, head plus count modulo 128, so the list holds no entry
storage. After a core reset the head is entry 0 and all 128 entries are free,
as in the base free list, so the entry of each pop is the same in both. An
assertion in the ring checks on every push that the returned entry is the
tail entry, and a run with an out-of-order release planted fails on it.

The ring is chosen by the file list alone. The derivative's file list names
the ring, which keeps the module name and ports of the base free list, in
place of the base file, beside the RTL of release 1.3's function. The base
RTL and its file list are unchanged, and the syntheses of revision A and of
the grade are the same netlists as in release 1.3.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative keeps revision A's width and every north and west pin of
revision A in layer, shape and place, and its height is cut from the south
in whole row pairs, as revision B's strip is. At 144 row pairs of core
(77.76 um) the routed cells, taps and macros fill 49% of the core, so the
strip is 30 row pairs (16.20 um) and the die is 193.32 x 82.08 um
(15,867.7 um\ :sup:`2`) in revision A's coordinate frame. Rows, tracks and
straps keep revision A's offsets. The macros stand in revision A's facing
pairs on the first M4 track above the south core edge, which has moved north
by the strip (0.024 um above the edge). The row is derived from the data
flow as in revision A, each slice's pair facing its channel, and only its
height follows the new edge, since the north band and the channels carry
the same buses at the same width. The grid is revision A's, with straps of
the same widths and pitches, fed where the top's M8 straps cross the M7
straps. It was kept because the derivative draws less than revision A
(27.0 mW against 31.7 mW, estimates) over a shorter core, and its static
drop of 0.66% at sign-off sits well inside the block's 1.5%.

Hold, leakage and spares
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own synthesis, scan swap and stitch, with chains by
clock gate as in the grade, and the grade's hold repair (delay cells at
register and macro inputs where setup allows, 50 ps of setup slack kept on
any padded path, repair after the tree only). Between placement and the
tree, a stage moves logic cells and flip-flops in the low-Vt flavor to the
regular flavor of the same size where their setup slack allows, with 100 ps
of setup slack kept at SS, or the worst slack before the stage where that
is lower. The regular-flavor flip-flops are slower from
clock to output, which removes most hold misses of the scan links before
hold repair runs. The clock network, the spare cells and the fill keep
their flavor. The derivative carries revision B's spare groups, on an 8 by 4
grid over its own core.

The kit's macro view states 128.9 uW of leakage a macro, which sign-off
would add to the 1.5 mW that the specification counts for each SRAM. The
derivative's view drops it, so each macro counts at exactly 1.5 mW. The
released layouts keep the view with which they were signed off, so their
power figures include 1.29 mW of macro leakage.

Differences from revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - compact derivative
   * - function of width mode 3
     - base
     - release 1.3's, divergence alone
   * - free lists
     - 128 entries of storage a bank
     - a head and a count a bank
   * - die
     - 193.32 x 98.28 um
     - 193.32 x 82.08 um, south edge 16.20 um higher
   * - die area limit
     - 19,000 um\ :sup:`2`
     - 17,500 um\ :sup:`2`
   * - power limit
     - none
     - 29.5 mW on the workload at TT
   * - cell ceiling of the size check
     - 54,000
     - 48,000
   * - chains
     - one serpentine of the core flip-flops
     - by clock gate
   * - spare cells
     - none
     - 32 groups

Ports, pins, clocks, modes, uncertainty, on-chip variation, port budgets,
the share of static drop, the routing layers, the Vt rule, the scan targets,
the bench's throughput and latency goals, and the interface document are
revision A's.

Square-slot derivative
----------------------

The square-slot derivative ``wdu_square`` is the WDU for a second chip of
the family, which places each dispatcher in a slot of at most 128 x 128 um
between its rasterizer on the west and its shader array on the east. It has
the compact derivative's function and file list (release 1.3's function with
ring free lists), the same clocks, modes, constraints and port budgets, and
it is signed off at 850 MHz to the compact derivative's limits with a die
area of at most 16,384 um\ :sup:`2`. The released layouts are unaffected by
it: the square's pin file, pin script, floorplan script and settings are
files of its own.

Outline
~~~~~~~

The core is 2,250 sites by 225 row pairs, 121.50 um on each side, and the
die 125.82 um on each side (15,830.7 um\ :sup:`2`) with the usual margin of
2.16 um. The compact derivative's routed cells, taps and macros
(7,242.5 um\ :sup:`2`) fill 49.06% of that core, and the routed square
measures 49.05%. A core of 229 row pairs is the largest that the slot holds.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces, in order along the edge
     - direction
     - layers
   * - west
     - intake: ``quad_valid``, ``quad_ready``, ``quad_header``, ``quad_bary``
     - north to south
     - M4, M6
   * - east
     - feedback, descriptor, lane data, each in the interface document's
       order: ``fb_valid``, ``fb_occupancy``, ``fb_divergence``,
       ``desc_valid``, ``desc_ready``, ``desc_data``, ``lane_valid``,
       ``lane_ready``, ``lane_header``, ``lane_data``, ``lane_last``,
       ``lane_half``
     - north to south
     - M4, M6
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in``, ``ring_out_valid``, ``ring_out``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - west to east
     - M5, M7
   * - south
     - none
     -
     -

Each bus runs least significant bit first. The side edges follow revision
A's north-edge rule: the pins are spread evenly over the core height less
0.5 um at each end, alternate between the two layers, and each stands on the
first free track of its layer at or past its share, at least 0.05 um from
the pin before it and clear of the core grid's straps of its layer. A pin
that a strap pushes past its share moves the pins after it too, so the last
pins of each side edge reach into the southern 0.5 um, down to 2.17 um above
the die's south edge on the east edge. The west edge has a pin every 0.20 um
and the east edge every 0.16 um. The 55 north pins stand in the middle of the
edge at revision A's west pitch of 0.6 um. Four of them (``ring_clk``,
``ring_in[1]``, ``ring_out[6]`` and ``scan_in[7]``) stand in line with the
north macros' own M5 straps, which end 2.1 um inside the die, and leave the
edge sideways. The pin file ``flow/wdu_square_pins.tcl`` is written by
``scripts/pins_square.tcl``.

Macros
~~~~~~

The ten macros stand in two rows of five, one flush with the north core edge
and one flush with the south, and the logic fills the band between them and
a west band of 16 um beside the intake pins. Each row holds two facing pairs
of one slice, bank 0 mirrored on the west and bank 1 on the east, and one
bank of slice 2 whose pins face the east band.

.. list-table::
   :header-rows: 1

   * - row
     - west to east (bank, slice)
   * - north
     - (0, 0) (1, 0), (0, 1) (1, 1), (0, 2)
   * - south
     - (0, 3) (1, 3), (0, 4) (1, 4), (1, 2)

A pair's buses leave through the 20.2 um channel that its pins face, which
holds rows of cells and opens onto the logic band, and the pair shares its
slice's write data, as revision A's pairs do. The arrangement was chosen at
placement over two others (run record *Square-slot derivative*). With bank 0
in the north row and bank 1 in the south, the buses were a little shorter
but all signal wiring 10% longer, since a bank's slices no longer share the
intake data, and the global route stage ended 11 gcell edges over capacity
against 1. With both rows back to back in the middle of the core, the read
buses were twice as long, the output handshakes lost 150 ps and the trial
global route was 626 edges over.

Each macro's x position is a multiple of 0.216 um for MY and 0.064 um past
one for R0, revision A's offset to the site grid and the M1 and M3 tracks,
at which the router reaches every pin. A strip of 2 um beside each pin edge
is kept from the global placement, to leave the pins' wires room.

Grid, hold, leakage and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is revision A's, with straps of the same widths and pitches, fed
where the top's M8 straps cross the M7 straps. Its static drop is 1.04% on
VDD at sign-off, inside the block's 1.5%. The hold method, the leakage stage
and the macro view without leakage are the compact derivative's, so each
macro counts at exactly 1.5 mW. The spare groups are the compact
derivative's, on a 5 by 5 grid over the square core, 24.3 um apart, which
keeps every logic cell within 30 um of each kind. The scan enable enters
through a port buffer in the rows below its north pin. The placement's
repair removes the trunk buffer that the enable stage sets, as it does in
revision A, so the port buffer drives the top branch 58.6 um away directly.

Sign-off extracts the layout again with its own extractor and times it in
its own timer, which read up to 3.1 ps less hold slack at FF than the flow's
timer on release 1.5's layout, most of it at macro write inputs. The routed
ECO therefore keeps 8.5 ps of hold by the flow's timer, the 5 ps margin of
the other layouts plus that offset rounded up to the half ps, and sign-off
reads at least 5 ps. The layout before the ECO is release 1.5's.

Differences from the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - square-slot derivative
   * - die
     - 193.32 x 82.08 um
     - 125.82 x 125.82 um, at most 128 um a side
   * - die area limit
     - 17,500 um\ :sup:`2`
     - 16,384 um\ :sup:`2`
   * - pins
     - revision A's: interfaces on the north edge, the rest on the west
     - intake west, outputs east, the rest north
   * - macros
     - one row on the south core edge
     - two rows on the north and south core edges
   * - spare cells
     - 32 groups, 8 by 4
     - 25 groups, 5 by 5

The function, the file list and its synthesis, the clocks, modes,
constraints, port budgets, the power bound, the share of static drop, the
routing layers, the Vt rule, the scan targets, the chains by clock gate, the
bench and its goals, and the interface document are the compact
derivative's.

64-word register file derivative
--------------------------------

The 64-word register file derivative ``wdu_rf64`` is the WDU for a third
chip of the family, whose register-file compiler builds two-port instances of
at most 64 words of 64 bits. It has the compact derivative's function (release
1.3's function with ring free lists), revision A's ports, clocks, modes and
port budgets, and revision A's north pins at their x coordinates, order and
layers, and it is signed off at 850 MHz to the compact derivative's limits
with a die area of at most 21,000 um\ :sup:`2` and no power bound. The
released layouts are unaffected by it: its wrapper, file list, constraints,
settings, floorplan script and pin file are files of its own.

Staging slices of two macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each staging slice is one wrapper with the ports of the base wrapper (128
entries of 64 bits, one read and one write a cycle) around two
``fakeregfile_64x64`` macros: half 0 holds entries 0 to 63 and half 1
entries 64 to 127. Address bit 6 steers the read enable and the write
enable to one half, and bits 5 to 0 go to both. A select register loads bit
6 of the read address on each read, at the edge at which the read half's
output register loads, and picks that half's read data. The read data
therefore holds between reads, as the base wrapper's does, and no cycle is
added: a read at edge n gives its data after edge n + 1 in both. The select
register, like the macros' output registers, is not reset, so the read data
of a slice is unknown until its first read. No control output depends on it,
since the issue passes read data to the lane outputs only for a beat that it
has read. The assertion that one entry is never read and written at one
edge is kept. Staging keeps 256 quads, and every figure and rule of the
interface document holds unchanged.

Outline and macros
~~~~~~~~~~~~~~~~~~

The core is revision A's 3,500 sites wide and 186 row pairs high
(189.00 x 100.44 um), and the die 193.32 x 104.76 um
(20,252.2 um\ :sup:`2`). The routed cells, taps and 20 macros of
234.08 um\ :sup:`2` fill 48.9% of that core. An outline of 187 row pairs,
sized from the compact derivative's cells and taps with about
230 um\ :sup:`2` for the read selection and write fan-out, routed at 48.6%,
0.1 points over the floor of the band, so the core was cut by one row pair. The die keeps revision A's origin,
so rows, tracks and straps keep revision A's offsets, and the north edge
rises by 6.48 um. Every north pin has revision A's layer, shape and x
coordinate on the raised edge, and the west pins keep revision A's order and
layers in the northern 40% of the die. The pin file
``flow/wdu_rf64_pins.tcl`` is written by ``scripts/pins.tcl``.

The macros stand at revision A's ten places on the south core edge, in five
facing pairs of columns, bank 0 mirrored on the west and bank 1 on the east,
slices west to east, header first. Each column holds a slice's lower half on
the core edge and its upper half 28.08 um above it. The macros' obstructions
on M1 to M4 are wide metal, which keeps 0.072 um from other wide metal, so
the upper half stands on the first M4 track past that gap. A column shares
its slice's write data and addresses, and its pins face the pair's 21.08 um
channel. The channels are kept from the global placement up to 18 um above
the upper macros' lower edge, past their data and address pins, as is a
strip of 4 um beside each pin edge, so that logic that joins two channels is
placed higher, where its wires cross on every horizontal layer, and not
beside those pins, where only M6 crosses a macro. Repair, hold and tie cells
may still stand in the kept parts. Each port's buffer is legalized at the
point of the core nearest its pin, so that no port net runs along the north
rows.

The arrangement was chosen at placement over a second row of upper halves
above a band of cells (run record *64-word register file derivative*): the
columns gave 15% shorter write and read buses and more slack on every port
path but the intake's.

Grid, hold, leakage and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is revision A's, with straps of the same widths and pitches over the
taller core and the macro straps over each of the 20 macros, fed where the
top's M8 straps cross the M7 straps. The requirements count each SRAM at
1.5 mW, so the 20 macros count 30 mW, and the macro view drops the kit's
internal power and leakage, as the compact derivative's does. The hold
method, the leakage stage and the scan chains by clock gate are the compact
derivative's. The routed ECO keeps 8.5 ps of hold by the flow's timer, as
the square's does (section *Square-slot derivative*). The spare groups are the compact derivative's, on an
8 by 5 grid over the taller core.

Differences from the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - 64-word register file derivative
   * - staging slice
     - one ``fakeregfile_128x64``
     - two ``fakeregfile_64x64`` behind the same wrapper ports
   * - constraints
     - revision A's, derating ``fakeregfile_128x64``
     - its own pair, the same but derating ``fakeregfile_64x64``
   * - die, in revision A's frame
     - (0, 16.20) to (193.32, 98.28) um
     - (0, 0) to (193.32, 104.76) um
   * - die area limit
     - 17,500 um\ :sup:`2`
     - 21,000 um\ :sup:`2`
   * - power limit
     - 29.5 mW on the workload at TT
     - none
   * - macros
     - one row of ten on the south core edge
     - ten columns of two on the south core edge
   * - spare cells
     - 32 groups, 8 by 4
     - 40 groups, 8 by 5

The function and its bench, the ports, clocks, modes, uncertainty, on-chip
variation, port budgets, the share of static drop, the routing layers, the
Vt rule, the scan targets and the interface document are the compact
derivative's.
