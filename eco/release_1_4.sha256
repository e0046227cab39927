# Release 1.4's final layouts of revision A and the compact derivative (DEF,
# netlist and parasitics), from the release run at commit 6244b08 (run record
# Release 1.4). make release-1-4-check holds the layouts that make signoff
# rebuilds to these checksums.
10148b1e3726013247482d89d61767f52a025ac7ecdbb94f8ece2d88f25fc40c  build/wdu/final.def
a028ca81d3df33bf692879abd6d38e9f2a7270d32428ea16b817e88eed4a5297  build/wdu/final.v
f5544db6e347ddcbb61d05803e48148b50b9fe28d7bbd908f70b5221811edd17  build/wdu/final.spef
17c18364f51fbf34ae563fe0722fe827184d26accf2d7df9d8c81b190d123bdc  build/wdu_compact/final.def
1d2d7a2cb02057cd604f90fecffded4eefb0a5b9ff1f604dd1342ddfd92c6896  build/wdu_compact/final.v
5ac6251e4fdb7ba59af9091bfe191540b955ca679617425916f0c9a77fb38fff  build/wdu_compact/final.spef
