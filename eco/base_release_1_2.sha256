# Release 1.2's base layouts of revision B and the 1 GHz grade (database, DEF,
# netlist and parasitics), rebuilt from
# commit 7b294e7 (release 1.2) in an empty build on 2026-12-21 (run record
# Late change of width mode 3). make eco-base-release-check holds the base
# of a metal-only change to these checksums.
adc83830d95bca028d65ff7ea0e999c5f59ba36541cffd66f6c42bc67ea7183a  build/wdu_revb/final.odb
d352ac2f71abe75e11c819f0443e209b24af8b132a64419a203e95ff85b87f16  build/wdu_revb/final.def
3430ca81e511714b9267d06387c2845ac42ffaacc114e81935480c3fd355a78e  build/wdu_revb/final.v
2c9df664f17e2da139e1dcaf4765e9bf6d58207cb774763f15cbd2f3240dd9d6  build/wdu_revb/final.spef
954cef5caadb38ad860c87f7d7f5f6efbb2a37d7b1e966b853e37ecb5ee46f99  build/wdu_1ghz/final.odb
32e33d8d10b55e2189d4369ebe2b7e8493c75e436da881365c1d326ef817c83b  build/wdu_1ghz/final.def
bdf087ad70a58e859152be7c117130927065106afd79b3b6848946e46ffbecd0  build/wdu_1ghz/final.v
c7de4db3dd6046a08853d08c7e7dcb1af45c2dd914540f60a881f48040bf8cc5  build/wdu_1ghz/final.spef
