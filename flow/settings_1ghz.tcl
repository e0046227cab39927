# 1 GHz grade
# The grade has revision B's outline and pins, and its own netlist,
# synthesized, swapped and stitched at the 1.0 ns period, so its repairs may
# rebuild logic.
set keep_logic 0
