Runs
====

Each row is a run that reached the stage named. Setup is at SS in func and
hold at FF, in ps. Area is that of the cells and macros, with taps where the
flow reports it and without them where the sign-off does. Overflow is the
global router's own total, in tracks over the capacity left by the layer
adjustment, after the repair at the global route stage (for a placement,
over its trial route). In every run that the router's figure is given for,
each such edge had free tracks left. The rows up to release 1.0 were written
as 0 because no edge was over its full capacity, and their logs were not
kept, so the router's own figure for them is not known. Records of the runs
that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router DRC
     - area (um2)
     - record
   * - first synthesis
     - 28bea2b
     - synthesis
     - +27.2 (ideal)
     - 0
     - 
     - 
     - 
     - 7,087
     - synthesis_size
   * - first placement, 210 x 105
     - 28bea2b
     - placement
     - +219.4
     - 0
     - +5.5
     - 11 edges (estimate)
     - 
     - 8,208
     - first_placement
   * - outline trial, 182.52 x 91.80
     - 28bea2b
     - final
     - 
     - 
     - 
     - 0
     - 
     - 8,703
     - outline
   * - first routed block, 189.00 x 93.96
     - d8cc9c9
     - final
     - +219.6
     - 0
     - +4.3
     - 0
     - 0
     - 8,699
     - first_route
   * - first whole sign-off
     - 3630451
     - sign-off
     - +242.9
     - 0
     - +5.3
     - 0
     - 0
     - 8,658
     - signoff_first
   * - revision A signed off
     - 0453a80
     - sign-off
     - +242.9
     - 0
     - +5.3
     - 0
     - 0
     - 8,658
     - signoff_pass
   * - revision B signed off
     - 20457eb
     - sign-off
     - +171.3
     - 0
     - +7.6
     - 0
     - 0
     - 8,723
     - revb_signoff
   * - scan enable timed in shift, revision A's layout of 0453a80
     - f77cf75
     - sign-off slack, electrical
     - +242.9
     - 0
     - -153.8 (shift, SS)
     - 0
     - 0
     - 8,658
     - scan_enable
   * - scan enable timed in shift, revision B's layout of 20457eb
     - f77cf75
     - sign-off slack, electrical
     - +171.3
     - 0
     - -132.1 (shift, SS)
     - 0
     - 0
     - 8,723
     - scan_enable
   * - enable tree, revision A
     - f77cf75
     - sign-off slack, electrical, crossings
     - +152.6
     - 0
     - +7.3
     - 0
     - 0
     - 8,753
     - scan_enable
   * - enable tree, revision B
     - f77cf75
     - sign-off slack, electrical, crossings, frozen
     - +177.6
     - 0
     - +5.6
     - 0
     - 0
     - 8,767
     - scan_enable
   * - both revisions signed off with the enable tree, revision A
     - 6cd683d
     - sign-off
     - +152.6
     - 0
     - +7.3
     - 0
     - 0
     - 8,680
     - scan_enable
   * - both revisions signed off with the enable tree, revision B
     - 6cd683d
     - sign-off
     - +177.6
     - 0
     - +5.6
     - 0
     - 0
     - 8,700
     - scan_enable
   * - release 1.0, revision A
     - c23b246
     - sign-off
     - +152.6
     - 0
     - +7.3
     - 0
     - 0
     - 8,680
     - release_1_0
   * - release 1.0, revision B
     - c23b246
     - sign-off
     - +177.6
     - 0
     - +5.6
     - 0
     - 0
     - 8,700
     - release_1_0
   * - 1 GHz grade, first look: synthesis
     - 1be5aff
     - synthesis
     - -7.7 (ideal)
     - 
     - 
     - 
     - 
     - 7,095
     - grade_first_look
   * - 1 GHz grade, first look: placement
     - 1be5aff
     - placement
     - +115.1
     - 0
     - +4.8
     - 6
     - 
     - 8,218
     - grade_first_look
   * - 1 GHz grade, first look: routed
     - 1be5aff
     - final
     - +56.0
     - 0
     - +5.2
     - 6
     - 0
     - 8,710
     - grade_first_look
   * - 1 GHz grade, step 1: hold after the tree
     - after 1be5aff
     - final
     - +75.9
     - 0
     - +7.8
     - 4
     - 0
     - 8,848
     - grade_closure
   * - 1 GHz grade, step 2: delay cells in hold repair
     - after 1be5aff
     - final
     - +45.0
     - 0
     - +7.8
     - 2
     - 0
     - 8,651
     - grade_closure
   * - 1 GHz grade, step 3: chains by clock gate
     - after 1be5aff
     - final
     - +82.4
     - 0
     - +9.9
     - 1
     - 0
     - 8,550
     - grade_closure
   * - 1 GHz grade, step 4: step 3 and step 2
     - after 1be5aff
     - final
     - +58.1
     - 0
     - +5.9
     - 1
     - 0
     - 8,382
     - grade_closure
   * - 1 GHz grade, step 5: delay cells at a 300 ps margin
     - after 1be5aff
     - final
     - +74.5
     - 0
     - +9.7
     - 8
     - 0
     - 8,451
     - grade_closure
   * - 1 GHz grade, step 6: delay cells by script
     - 028a261
     - final
     - +59.8
     - 0
     - +5.8
     - 13
     - 0
     - 8,398
     - grade_closure
   * - 1 GHz grade, step 7: delay cells at their pins
     - 6c176fe
     - final
     - +62.9
     - 0
     - +9.4
     - 4
     - 0
     - 8,448
     - grade_closure
   * - 1 GHz grade, step 8: delay cells aimed 10 ps past the margin
     - after 6c176fe
     - final
     - +64.9
     - 0
     - +10.3
     - 1
     - 0
     - 8,463
     - grade_closure
   * - 1 GHz grade, first sign-off
     - bef1c57
     - sign-off (power, ir, record failed on the configuration)
     - +58.3
     - 0
     - +5.6
     - 0
     - 0
     - 8,330
     - grade_signoff
   * - 1 GHz grade, sign-off
     - e4b0972
     - sign-off
     - +58.8
     - 0
     - +8.9
     - 4
     - 0
     - 8,381
     - grade_signoff
   * - release 1.1, revision A
     - ec09e01
     - sign-off
     - +152.6
     - 0
     - +7.3
     - 14
     - 0
     - 8,680
     - release_1_1
   * - release 1.1, revision B
     - ec09e01
     - sign-off
     - +177.6
     - 0
     - +5.6
     - 6
     - 0
     - 8,700
     - release_1_1
   * - release 1.1, 1 GHz grade
     - ec09e01
     - sign-off
     - +58.8
     - 0
     - +8.9
     - 4
     - 0
     - 8,381
     - release_1_1
   * - revision B, 40 spare groups
     - after 7e412f4
     - routed
     - +151.3
     - 0
     - +9.3
     - 
     - 0
     - 8,915
     - spare_cells
   * - revision B, 32 spare groups
     - 169161e
     - routed
     - +168.6
     - 0
     - +9.3
     - 5
     - 0
     - 8,888
     - spare_cells
   * - 1 GHz grade, 40 spare groups
     - after 7e412f4
     - routed
     - +65.4
     - 0
     - +5.2
     - 
     - 0
     - 8,510
     - spare_cells
   * - 1 GHz grade, 32 spare groups
     - 169161e
     - routed
     - +60.3
     - 0
     - +9.5
     - 2
     - 0
     - 8,570
     - spare_cells
   * - revision B with spares, sign-off
     - after f8331ca
     - sign-off
     - +171.3
     - 0
     - +8.5
     - 5
     - 0
     - 8,821
     - spare_cells
   * - 1 GHz grade, 64 spare groups
     - c76380f
     - sign-off
     - +57.4
     - 0
     - +9.1
     - 7
     - 0
     - 8,515
     - spare_cells
   * - metal-only trial on revision B
     - after f8331ca
     - sign-off
     - +173.5
     - 0
     - +8.5
     - 
     - 0
     - 8,821
     - eco_trial
   * - release 1.2, revision A
     - 7b294e7
     - sign-off
     - +152.6
     - 0
     - +7.3
     - 14
     - 0
     - 8,680
     - release_1_2
   * - release 1.2, revision B
     - 7b294e7
     - sign-off
     - +171.3
     - 0
     - +8.5
     - 5
     - 0
     - 8,821
     - release_1_2
   * - release 1.2, 1 GHz grade
     - 7b294e7
     - sign-off
     - +57.4
     - 0
     - +9.1
     - 7
     - 0
     - 8,515
     - release_1_2
   * - release 1.2, metal-only trial on revision B
     - 7b294e7
     - sign-off
     - +173.5
     - 0
     - +8.5
     - 
     - 0
     - 8,821
     - release_1_2
   * - width mode 3 change on revision B, partial sign-off
     - after 78ded53
     - sign-off, logic to decks
     - +171.2
     - 0
     - +8.5
     - 
     - 0
     - 8,821
     - mode3_change
   * - width mode 3 change on the 1 GHz grade, partial sign-off
     - after 78ded53
     - sign-off, logic to decks
     - +57.4
     - 0
     - +9.1
     - 
     - 0
     - 8,515
     - mode3_change
   * - release 1.3, revision B changed (width mode 3)
     - 9ec2169
     - sign-off
     - +171.2
     - 0
     - +8.5
     - 
     - 0
     - 8,821
     - release_1_3
   * - release 1.3, 1 GHz grade changed (width mode 3)
     - 75a8cb3, 9ec2169
     - sign-off
     - +57.4
     - 0
     - +9.1
     - 
     - 0
     - 8,515
     - release_1_3

   * - compact derivative, first look, 152 row pairs
     - 9836915 (working tree)
     - final
     - +108.7
     - 0
     - +9.3
     - 
     - 0
     - 7,299
     - compact_derivative
   * - compact derivative, leakage stage before the tree, 146 row pairs
     - 9836915 (working tree)
     - final
     - +247.5
     - 0
     - +9.6
     - 
     - 0
     - 7,225
     - compact_derivative
   * - compact derivative, 144 row pairs
     - 9836915 (working tree), the same files again at 785ec3a
     - final
     - +194.7
     - 0
     - +12.5
     - 12 tracks
     - 0
     - 7,242
     - compact_derivative
   * - compact derivative, sign-off with ``--record``
     - 785ec3a
     - sign-off
     - +215.7
     - 0
     - +9.9
     - 
     - 0
     - 7,179
     - compact_derivative
   * - release 1.4, compact derivative
     - 6244b08
     - sign-off
     - +215.7
     - 0
     - +9.9
     - 
     - 0
     - 7,179
     - release_1_4
   * - square-slot derivative, first route, macros on the site grid
     - 2540328 (working tree)
     - route (extraction stopped)
     - +237.6 (global route)
     - 0
     - +7.1 (global route)
     - 1 edge
     - 672
     - 
     - square_derivative
   * - square-slot derivative, macros unrounded / on the M4 pitch
     - 2540328 (working tree)
     - route
     - 
     - 
     - 
     - 13 / 17 edges
     - 1,028 / 1,365
     - 
     - square_derivative
   * - square-slot derivative, revision A's macro offsets, 18 um channels
     - 2540328 (working tree)
     - route
     - +226.5
     - 0
     - +4.6
     - 9 edges
     - 0
     - 
     - square_derivative
   * - square-slot derivative, 2 um pin-edge keep-outs, 20.2 um channels
     - 2540328 (working tree)
     - route
     - +193.7
     - 0
     - +5.7
     - 1 edge
     - 0
     - 
     - square_derivative
   * - square-slot derivative, 3 um keep-outs
     - 2540328 (working tree)
     - route
     - +227.1
     - 0
     - +1.8
     - 2 edges
     - 0
     - 
     - square_derivative
   * - square-slot derivative, pin edges in open gcells (18 / 20.2 um channels)
     - 2540328 (working tree)
     - route
     - +245.0 / +245.0
     - 0
     - +0.3 / +5.6
     - 5 / 18 edges
     - 0
     - 
     - square_derivative
   * - square-slot derivative, 100 congestion rounds (18 / 20.2 um channels)
     - 2540328 (working tree)
     - route
     - +226.5 / +193.7
     - 0
     - +4.6 / +5.7
     - 9 / 1 edges
     - 0
     - 
     - square_derivative
   * - square-slot derivative, one mask tie cell a macro (18 / 20.2 um channels)
     - 2540328 (working tree)
     - route
     - +227.8 / +194.6
     - 0
     - +2.0 / -0.7
     - 7 / 3 edges
     - 0
     - 
     - square_derivative
   * - square-slot derivative, committed flow
     - 3d55405
     - final
     - +193.7
     - 0
     - +5.7
     - 1 edge
     - 0
     - 7,241
     - square_derivative
   * - square-slot derivative, sign-off
     - 3d55405 (flow)
     - sign-off
     - +219.8
     - 0
     - +4.3
     - 
     - 0
     - 7,158
     - square_derivative
   * - release 1.5, square-slot derivative
     - 4f4e017
     - sign-off
     - +219.8
     - 0
     - +4.3
     - 
     - 0
     - 7,158
     - release_1_5
   * - 64-word derivative, ``slice_columns``, 2 um keep-outs
     - ca20788 (tree)
     - placement
     - +224.3
     - 0
     - -0.9
     - 16 (trial)
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, ``two_rows``, 2 um keep-outs
     - ca20788 (tree)
     - placement
     - +186.4
     - 0
     - -4.5
     - 17 (trial)
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, first global route stage
     - ca20788 (tree)
     - global route (stopped)
     - 
     - 
     - 
     - 6 edges
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, placement density 0.75
     - ca20788 (tree)
     - global route (stopped)
     - 
     - 
     - 
     - 14 edges
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, 4 um keep-outs, halves 28.032 um apart
     - ca20788 (tree)
     - final
     - +246.5
     - 0
     - +10.2
     - 1 edge
     - 10
     - 9,291
     - rf64_derivative
   * - 64-word derivative, ``two_rows``, 3 um routing band
     - ca20788 (tree)
     - global route (stopped)
     - 
     - 
     - 
     - 6 edges
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, halves 28.08 um apart, 4 um keep-outs
     - ca20788 (tree)
     - global route (stopped)
     - 
     - 
     - 
     - 13 edges
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, channels kept to the macros' top
     - f33fa4b
     - final
     - +202.2
     - 0
     - +12.2
     - 6 edges
     - 0
     - 9,275
     - rf64_derivative
   * - 64-word derivative, the same, sign-off
     - f33fa4b
     - sign-off
     - +198.3
     - 0
     - +11.8
     - 
     - 0
     - 9,187
     - rf64_derivative
   * - 64-word derivative, channels kept 18 um
     - f33fa4b (tree)
     - global route (stopped)
     - 
     - 
     - 
     - 10 edges
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, port buffers at pins, full / 18 um keep-out
     - f85117d (tree)
     - global route (stopped)
     - 
     - 
     - 
     - 4 / 1 edges
     - 
     - 
     - rf64_derivative
   * - 64-word derivative, 186 row pairs, committed flow
     - 5f06c1d
     - final
     - +162.3
     - 0
     - +11.6
     - 2 edges
     - 0
     - 9,276
     - rf64_derivative
   * - 64-word derivative, sign-off
     - 5f06c1d (flow)
     - sign-off
     - +166.4
     - 0
     - +10.6
     - 
     - 0
     - 9,189
     - rf64_derivative
   * - square-slot derivative, ECO hold margin 8.5 ps, slack check
     - f7c1eec (flow)
     - sign-off (slack)
     - +219.3
     - 0
     - +11.6
     - 
     - 
     - 
     - release_1_6
   * - release 1.6, 64-word derivative
     - fe550e2
     - sign-off
     - +166.4
     - 0
     - +10.6
     - 2 edges
     - 0
     - 9,189
     - release_1_6
   * - release 1.6, square-slot derivative
     - fe550e2
     - sign-off
     - +219.3
     - 0
     - +11.6
     - 1 edge
     - 0
     - 7,202
     - release_1_6
   * - revision A rebuilt, scan shift of its final netlist
     - d98166c
     - sign-off
     - +152.6
     - 0
     - +7.3
     - 0
     - 0
     - 8,680
     - final_netlist_checks

.. toctree::

   synthesis_size
   first_placement
   outline
   first_route
   signoff_first
   grid_trial
   rtl_freeze
   signoff_pass
   own_checks
   revb_signoff
   scan_enable
   release_1_0
   grade_first_look
   grade_closure
   grade_signoff
   release_1_1
   spare_cells
   eco_trial
   release_1_2
   mode3_change
   release_1_3
   compact_derivative
   square_derivative
   release_1_4
   release_1_5
   rf64_derivative
   release_1_6
   final_netlist_checks
