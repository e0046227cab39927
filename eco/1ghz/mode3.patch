# Late change of width mode 3 on the 1 GHz grade: mode 3 decides on divergence
# alone (specification, Late change: width mode 3 on divergence alone).
#
# The two functions differ only where mode 3 meets divergence under its
# threshold, so the register's new D input is
#   D = D(base) | (mode == 3 & divergence < threshold)
# In the base netlist the last gate of the cone, _45225_ (AO331), takes bit 15
# of both comparators and the mode bits together, so no net holds
# "divergence >= threshold". Its input _26953_ (AO332 out of _45221_) is
# "divergence < threshold" wherever divergence[15] <= threshold[15], and
# _45224_ adds that bit-15 term for the base function only together with the
# occupancy and mode terms. The patch rebuilds
#   divergence < threshold = _26953_ & (!divergence[15] | threshold[15])
# from _08646_ (QN of divergence[15]) and _26583_ (threshold[15]), and the
# mode-3 decode from the QN outputs of the mode register, _08552_ and _08551_.
# Group 1_7 lies 6.6 um from the centre of the selector's last gates
# (42 to 45 um, 88 to 92 um).
# No cell drops out: _26957_, the base D, stays on the new AOI21.

use spare_1_7_nor2_0 as mode == 3
use spare_1_7_or2_0 as divergence[15] <= threshold[15]
use spare_1_7_and2_0 as mode 3 with divergence[15] <= threshold[15]
use spare_1_7_aoi21_0 as inverted D of next_wave64
use spare_1_7_inv_0 as D of next_wave64

net eco_mode3_is_3
net eco_mode3_bit15
net eco_mode3_term
net eco_mode3_d_n
net eco_mode3_d

untie spare_1_7_nor2_0 A
untie spare_1_7_nor2_0 B
connect spare_1_7_nor2_0 A _08552_
connect spare_1_7_nor2_0 B _08551_
connect spare_1_7_nor2_0 Y eco_mode3_is_3

untie spare_1_7_or2_0 A
untie spare_1_7_or2_0 B
connect spare_1_7_or2_0 A _08646_
connect spare_1_7_or2_0 B _26583_
connect spare_1_7_or2_0 Y eco_mode3_bit15

untie spare_1_7_and2_0 A
untie spare_1_7_and2_0 B
connect spare_1_7_and2_0 A eco_mode3_is_3
connect spare_1_7_and2_0 B eco_mode3_bit15
connect spare_1_7_and2_0 Y eco_mode3_term

untie spare_1_7_aoi21_0 A1
untie spare_1_7_aoi21_0 A2
untie spare_1_7_aoi21_0 B
connect spare_1_7_aoi21_0 A1 _26953_
connect spare_1_7_aoi21_0 A2 eco_mode3_term
connect spare_1_7_aoi21_0 B _26957_
connect spare_1_7_aoi21_0 Y eco_mode3_d_n

untie spare_1_7_inv_0 A
connect spare_1_7_inv_0 A eco_mode3_d_n
connect spare_1_7_inv_0 Y eco_mode3_d

disconnect u_width_select.next_wave64$_SDFF_PP1_ D
connect u_width_select.next_wave64$_SDFF_PP1_ D eco_mode3_d
