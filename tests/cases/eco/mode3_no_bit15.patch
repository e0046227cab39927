# Must-fail case of make mode3-cone: revision B's mode 3 patch with the
# AND2's second input on the mode-3 decode instead of the bit-15 term, so
# that divergence[15] > threshold[15] with the lower bits under is taken
# as divergence under its threshold. The cone check must refuse it.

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
connect spare_1_3_and2_0 B eco_mode3_is_3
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
