# breaks: a net is left with two drivers
use spare_5_2_buf_0 as second driver of net655

untie spare_5_2_buf_0 A
connect spare_5_2_buf_0 A _12428_
connect spare_5_2_buf_0 Y net655
