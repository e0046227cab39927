The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately bad input
and seen to fail. The bad inputs were made in scratch folders under
``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl``
     - ``lane_half`` moved to the south edge
     - FAIL pins: the south edge holds 1 pins, such as lane_half
   * - ``scripts/check_floorplan.tcl``
     - a macro turned to R0 and ``clk`` moved low on the west edge
     - FAIL on keep-outs, pins and macros
   * - ``scripts/check_floorplan.tcl``
     - a broken chain, a missing chain table, a utilization target of 15%
     - each fails its own item
   * - ``scripts/check_floorplan.tcl``
     - a revision B macro one track too high, and one off the M4 tracks
     - FAIL macros, each time
   * - ``scripts/compare_pins.py``
     - revision B's DEF with ``scan_out[15]`` moved by one M4 track, and
       with a north pin moved by one M5 track
     - FAIL, 1 north or west pins differ, exit 1, each time
   * - ``scripts/check_handoff_pins.py``
     - the cases in ``tests/cases/handoff_pins/``: a pin moved by 0.048 um
       in the abstract, a pin on the wrong layer in the DEF, a pin missing
       from the abstract, and an abstract left in the DEF's frame
     - FAIL, 1, 1, 1 and 5 mismatches, exit 1 each time (``make
       handoff-pin-cases``, which CI runs); revision B's abstract as the
       router writes it fails with 1,409 mismatches
   * - ``scripts/lef_frame.py``
     - an abstract with ORIGIN 0 1, a RECT with MASK or ITERATE, a die
       polygon, a DEF without a die area
     - FAIL, exit 1, each time
   * - ``scripts/handoff_manifest.py``
     - a missing sign-off report, a report without a verdict, an empty
       folder, a commit that is not a hash
     - FAIL, exit 1, no manifest written, each time
   * - ``scripts/gds_frame.py``
     - a DEF without a die area, a top cell name that the GDS lacks
     - exit 0 with no message, until the script gave its status as a
       number (KLayout takes ``sys.exit`` with a message as 0); then FAIL,
       exit 1, each time. ``scripts/stream_gds.py`` had the same fault and
       got the same fix.
   * - ``scripts/check_vt.tcl``
     - half the LVT and RVT cells of the routed block swapped to SLVT
     - FAIL vt: SLVT 18825 of 37638 cells, 50.0%, over 32%
   * - ``scripts/clock_report.tcl``
     - a database with no clock tree
     - fails
   * - ``scripts/feed_points.tcl``
     - a database with no VSS straps
     - fails
   * - scan shift simulation
     - chain 6's second scan input tied low, ``scan_in[3]`` and ``[4]`` swapped
     - FAIL on chains 3, 4 and 6; the other 13 pass
   * - scan shift simulation
     - a chain table with wrong lengths and a flipped parity
     - FAIL on the three chains concerned
   * - scan shift simulation
     - revision A's final netlist with the scan enable of
       ``u_allocator.buffer_coverage[0][0]`` tied to 0
     - FAIL on chain 9, 390 mismatches; the other 15 pass (record *Revision
       A's final netlist in the scan shift simulation, and the bench at ten
       rows*)
   * - scan shift and four-state reset simulations
     - no netlist named
     - FAIL, no netlist named, each time
   * - four-state reset simulation
     - the routed netlist with the reset of the ``lane_valid`` register cut
     - ``lane_valid`` unknown in 398 of 400 samples, FAIL
   * - four-state reset simulation
     - the RTL with that reset deleted
     - FAIL
   * - equivalence (``make equivalence``)
     - the synthesized netlist with one AND2 changed to OR2
     - FAILED, exit 1, the gate and ``ring_out[2]`` named
   * - equivalence
     - the same netlist with a 20 s budget
     - FAILED, printed as no answer
   * - flow stage checks
     - an unmatched port in the SDC, a missing output delay, overlapping,
       off-track, outside and wrongly turned macros, a disconnected supply
       pin, removed macro and rail vias
     - each stage exits non-zero
   * - testbench checker
     - six port-level plants (a handshake during reset, a descriptor bit
       flipped while held, ``quad_ready`` low after reset, a ring byte
       corrupted, a lane beat swallowed, a descriptor hidden)
     - each caught (core_reset, backpressure, core_reset, ring_reset,
       workload, latency)
