# breaks: connect names a pin that is already on a net
net eco_case_east
connect _30943_ B1 eco_case_east
