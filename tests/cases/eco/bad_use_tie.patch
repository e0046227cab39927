# breaks: use names a tie cell
use spare_5_2_tie as low for a new input
