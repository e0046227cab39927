# accepted: a spare and2 of two nets of _45442_ becomes the next state of
# u_issue.address_half, which leaves _45442_'s output _27096_ without loads
use spare_5_2_and2_0 as next state of u_issue.address_half
net eco_case_address_half

untie spare_5_2_and2_0 A
connect spare_5_2_and2_0 A net6260
untie spare_5_2_and2_0 B
connect spare_5_2_and2_0 B net655
connect spare_5_2_and2_0 Y eco_case_address_half

disconnect u_issue.address_half$_SDFF_PP0_ D
connect u_issue.address_half$_SDFF_PP0_ D eco_case_address_half
