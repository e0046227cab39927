# 1 GHz grade
# The grade has revision B's outline and pins, and its own netlist,
# synthesized, swapped and stitched at the 1.0 ns period, so its repairs may
# rebuild logic.
set keep_logic 0

# scan chains
# Chains run through the flip-flops of one clock gate before the next, so
# that few scan links join two gated branches of the tree.
set scan_order_by_gate 1

# hold repair
# Hold is repaired only once the tree is built, against propagated clocks,
# and keeps 50 ps of setup slack on any path that it pads, so that no hold
# cell lands on a path that setup needs. A register or macro input that
# misses hold takes the kit's delay cells first where its setup slack allows,
# each of which gives up to three buffers' delay. The delays are the FF rise
# delays at 0.72 fF with the 5% early derate, rounded down, and serve only to
# choose a cell; the setup slack is timed with the cells in place.
set place_hold_repair 0
set hold_setup_margin 50
set hold_delay_cells {
  {HB1xp67_ASAP7_75t_R 14}
  {HB2xp67_ASAP7_75t_R 20}
  {HB3xp67_ASAP7_75t_R 27}
  {HB4xp67_ASAP7_75t_R 35}
}

# spare cells
# The grade has about two points of utilization to spare under revision B's
# ceiling, so it takes twice revision B's groups, on an 8 by 8 grid of about
# 23.6 by 10.6 um, which brings every logic cell within 25 um of each kind.
set spare_rows 8
set spare_distance_bound 25
