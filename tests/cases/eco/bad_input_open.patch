# breaks: an input taken off its net is left unconnected
disconnect _30943_ B1
