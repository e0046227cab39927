WDU interface
=============

This document states what is seen at the WDU's ports and registers, fully
enough to verify the block from. The function behind it is in the *WDU
specification*.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``, and all
ring ports on the rising edge of ``ring_clk``. A valid/ready transfer
completes at an edge where both are high. Once the block raises a valid, it
holds the valid and its data until the transfer completes, except that a core
reset drops it. The intake takes a beat only at an edge where ``quad_valid``
and ``quad_ready`` are both high, and a beat that has not been taken may be
changed or withdrawn.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns (1.0 ns in the 1 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``quad_valid``
     - in
     - 1
     - intake beat valid
   * - ``quad_ready``
     - out
     - 1
     - intake beat accepted
   * - ``quad_header``
     - in
     - 96
     - slot 0 header in [47:0], slot 1 in [95:48]
   * - ``quad_bary``
     - in
     - 512
     - slot 0 barycentrics in [255:0], slot 1 in [511:256]
   * - ``fb_valid``
     - in
     - 1
     - feedback sample valid (no ready)
   * - ``fb_occupancy``
     - in
     - 16
     - shader array occupancy
   * - ``fb_divergence``
     - in
     - 16
     - shader array divergence
   * - ``desc_valid``
     - out
     - 1
     - descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - descriptor accepted
   * - ``desc_data``
     - out
     - 96
     - launch descriptor
   * - ``lane_valid``
     - out
     - 1
     - lane beat valid
   * - ``lane_ready``
     - in
     - 1
     - lane beat accepted
   * - ``lane_header``
     - out
     - 96
     - header of position 2\ *k* in [47:0], of position 2\ *k* + 1 in [95:48]
   * - ``lane_data``
     - out
     - 512
     - barycentrics of position 2\ *k* in [255:0], of 2\ *k* + 1 in [511:256]
   * - ``lane_last``
     - out
     - 1
     - last beat of a wave
   * - ``lane_half``
     - out
     - 1
     - beat of the second half (beats 4 to 7) of a wave64
   * - ``ring_in_valid``
     - in
     - 1
     - ring byte valid
   * - ``ring_in``
     - in
     - 8
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring byte valid
   * - ``ring_out``
     - out
     - 8
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

The parameter ``WAVE_SLOTS`` (10 to 16, default 16) sets the rows of the
closed-wave table and changes no port.

Header word
-----------

Each quad carries a 48-bit header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - coverage, one bit a pixel
   * - 15:4
     - x position of the quad
   * - 27:16
     - y position of the quad
   * - 39:28
     - primitive tag
   * - 47:40
     - draw tag

A slot whose coverage is zero is empty. It is not staged, takes no lane, and
its other bits are ignored. A beat with two empty slots is accepted and
carries no quad. Each quad also carries 256 bits of FP32 center
barycentrics, which the block stores and returns unchanged.

Descriptor
----------

One descriptor leaves for each wave.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - lane mask: coverage of position *p* in bits 4\ *p* + 3 to 4\ *p*, zero
       for empty positions and for positions 8 to 15 of a wave32
   * - 64
     - width: 1 for wave64, 0 for wave32
   * - 69:65
     - number of non-empty positions, 1 to 16
   * - 77:70
     - draw tag of the lowest non-empty position
   * - 93:78
     - wave sequence number, 0 for the first wave after a core reset, counting
       up by one a wave and wrapping at 65,536
   * - 95:94
     - zero

Lane beats
----------

A wave32 leaves in exactly four beats and a wave64 in exactly eight, whatever
positions are empty. Beat *k* carries positions 2\ *k* and 2\ *k* + 1. An
empty position carries an all-zero header (so zero coverage) and all-zero
barycentrics. ``lane_last`` is high on the last beat, and ``lane_half`` is
high on beats 4 to 7 of a wave64, which form its second 32-lane half.

Waves leave in the order in which they closed, on both links. The first beat
of a wave is valid only in cycles after the edge that accepted its
descriptor. The descriptor of the next wave may be presented and accepted
while beats of earlier waves are still outstanding.

Ring protocol
-------------

The ring carries bytes. Every valid byte at ``ring_in`` leaves at
``ring_out`` one ring cycle later, modified as below. A packet is two bytes,
a command byte and a data byte. Bytes alternate between command and data,
counting from the first valid byte after a ring reset, and gaps of any length
may separate them.

.. list-table::
   :header-rows: 1

   * - command bits
     - field
   * - 7
     - 1 for a write, 0 for a read
   * - 6:4
     - hop count
   * - 3:0
     - register address

A node that receives a command with hop count 0 executes it. A write loads
the data byte into the addressed register, and a write to a read-only or
unused address is ignored. A read replaces the forwarded data byte by the
register's value. Every node forwards the command byte with its hop count
decremented by one modulo 8. The node next to the ring master therefore
answers hop count 0, and a packet passes at most seven more nodes before its
hop count could reach 0 again.

Ring registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0
     - ``ID``
     - RO
     - 0x57
     - block identifier
   * - 0x1
     - ``MODE``
     - RW
     - 0x00
     - [1:0] width mode (0 auto, 1 wave32, 2 wave64, 3 auto in the base
       function or divergence alone in the changed one), [7:2] read as 0
   * - 0x2
     - ``OCC_LO``
     - RW
     - 0x00
     - occupancy threshold [7:0]
   * - 0x3
     - ``OCC_HI``
     - RW
     - 0xC0
     - occupancy threshold [15:8]
   * - 0x4
     - ``DIV_LO``
     - RW
     - 0x00
     - divergence threshold [7:0]
   * - 0x5
     - ``DIV_HI``
     - RW
     - 0x40
     - divergence threshold [15:8]
   * - 0x8
     - ``WAVES_LO``
     - RO
     - 0x00
     - waves launched since the core reset, [7:0]
   * - 0x9
     - ``WAVES_HI``
     - RO
     - 0x00
     - waves launched since the core reset, [15:8]
   * - 0xA
     - ``FLAGS``
     - RO
     - 0x00
     - [0] an open wave is present, [1] every staging entry is free, [7:2]
       zero. An entry leaves its free list at its quad's SRAM write and
       returns when its beat is read. Bit 0 is set at the allocation, one
       edge before the write, so ``FLAGS`` reads 0x03 for one cycle as the
       first quad of a wave enters an empty block.
   * - others
     - 
     - RO
     - 0x00
     - 

A wave counts as launched when its descriptor is accepted, and the count
wraps at 65,536, as the sequence number does. The status registers show the
last status word that the ring node has received, which the core refreshes
continuously, so a read returns a value at most 12 ring periods old. All
three status registers come from one status word. A ring reset clears them to
0x00, and the first word captured after it is one that the core loaded
before the reset, because the core holds its request and word until they
are acknowledged. Within 12 ring periods after a ring reset ends, a status
read may therefore return 0x00 or a word from before the reset.

The threshold and mode registers are copied into the core. The core's copy
changes all its bits at one ``clk`` edge, within 12 ring periods of the ring
write. A 16-bit threshold is written as two bytes, so between the two writes
the core may use the half-written value.

Collisions and their outcomes
-----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one staging entry in one cycle
     - cannot happen. An entry is written two edges after its intake edge,
       read no earlier than the next edge, and reused only after its read.
   * - two quads of one beat in one bank
     - cannot happen. The allocator leaves an empty position in slot 1's wave
       instead (the only case is slot 1 opening a wave after a 32-to-64 close
       that followed slot 0 at an even position).
   * - draw boundary and width change in one beat
     - both boundaries of a beat take the same width. A width change in slot
       0 is applied before slot 1 is placed, and slot 1 then lands in the new
       open wave.
   * - a beat that closes two waves
     - both are written to the table in close order and leave in that order.
   * - ring write of a threshold while the core samples it
     - the core uses either the whole old set or the whole new set in any
       cycle. A width decision in the cycle of the change uses the old set.
   * - ring write while a threshold transfer is in flight
     - the written value is sent by the next transfer.
   * - core reset during a lane transfer
     - ``lane_valid``, ``desc_valid`` and ``quad_ready`` fall at the edge at
       which the synchronized reset rises. The wave in flight is cut off with
       no ``lane_last``, and its descriptor is not sent again.
   * - core reset during a status transfer
     - the ring keeps the last complete status word. The first status word
       after the reset reaches the ring no earlier than 40 ``clk`` cycles
       after the reset ends.
   * - core reset shorter than a ring period
     - the core's threshold copy returns to the defaults and then receives
       the ring's current set within 12 ring periods.
   * - ring reset during a threshold transfer
     - the core captures the held word unchanged or not at all, and then
       receives the default set.
   * - descriptor and its lane beats
     - the descriptor is accepted first. With ``desc_ready`` low the lane
       link waits even if ``lane_ready`` is high.
   * - feedback sample and a draw's first quad
     - the draw accepted at intake edge *a* uses the feedback registered at
       edge *a* - 1 or earlier.

Reset behaviour at the ports
----------------------------

.. list-table::
   :header-rows: 1

   * - event
     - seen at the ports
   * - ``rst_n`` falls
     - at the second (or third) ``clk`` edge, ``quad_ready``, ``desc_valid``
       and ``lane_valid`` fall and stay low while ``rst_n`` is low
   * - ``rst_n`` rises
     - at the second (or third) ``clk`` edge, ``quad_ready`` rises, and a beat
       offered in that cycle is accepted. The next wave's sequence number is 0.
   * - ``rst_n`` low for less than three periods
     - not supported. The reset may be missed.
   * - ``ring_rst_n`` falls
     - a byte sampled at the second (or third) ``ring_clk`` edge is still
       forwarded. From the third (or fourth) edge until the reset ends,
       ``ring_out_valid`` is low and ring bytes are dropped. Core ports are
       not affected.
   * - ``ring_rst_n`` rises
     - a byte sampled at the second (or third) ``ring_clk`` edge is dropped,
       and the next valid byte is taken as a command byte. The registers hold
       their defaults, and the core's threshold copy holds them within 12
       ring periods.
   * - ``ring_rst_n`` low for less than three ``ring_clk`` periods
     - not supported. The reset may be missed.

Scan
----

With ``scan_en`` high, ``scan_in[i]`` shifts into chain *i* on each rising
edge of the chain's clock, and ``scan_out[i]`` shows the chain's last
flip-flop. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``.
Each chain's inversion parity is recorded with the stitched netlist.
