# Release 1.5's layouts (commit 4f4e017, run record Release 1.5): the final
# DEF, netlist and parasitics of both changes of width mode 3 and of the
# square-slot derivative, and the square's routed DEF and parasitics before
# its ECO, which the ECO left unchanged. They are the files that a clean
# clone of 4b3e207 (the same flow) built with an empty build folder by make
# signoff, and a fresh clone of 4f4e017 built the same way gave the same
# eleven files (run record Release 1.6). make release-1-5-check holds both
# changes and the square's routed layout to them. The square's final files
# are re-released in 1.6 for its hold margin, so their lines stand here as
# the record of 1.5.
aa971393e2248a5c8347ceb5414b3719c2c43a89da8023d86e688aab04f9d597  build/wdu_revb_eco_mode3/final.def
2051c8e390ff1b496c2a66e638b4223e04dd6123e7b03c96a482f88351c4d96e  build/wdu_revb_eco_mode3/final.v
72ad050ec11c83805ef17c6b78e940516b416dbfdba09bddf4091a92d66f8214  build/wdu_revb_eco_mode3/final.spef
9278845c63cc92fa896d2be7dee116790b6a65fec31b31bb1dfdaf5cba6990bd  build/wdu_1ghz_eco_mode3/final.def
9c490cb722a253a632a392529b3dca788f5d4dd7c9f211b288f972e3fec49a93  build/wdu_1ghz_eco_mode3/final.v
809795e63c947e746c84b95650c1e639efb3881bc6ec93cd7f4b949259d3d0a5  build/wdu_1ghz_eco_mode3/final.spef
198981077e18c69843a3d40cb7bef7d5afa3ef3bfd5a836bc8cb46ea157a6372  build/wdu_square/final.def
e63201911a2e534053595bd4e6b9686ff7875118f05b43d16ebc6aef3cb4834d  build/wdu_square/final.v
3edb863b47925d8c28ba1ff515d2200d3612bb7080b51e26bd5461cbf79925f8  build/wdu_square/final.spef
198981077e18c69843a3d40cb7bef7d5afa3ef3bfd5a836bc8cb46ea157a6372  build/wdu_square/7_route.def
3edb863b47925d8c28ba1ff515d2200d3612bb7080b51e26bd5461cbf79925f8  build/wdu_square/7_route.spef
