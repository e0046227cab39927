# breaks: connect names a tie net
disconnect _30943_ B1
connect _30943_ B1 spare_5_2_low
