# breaks: a spare's pin is named before the spare is taken by use
untie spare_5_2_nand2_0 A
use spare_5_2_nand2_0 as nand of two nets
