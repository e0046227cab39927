# trial of the metal-only flow on revision B, with the function unchanged
# _12428_ runs 48 um from its driver _30810_ (92.4, 65.1 um) to seven loads
# 30 to 35 um east of it, which lie within 11 um of spare group 5_2
# (132.9, 64.0 um). The load next to the driver stays on it, and the east
# loads move behind the group's buffer. Their setup slack is over 550 ps at
# SS, so the buffer's delay is harmless.

use spare_5_2_buf_0 as buffer for the east loads of _12428_
net eco_trial_east

untie spare_5_2_buf_0 A
connect spare_5_2_buf_0 A _12428_
connect spare_5_2_buf_0 Y eco_trial_east

disconnect _30943_ B1
connect _30943_ B1 eco_trial_east
disconnect _30959_ B1
connect _30959_ B1 eco_trial_east
disconnect _30975_ B1
connect _30975_ B1 eco_trial_east
disconnect _30991_ B1
connect _30991_ B1 eco_trial_east
disconnect _31008_ A1
connect _31008_ A1 eco_trial_east
disconnect _31023_ B1
connect _31023_ B1 eco_trial_east
disconnect _31039_ B1
connect _31039_ B1 eco_trial_east
