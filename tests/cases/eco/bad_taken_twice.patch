# breaks: the same spare is taken twice
use spare_5_2_inv_0 as inverter of _12428_
use spare_5_2_inv_0 as inverter of net655
