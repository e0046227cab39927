# Release 1.3's syntheses of revision A at 1.176 ns and of the 1 GHz grade at
# 1.0 ns, rebuilt from commit f9d2497 in an empty build on 2026-12-21 (its RTL,
# constraints and synthesis script are those of release 1.3, 9ec2169). The
# netlists do not depend on the folder that they are written to. make
# base-synthesis-check makes both afresh and holds them to these checksums.
ae53bf0a889161b974fdc4b756bd1f059f2194013b765e73ddd84d39b7e4ee82  build/base_synthesis/wdu/wdu.v
8a74ff6519ca4a11f4f4a2208d0e043cf8790cf5d52468952dc99e794a03bedd  build/base_synthesis/wdu_1ghz/wdu.v
