# breaks: use names a logic cell, which is not a spare
use _45442_ as next state of u_issue.address_half
