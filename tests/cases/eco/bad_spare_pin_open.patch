# breaks: a taken spare has a pin unconnected (its untied input is not moved to a net)
use spare_5_2_buf_0 as buffer for _30943_
net eco_case_east

untie spare_5_2_buf_0 A
connect spare_5_2_buf_0 Y eco_case_east

disconnect _30943_ B1
connect _30943_ B1 eco_case_east
