# Late change of width mode 3 on revision B: mode 3 decides on divergence
# alone (specification, Late change: width mode 3 on divergence alone).
#
# The two functions differ only where mode 3 meets divergence under its
# threshold, so the register's new D input is
#   D = D(base) | (mode == 3 & divergence < threshold)
# In the base netlist the last gate of the cone, _45380_ (AO331), takes bit 15
# of both comparators and the mode bits together, so no net holds
# "divergence >= threshold". Its input _27015_ (AO332 out of _45361_) is
# "divergence < threshold" wherever divergence[15] <= threshold[15], and
# _45379_ adds that bit-15 term for the base function only together with the
# occupancy and mode terms. The patch rebuilds
#   divergence < threshold = _27015_ & (!divergence[15] | threshold[15])
# from _08646_ (QN of divergence[15]) and _26650_ (threshold[15]), and the
# mode-3 decode from the QN outputs of the mode register, _08552_ and _08551_.
# Group 1_3 (36 to 40 um, 88 to 90 um) lies beside the selector's last gates.
# No cell drops out: _27034_, the base D, stays on the new AOI21.

use spare_1_3_nor2_0 as mode == 3
use spare_1_3_or2_0 as divergence[15] <= threshold[15]
use spare_1_3_and2_0 as mode 3 with divergence[15] <= threshold[15]
use spare_1_3_aoi21_0 as inverted D of next_wave64
use spare_1_3_inv_0 as D of next_wave64

net eco_mode3_is_3
net eco_mode3_bit15
net eco_mode3_term
net eco_mode3_d_n
net eco_mode3_d

untie spare_1_3_nor2_0 A
untie spare_1_3_nor2_0 B
connect spare_1_3_nor2_0 A _08552_
connect spare_1_3_nor2_0 B _08551_
connect spare_1_3_nor2_0 Y eco_mode3_is_3

untie spare_1_3_or2_0 A
untie spare_1_3_or2_0 B
connect spare_1_3_or2_0 A _08646_
connect spare_1_3_or2_0 B _26650_
connect spare_1_3_or2_0 Y eco_mode3_bit15

untie spare_1_3_and2_0 A
untie spare_1_3_and2_0 B
connect spare_1_3_and2_0 A eco_mode3_is_3
connect spare_1_3_and2_0 B eco_mode3_bit15
connect spare_1_3_and2_0 Y eco_mode3_term

untie spare_1_3_aoi21_0 A1
untie spare_1_3_aoi21_0 A2
untie spare_1_3_aoi21_0 B
connect spare_1_3_aoi21_0 A1 _27015_
connect spare_1_3_aoi21_0 A2 eco_mode3_term
connect spare_1_3_aoi21_0 B _27034_
connect spare_1_3_aoi21_0 Y eco_mode3_d_n

untie spare_1_3_inv_0 A
connect spare_1_3_inv_0 A eco_mode3_d_n
connect spare_1_3_inv_0 Y eco_mode3_d

disconnect u_width_select.next_wave64$_SDFF_PP1_ D
connect u_width_select.next_wave64$_SDFF_PP1_ D eco_mode3_d
