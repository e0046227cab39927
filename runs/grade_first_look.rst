1 GHz grade, first look
=======================

The frozen RTL was synthesized at the 1.0 ns period, swapped, stitched and
placed on revision B's floorplan (193.32 x 89.10 um, revision B's pins) with
the flow as it stood for release 1.0, with no setting of its own beyond the
outline. Commands: ``make place GRADE=1GHZ``, then ``make path-classes
GRADE=1GHZ`` on the placed database. The flow was then run on to the routed
database unchanged (``make final GRADE=1GHZ``) to see where it lands.

Synthesis
---------

Synthesis gave 27,088 cells (8,766 flip-flops, 28 clock gates), 7,095.1 um2
with the macros, against 27,156 cells at 850 MHz, all LVT but the 28 RVT
clock gates. Its own estimate of the layout missed the clock by 66 ps, on the
path from the core reset synchronizer through the reset gate to
``quad_ready``::

   Note: [FLOW-040] 27088 cells, 8766 of them registers, area 7095.1; the clock of 1000 ps is missed by 66 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_core_reset_sync.stage2_q$_DFF_P_/QN to quad_ready

That path has one buffer and two gates. The placement showed it at +147.8 ps
(to ``desc_valid``), so the estimate's miss came from its reading of the
output budget and not from the path.

Placement
---------

The placed design holds 32,048 cells without taps, 51% of the core as the
router counts it. With ideal clocks, setup at SS is met by 115.1 ps and hold
at FF by 4.8 ps after 471 hold buffers. The global route over the placement
left a total overflow of 6 tracks, all on M6. Six gcell edges each carry one
wire more than the capacity that the 25% routing adjustment leaves, and the
router found free tracks on every one of them. The congestion report of this
placement, which lists the edges, was not kept.

Worst setup path of each class at SS in ``func``, from
``scripts/path_classes.tcl`` on the placed database (placement parasitics,
ideal clocks). Depth is the count of cells that are not buffers or inverters,
then of all cells, after the launching register. The wire share is the net
delay over the path's data delay. The timer counts the wire's load inside
each driving cell's delay, so the share shows only the wires' own
resistance and reads low.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - depth
     - wire share
     - hold buffers
     - worst path
   * - input to register
     - +119.8
     - 8 / 11
     - 0.3%
     - 0
     - ``lane_ready`` to ``u_issue.launch_credit[4]``
   * - register to register
     - +133.3
     - 8 / 12
     - 1.9%
     - 0
     - ``u_allocator.first_close`` to ``u_wave_queue.occupied[4]``
   * - register to output
     - +115.1
     - 1 / 2
     - 7.9%
     - 0
     - ``u_intake.ready`` to ``quad_ready``
   * - into the SRAM macros
     - +257.4
     - 1 / 8
     - 2.8%
     - 0
     - ``u_staging.g_bank[0].g_slice[2].swap`` to the macro's ``wdata_in[55]``
   * - out of the SRAM macros
     - +605.9
     - 1 / 1
     - 7.0%
     - 0
     - bank 1 slice 1 macro to ``u_issue.capture_data[305]``
   * - through the clock gates
     - +285.5
     - 3 / 4
     - 0.8%
     - 0
     - ``desc_ready`` to the enable of ``u_issue.u_descriptor_gate``

The next paths of each class lie within 30 ps of the worst: the credit and
closed-wave counters behind ``lane_ready`` and ``desc_ready``, the allocator's
close flags into the wave queue, and the reset gates on ``desc_valid`` and
``lane_valid`` (+147.8 and +158.0 ps). No class fails, and the two port
classes and the register-to-register class are within 20 ps of each other, so
no single class sets the period.

The flow run on
---------------

The same flow, run on from this placement to the routed database, met the
period with the tree built and the wires extracted:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - hold buffers added
   * - placement, ideal clocks
     - +115.1
     - +4.8
     - 471
   * - clock tree, after repair
     - +70.4
     - +5.4
     - 5,011
   * - global route, after repair
     - +60.8
     - +5.7
     - 583
   * - routed and extracted, final
     - +56.0
     - +5.2
     - 6,065 in all, 483.9 um2

The global route of this run left 8 gcell edges over the adjusted capacity,
all on M6 and each by one track, and 6 after the repair, each by one track.
The router found free tracks on all of them. The route after the repair
gives no count by layer, and its congestion report and route guides were not
kept, so the layer of those 6 edges is not known.

The final database holds 37,801 cells without taps (SLVT 0.1%), 54.36% of the
core, with no router violation, and the routed ECO had nothing to repair. Of
its 6,065 hold cells (4,633 ``BUFx2``, 1,432 ``BUFx4``, 5.6% of the cell
area), 3,041 pad scan inputs, 973 gate inputs in front of data inputs, 940
intake data inputs behind their port buffers, 898 macro inputs and 179 other
data inputs, counted by where each chain of hold cells ends in the final
netlist. Release 1.0 had 6,049 (485.4 um2) in revision A and 5,894
(469.9 um2) in revision B.
The worst routed path of each class, from the same script on the final
database and its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - hold buffers on the path
     - worst path
   * - input to register
     - +56.0
     - 1 (29.6 ps)
     - ``lane_ready`` to ``u_issue.launch_credit[3]``
   * - register to register
     - +83.8
     - 0
     - ``u_intake.beat_header[43]`` to ``u_allocator.first_fill[0]``
   * - register to output
     - +100.5
     - 0
     - ``u_intake.ready`` to ``quad_ready``
   * - into the SRAM macros
     - +83.3
     - 5 (173.4 ps)
     - ``u_staging.g_bank[1].g_slice[3].swap`` to the macro's ``wdata_in[4]``
   * - out of the SRAM macros
     - +549.8
     - 0
     - bank 1 slice 4 macro to ``u_issue.capture_data[464]``
   * - through the clock gates
     - +85.6
     - 0
     - ``lane_ready`` to the enable of ``u_issue.u_output_gate``

So the grade met 1.0 ns at its first routing, and the classes that lost most
between placement and the routed block are the two that carry hold buffers.
The worst path of all is an input path with a hold buffer of 29.6 ps on it,
and the worst path into the macros carries five (173.4 ps), which cost it
174 ps of the 257 ps that it had at placement. That is where closure starts.
The sign-off was not run on this layout.
