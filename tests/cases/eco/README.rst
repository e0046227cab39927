Metal-only patch cases
======================

These patches are written against revision B's final layout, whose cell and
net names they use, so they must be brought up to date whenever revision B
is placed again. ``make eco-patch-cases REVISION=B`` applies each to that
layout with the metal-only stage. Every ``bad_*.patch`` breaks one rule of
the patch format, named in its first line, and must be refused with that
rule's message before anything is routed. ``good_dropped.patch`` changes the
function of one register, which leaves the register's old input net without
loads, and must be accepted, with that net reported as dropped. Its layout
is a test only.

``mode3_no_bit15.patch`` is revision B's patch of the change of width mode 3
with its bit-15 term left out. It is not routed: ``make mode3-cone`` holds
the width register's cone under it to the changed function, which it must
miss.
