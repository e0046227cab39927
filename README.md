# WDU, the pixel wave dispatcher

The WDU is the pixel wave dispatcher of one shader engine of a desktop GPU.
It takes two 2x2 quads a cycle from the rasterizer, stages them in ten
128x64 SRAM macros, packs them into wave32 or wave64 launches and sends each
wave to the shader array as a 96-bit descriptor and lane-data beats of two
quads. It is one flat hardened block in ASAP7 at 850 MHz (SS, 0.63 V, 100 C),
delivered in two revisions: revision A, and revision B, which gives up a
9.18 um strip along the south edge. A 1 GHz grade of the same RTL and
testbench is closed at 1.0 ns in revision B's outline with revision B's pins,
so that it can take revision B's place in the top. Revision B and the grade
carry spare cells in their base layers, and a metal-only ECO stage
(`flow/eco_metal.tcl`, `eco/`) uses them for a late change. The first such
change, in which width mode 3 decides on divergence alone, is made in metal
on revision B and on the grade; revision A keeps the base function. A
compact derivative, `wdu_compact`, has that changed function with ring free
lists in a shorter outline with revision A's pins, and draws less power. The
square-slot derivative, `wdu_square`, has the compact derivative's function
in a square die of 125.82 um with the intake on the west edge and the
outputs on the east. The 64-word register file derivative, `wdu_rf64`,
has the compact derivative's function with each staging slice in two 64 x 64
register files, behind revision A's north pins in a taller outline. The
specification, interface, design review and integration notes are in
`doc/`.

![routed block, cells and macros](doc/wdu_layout.png)

Revision B: [doc/wdu_revb_layout.png](doc/wdu_revb_layout.png). 1 GHz grade:
[doc/wdu_1ghz_layout.png](doc/wdu_1ghz_layout.png). Compact derivative:
[doc/wdu_compact_layout.png](doc/wdu_compact_layout.png). Square-slot
derivative: [doc/wdu_square_layout.png](doc/wdu_square_layout.png).
64-word register file derivative:
[doc/wdu_rf64_layout.png](doc/wdu_rf64_layout.png). These five mark the
spare cells in green.

## Release 1.6: the 64-word register file derivative

The 64-word register file derivative is the WDU for a chip whose
register-file compiler builds two-port instances of at most 64 words of 64
bits (`fakeregfile_64x64`). It has the compact derivative's function and
bench, revision A's clocks, port budgets and north pins at revision A's x
coordinates, order and layers, and its own locked limits: the compact
derivative's, with a die of at most 21,000 um2 and no power bound
(specification, *64-word register file derivative*). Each staging slice is a
wrapper with the base wrapper's ports around two macros, entries 0 to 63 and
64 to 127, with a select register that loads on reads
(`rtl/rf64/wdu_sram.sv`, chosen by `design_rf64.json`); the locked bench
passes unchanged, and `make rf64-half-counts` shows every half of every
slice read and written in the workload. The derivative has its own
constraints (`constraints/wdu_rf64_*.sdc`, the derate on the 64-word macro),
settings and floorplan script: revision A's width and 186 row pairs, the
macros at revision A's ten places as columns of a slice's two halves
28.08 um apart, the channels kept from the global placement up to the upper
macros' pins, and each port's buffer at its pin (`make final
DERIVATIVE=rf64`). The released layouts keep their files; the shared edits
keep their defaults, and release 1.5's layouts are held to their checksums
by `make release-1-5-check`.

| figure | compact derivative | 64-word register file derivative |
|---|---|---|
| die | 193.32 x 82.08 um, 15,867.7 um2 | 193.32 x 104.76 um, 20,252.2 um2 (limit 21,000) |
| macros | 10 x 128 x 64, 2,809.0 um2 | 20 x 64 x 64, 4,681.6 um2 |
| cell area, utilization | 4,369.9 um2, 49.28% | 4,506.9 um2, 48.87% |
| routed wire | 304,978 um | 360,333 um |
| global route, gcell edges over when detailed routing starts | 6 | 2 (target 0, listed) |
| setup at SS (func, shift), hold at FF | +215.7, +959.4, +9.9 ps | +166.4, +948.1, +10.6 ps |
| power, workload at TT (estimate) | 27.01 mW | 43.57 mW (macros 30.41) |
| power without the macros, like for like (estimate) | 11.80 mW | 13.15 mW |
| static drop, worst rail (estimate) | 0.66% | 0.59% (limit 1.5%) |
| hold cells | 2,167 (157.0 um2) | 2,543 (193.8 um2) |
| coverage, mutants | 100% and 99.0%; 93.3% and 100% | 100% and 99.1%; 93.3% and 100% |

The square-slot derivative is re-released for its hold margin alone. Sign-off
read +4.3 ps of hold at FF on it in release 1.5, where the routed ECO's
timer read +7.1 ps; the offset comes from sign-off's own extraction (up to
2.1 ps) and delay calculation at macro clock pins (about 1.0 ps), so the
square's and the derivative's ECO now keep 8.5 ps by the flow's timer. The
square's layout before the ECO is release 1.5's, and sign-off reads +11.6 ps
of hold on the new one in the release run.

Release 1.6 is commit fe550e2. Its release run, in one fresh clone with an
empty build and an empty home folder (`runs/release_1_6.rst`), passed
`.ci/run` (13 passed, 4 min 31 s) and then `make signoff MEASURE=1
SIGNOFF_FLAGS=--record` (19 jobs, 1 h 32 min 27 s, status 0): SIGNOFF PASS
for all eight layouts, every own check, the release 1.2, 1.3, 1.4 and 1.5
gates, and the recorded rows unchanged but for the square's and the
derivative's new ones. The derivative's figures above are that run's, equal
to its sign-off on the flow of 5f06c1d (`runs/rf64_derivative.rst`, which
also compares two macro arrangements at placement and gives the closure
steps); the compact's are from release 1.4's run. Before any shared edit, a
fresh clone of release 1.5 rebuilt with an empty build gave the eleven
checksums of `eco/release_1_5.sha256`.

Since release 1.6, revision A's own checks simulate its final netlist, the
one in its hand-off folder, and `make signoff` also runs the bench at
`WAVE_SLOTS` = 10 with the locked bench, which now takes the row count on
its run line. A fresh clone of d98166c with an empty build and home folder
passed `.ci/run` (13 passed, 4 min 36 s) and `make signoff MEASURE=1` (20
jobs, 1 h 45 min 50 s): SIGNOFF PASS for all eight layouts, every own check
among them the scan shift of revision A's final netlist through its 16
chains, the bench at ten rows (12 of 12 runs), and every layout equal to
release 1.6's (record *Revision A's final netlist in the scan shift
simulation, and the bench at ten rows*).

Closed: every layout of release 1.5, and the 64-word derivative, are signed
off in the release 1.6 run with every own check passed. Open: the
derivative's global route enters detailed routing 2 gcell edges over and the
square's 1, each against none (`signoff/pending`, after eight and six
attempts); detailed routing finishes clean in both.


## Release 1.5: the square-slot derivative

The square-slot derivative is the WDU for a chip that places each dispatcher
in a slot of at most 128 x 128 um between its rasterizer on the west and its
shader array on the east. It has the compact derivative's function and file
list, clocks, constraints and port budgets, and its own locked limits: the
compact derivative's, with a die of at most 16,384 um2 (specification,
*Square-slot derivative*). The intake enters on the west edge and the
feedback, descriptor and lane data leave on the east, each read from north
to south, and the clocks, reset, ring and scan stand on the north edge
(`scripts/pins_square.tcl`, `flow/wdu_square_pins.tcl`). The ten macros stand
in two rows on the north and south core edges, each of two facing slice
pairs and one bank of slice 2, with the logic in the band between them
(`flow/floorplan_square.tcl`); this arrangement was chosen at placement over
two others. The flow (`make final DERIVATIVE=square`) has its own synthesis,
the compact derivative's hold method, leakage stage and macro view, and 25
spare groups on a 5 by 5 grid. The released layouts keep their own files.

| figure | compact derivative | square-slot derivative |
|---|---|---|
| die | 193.32 x 82.08 um, 15,867.7 um2 | 125.82 x 125.82 um, 15,830.7 um2 (limit 16,384, sides 128) |
| cell area, utilization | 4,369.9 um2, 49.28% | 4,349.0 um2, 49.05% |
| routed wire | 304,978 um | 265,127 um |
| global route, gcell edges over when detailed routing starts | 6 | 1 (target 0, listed) |
| setup at SS (func, shift), hold at FF | +215.7, +959.4, +9.9 ps | +219.8, +908.5, +4.3 ps |
| power, workload at TT (estimate) | 27.01 mW | 26.29 mW (limit 29.5) |
| registers, clock tree, combinational, macros | 5.87, 1.94, 3.99, 15.21 mW | 5.94, 1.93, 3.24, 15.18 mW |
| static drop, worst rail (estimate) | 0.66% | 1.04% (limit 1.5%) |
| hold cells | 2,167 (157.0 um2) | 1,755 (138.8 um2) |
| coverage, mutants | 100% and 99.0%; 93.3% and 100% | the same bench and RTL: 100% and 99.0%; 93.3% and 100% |

The square's figures are from its recorded sign-off on the tree of 3d55405
(`runs/square_derivative.rst`, which also compares the macro arrangements
and gives the closure steps), the compact's from release 1.4's run. The
release run at 4f4e017 (`runs/release_1_5.rst`) rebuilt every layout from
an empty build and gave SIGNOFF PASS for all seven with the same recorded
rows, in 1 h 11 min 41 s as jobs side by side against 1 h 38 min 38 s in a
serial run, whose 21 final DEF, netlist and parasitics files it equals byte
for byte. `make ci` took 3 min 48 s in it.

`make signoff` now runs its parts as jobs side by side (`SIGNOFF_JOBS`,
3 by default), each after the jobs whose files it reads, with whole sign-off
runs one at a time, and it checks revision A's and the compact's final
layouts against release 1.4's checksums beside the release 1.2 and 1.3
gates. `make ci` runs its parts three at a time.

## Release 1.4: the compact derivative

The compact derivative is the WDU for a later chip that needs a smaller
block with the same interface. It has release 1.3's function (width mode 3
on divergence alone), revision A's ports, pins, clocks, constraints and
port budgets, and its own locked limits: revision A's, with a die of at most
17,500 um2 and at most 29.5 mW on the workload (specification, *Compact
derivative*). Each bank's free list is a ring, a head and a count, since
entries always return in the order in which they were taken, and an
assertion checks every return. The ring is chosen by the derivative's file
list (`design_compact.json`, `rtl/compact/wdu_free_list.sv`); `rtl/` and
`design.json` are unchanged, and revision A's and the grade's syntheses are
release 1.3's byte for byte. The flow (`make final DERIVATIVE=compact`) keeps
revision A's width and cuts 30 row pairs from the south, repairs hold by the
grade's method, moves low-Vt cells and flip-flops with setup slack to the
regular flavor before the tree (`flow/leakage.tcl`), and carries revision
B's spare groups.

| figure | revision A | compact derivative |
|---|---|---|
| die | 193.32 x 98.28 um, 18,999.5 um2 | 193.32 x 82.08 um, 15,867.7 um2 (limit 17,500) |
| synthesized cells | 27,166 | 19,604 (free lists 7,732 to 131) |
| cell area, utilization | 5,870.6 um2, 49.29% | 4,369.9 um2, 49.28% |
| hold cells | 6,049 (485.4 um2) | 2,167 (157.0 um2; limit 3,024) |
| power, workload at TT (estimate) | 31.74 mW | 27.01 mW (limit 29.5) |
| registers, clock tree, combinational, macros | 7.92, 2.54, 4.73, 16.55 mW | 5.87, 1.94, 3.99, 15.21 mW |
| setup at SS (func, shift), hold at FF | +152.6, +948.9, +7.3 ps | +215.7, +959.4, +9.9 ps |
| coverage, mutants | 99.6% and 98.2%; 90.0% and 100% | 100% and 99.0%; 93.3% and 100% |

Of the 4.73 mW saved, 1.29 mW is the kit macro view's leakage, which
revision A's figure counts on top of the specification's 1.5 mW a macro and
the derivative's does not; counted as in revision A the derivative reads
28.30 mW. Revision A's figures are from its sign-off in the release 1.3 run,
the derivative's from release 1.4's run, equal to its recorded sign-off on
the tree of 785ec3a (`runs/compact_derivative.rst`, which also gives the
cells by unit and the closure steps).

Release 1.4 is commit 6244b08. Its release run, in one fresh clone with an
empty build and an empty home folder (`runs/release_1_4.rst`), passed
`.ci/run` (12 passed, 20 min 38 s alone) and then `make signoff
SIGNOFF_FLAGS=--record` (3 h 17 min 36 s, status 0): SIGNOFF PASS for
`wdu`, `wdu_revb`, `wdu_1ghz`, `wdu_revb_eco_mode3`, `wdu_1ghz_eco_mode3`
and `wdu_compact`, every own check, the metal-only stage's refusal cases,
the planted out-of-order release failing as it must, and the base
syntheses equal to release 1.3's. Later commits hold records only.

Closed: revision A, revision B and the grade, their release 1.2 base
layouts and both changed layouts of release 1.3 are signed off, and the
compact derivative is signed off (release 1.4's run at 6244b08) with every
own check passed; the function-neutral trial was signed off in release 1.2.
Open: nothing fails and `signoff/pending` is empty. The known weaknesses
below stand, and figures that rest on the SRAM macros' typical-only view are
estimates.

## Release 1.3: width mode 3 on divergence alone

Release 1.3 is commit 9ec2169. Width mode 3, a second code for auto, becomes
divergence-only auto in revision B and in the 1 GHz grade: a new draw gets
wave32 if divergence is at or above its threshold, else wave64, and
occupancy is ignored in mode 3 (specification, *Late change: width mode 3
on divergence alone*). The change is made in metal alone on the release 1.2
base layers of both, with five spare cells each; no cell is added, moved,
resized or removed. Revision A keeps the base function.

| layout | width mode 3 | built from | hand-off folder |
|---|---|---|---|
| revision A | base (auto) | `rtl/` | `build/wdu/handoff` |
| revision B, release 1.3 | divergence alone | release 1.2's base layers with `eco/revb/mode3.patch` | `build/wdu_revb_eco_mode3/handoff` |
| 1 GHz grade, release 1.3 | divergence alone | release 1.2's base layers with `eco/1ghz/mode3.patch` | `build/wdu_1ghz_eco_mode3/handoff` |
| revision B and the grade, release 1.2 (the base layers) | base (auto) | `rtl/` | `build/wdu_revb/handoff`, `build/wdu_1ghz/handoff` |
| reference of the changed layouts | divergence alone | `rtl/` with `eco/mode3_rtl.patch`, applied by `make mode3-rtl` to a copy | in each changed folder, `rtl/` |

| figure | revision B, changed | 1 GHz grade, changed |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 passed, at 9ec2169 | SIGNOFF PASS, 29 passed, at 75a8cb3 and 9ec2169 |
| setup at SS (func, shift), hold at FF | +171.2, +951.8, +8.5 ps (base +171.3, +951.9, +8.5) | +57.4, +818.5, +9.1 ps (base the same) |
| width register's D, setup at SS before and after (the stage's timer) | +519.7 and +477.2 ps | +330.6 and +247.8 ps |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 |
| spares taken, distance to the register | 5 (NOR2, OR2, AND2, AOI21, INV of group 1_3), 3.1 to 5.0 um | 5 of group 1_7, 3.8 to 6.8 um |
| GDS layers changed | M2, M3, M4, V1, V2, V3 | M2 to M6, V1 to V5 |
| equivalence | equal to the changed RTL, differs from the base RTL | the same |
| coverage, mutants | 99.6% and 98.2%; 90.0% and 100% | the same, at 1.0 ns |

The figures come from the release run (`runs/release_1_3.rst`): `.ci/run` and
`make signoff SIGNOFF_FLAGS=--record` from fresh clones with empty builds at
75a8cb3, then both changes again at 9ec2169 in the same build (`make
signoff-mode3 SIGNOFF_FLAGS=--record`, with `GRADE=1GHZ` for the grade),
after a bug in the change's make target had stopped revision B's change and
lost the grade's tally at 75a8cb3. Both ended with 0 failed. `make ci` took
22 min 43 s beside the sign-off, and 19 min 36 s alone in a later fresh
clone at abe0ecb.

The bench and model cover both functions, the changed one under the bench
define `WDU_MODE3_DIVERGENCE`; a new run `test=mode3` fails on the base RTL,
and the `thresholds` run now catches mutant 14 at 1.0 ns, so the grade's
configuration no longer runs it at 1.176 ns as an extra bench. The cone
analysis, the patches, the equivalence runs and the runs before the release
are in `runs/mode3_change.rst`, the release run in `runs/release_1_3.rst`,
and the review of the change in the design review (R6-1 to R6-8).

## Release 1.2

Release 1.2 was commit 7b294e7. It puts spare cells into
the base layers of revision B and the 1 GHz grade and adds the metal-only
ECO stage, and keeps revision A as released in 1.1. Revision B carries 32
groups of 17 spares (544 spares, 1.4% of its cells, 59.7 um2) and the grade
64 groups (1,088 spares, 3.2%), placed by the stage `3_spares` after global
placement, locked, and counted at every later stage (specification, *Spare
cells*). The metal-only stage was tried on revision B with a patch that
takes one spare buffer into a long net and keeps the function; the trial is
signed off but not handed off or released. How a real change uses the
stage, from the RTL patch and the bench to the metal patch and its sign-off
configuration, is in [eco/README.rst](eco/README.rst).

Its release run, from a fresh clone with an empty build, passed `make ci`
(10 passed) and then `make signoff SIGNOFF_FLAGS=--record`, which gave
SIGNOFF PASS for `wdu`, `wdu_revb`, `wdu_1ghz` and the trial
`wdu_revb_eco_trial`, passed every project check and wrote the three
hand-off folders (record `runs/release_1_2.rst`).

Release 1.1 was commit ec09e01, which added the 1 GHz grade without spares
(record `runs/release_1_1.rst`). Release 1.0 was commit c23b246, with
revisions A and B at 850 MHz (record `runs/release_1_0.rst`). Releases are
named by commit; the repository holds no release tags.

## Targets and results

Figures from the release 1.3 run (`runs/release_1_3.rst`), the same as
release 1.2's for all three base layouts; revision A gave them in releases
1.0 to 1.2 too. The changed layouts of revision B and the grade have their
bases' figures (table above). The grade's limits are revision B's but for
the core period, the longest crossing bound and the outline. The compact
derivative's figures are from its recorded sign-off and own checks on the
tree of 785ec3a (`runs/compact_derivative.rst`); its limits are revision A's with
its own cell ceiling, die area and power.

| target | limit | revision A | revision B | 1 GHz grade | compact derivative | from |
|---|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 850 MHz (1.176 ns); the grade 1.0 GHz (1.000 ns) | setup slack +152.6 ps (func), +948.9 ps (shift) | +171.3 ps, +951.9 ps | +57.4 ps, +818.5 ps | +215.7 ps, +959.4 ps | sign-off slack |
| hold at FF | met in both modes | +7.3 ps | +8.5 ps | +9.1 ps | +9.9 ps | sign-off slack |
| ring clock, scan shift | 100 MHz | met in both modes | met | met | met | sign-off slack |
| scan enable, shift mode | slew, load and hold limits, 4 ns budget | worst slew 152.0 ps of 320 | 166.8 ps of 320 | 172.8 ps of 320 | 182.9 ps of 320 | sign-off slack and electrical, `make enable-report` |
| sustained rate in and out | 2.0 quads a cycle | 2.0 and 2.0 | same RTL | 2.0 and 2.0 at 1.0 ns | 2.0 and 2.0 | bench `workload` |
| closing quad to lane port, no contention | 14 cycles | 13 | same RTL | 13 at 1.0 ns | 13 | bench `latency` |
| synthesized cells | at most 54,000 | 27,156 | revision A's netlist | 27,078 | 19,594 (limit 48,000) | sign-off size |
| die area | at most 19,000 um2; the grade 17,225 um2 | 18,999.5 um2 (193.32 x 98.28 um) | 17,224.8 um2 (193.32 x 89.10 um) | 17,224.8 um2, revision B's | 15,867.7 um2 (193.32 x 82.08 um; limit 17,500) | sign-off placement |
| SLVT share | at most 32% of cells | 0.0% (14 cells) | 0.0% (18 cells) | 0.0% (17 cells) | 0.1% (20 cells) | `scripts/check_vt.tcl` |
| utilization | 49%, 55% after the strip | 49.29% | 55.47%, spares included | 53.56%, spares included | 49.28%, spares included | `scripts/check_floorplan.tcl` |
| static drop, block share | 1.5% a rail | 0.59% (estimate) | 0.55% (estimate) | 0.71% (estimate) | 0.66% (estimate) | sign-off ir |
| routing layers | signals M1 to M7 | M2 to M7, nothing on M8 or M9 | same | same | same | sign-off routing, floorplan check |
| scan | 16 chains, at most 1,100 flops | 16 chains of 113 to 577, shift simulation of the final netlist passes (run at d98166c, above) | revision A's chains, shift simulation of the final netlist passes | its own 16 chains of 113 to 577, the same | its own 16 chains of 113 to 456, the same | floorplan check, `make scan-sim` on each final netlist |
| north and west pins after the strip | revision A's exactly | | 1,408 of 1,408 equal | 1,408 of 1,408 equal | 1,408 of 1,408 equal | `scripts/compare_pins.py` |
| DRC, LVS, router | no violation | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.6% and 98.2% | same | same at 1.0 ns | 100% and 99.0% | sign-off coverage |
| mutants | 85% and 70% | 90.0% and 100% | same | 90.0% and 100% at 1.0 ns | 93.3% and 100% | sign-off mutants |
| spare cells (not a target) | | none | 544 and 32 tie cells, every listed unit within 22.3 um of each kind (bound 30 um) | 1,088 and 64 tie cells, within 17.0 um (bound 25 um) | 544 and 32 tie cells, within 21.5 um (bound 30 um) | `make spare-check` |
| power (not a target) | | 31.7 mW (estimate) | 32.2 mW (estimate) | 33.9 mW (estimate) | 27.0 mW (estimate; limit 29.5 mW) | sign-off power |
| clk insertion and skew at SS (not a target) | | 258.0 ps, 23.8 ps | 262.7 ps, 15.8 ps | 254.7 ps, 20.6 ps | 237.3 ps, 15.6 ps | `make skew` |
| hold cells (not a target) | | 6,049 | 6,201 | 2,813, 1,176 of them delay cells | 2,167, 841 of them delay cells (limit 3,024) | the flow's final report |

## State

Both revisions are signed off. The release 1.3 run gave SIGNOFF PASS for
`wdu` (28 checks passed, 6 not applicable for the command's own reasons)
and for `wdu_revb` (29 passed, 5 not applicable), whose frozen logic, ports
and pins match revision A's stitched layout, the 32 spare flip-flops being
the only registers that it lists as added. Every project check passed,
among them the comparison that finds every north and west pin of revision B
at revision A's coordinates, the spare check and the hand-off pin check.
Revision A's layout is that of releases 1.0 to 1.2. The RTL was frozen at
commit 3630451 (`runs/rtl_freeze.rst`); the late change of width mode 3 is
an RTL patch in `eco/` that make applies to a copy. The block is one level,
so flat timing across a hierarchy has nothing to judge. The records of
every run that decided something are listed in `runs/index.rst`.

The 1 GHz grade is signed off. The same run gave SIGNOFF PASS for
`wdu_1ghz` (28 checks passed, 6 not applicable for the command's own
reasons), and every project check of the grade passed: the floorplan and Vt
checks, the comparison of its north and west pins with revision A's, skew
and insertion, the spare check, the scan shift simulation through its own
chains, the four-state reset simulation of its final netlist, the scan
enable report and the hand-off pin check. The grade keeps the RTL. Its flow
differs from revision B's only in `flow/settings_1ghz.tcl`: hold is
repaired after the tree alone with 50 ps of setup slack kept, the kit's
delay cells go before register and macro inputs that miss hold where setup
allows, the chains run through one clock gate's flip-flops before the next,
and the spare groups stand on a grid twice as fine.

Both changed layouts are signed off (`wdu_revb_eco_mode3` and
`wdu_1ghz_eco_mode3`, 29 passed and 5 not applicable each), with their base
layers, pins, outline, ports, pin order and clock tree held to their
release 1.2 bases and every routing layer above the change unchanged. Each
was proved equal to the changed RTL and different from the base RTL, its
GDS differs from its base's on metal and via layers alone, and every own
check of it passed (`runs/release_1_3.rst`). The function-neutral trial on
revision B was signed off in release 1.2 (`runs/eco_trial.rst`) and is no
longer run by `make signoff`.

The compact derivative is signed off (`wdu_compact`, 29 passed, 5 not
applicable for the command's own reasons, at 626df72), with the lock, its
own design, bench, coverage and mutants, and no pending row. Every own check
of it passed: the floorplan check in its 48.5% to 49.5% band with revision
A's west pin band, the Vt check, the comparison of its north and west pins
with revision A's, skew and insertion, the scan shift simulation through its
own chains, the four-state reset simulation of its final netlist, the spare
check with its two bad layouts, the scan enable report and the hand-off pin
check. The run with an out-of-order release planted fails on the ring's
assertion, and revision A's and the grade's syntheses are release 1.3's
(`runs/compact_derivative.rst`).

The square-slot derivative is signed off (`wdu_square`, SIGNOFF PASS with
28 passed and 6 not applicable for the command's own reasons, the record
check among them on the recording run, on the layout of 3d55405's flow),
with the lock, its design, bench, coverage and mutants,
and no pending row of the sign-off command. Every own check of it passed:
the floorplan check under the square's rule (edges, order and direction
along each edge, pin layers, the macro rows, die sides of at most 128 um)
with its two bad layouts, the Vt check, skew and insertion, the scan shift
simulation through its own chains, the four-state reset simulation of its
final netlist, the spare check with its two bad layouts, the scan enable
report and the hand-off pin check. The comparison with revision A's pins
does not apply, since its pins are on other edges by design. One target of
the project's own is missed and listed in `signoff/pending`: its global route
ends one gcell edge over the adjusted capacity, against none.

The 64-word register file derivative is signed off (`wdu_rf64`, SIGNOFF
PASS with 28 passed and 6 not applicable for the command's own reasons, the
record check among them on the recording run, in the release 1.6 run at
fe550e2), with the lock, its design, bench,
coverage and mutants, and every own check: the floorplan check under its
rule with three bad layouts, the Vt check, the comparison of its north pins
with revision A's on the raised edge, skew and insertion, the scan shift
simulation, the four-state reset simulation of its final netlist, the spare
check with its two bad layouts and the half counts (`runs/release_1_6.rst`).
The square-slot derivative was signed off again in that run after its
hold fix, with every own check passed. One target
of the project's own is missed and listed in `signoff/pending`: its global
route enters detailed routing 2 gcell edges over, against none.

Known weaknesses, found by the mutant check, by the runs and by reasoning,
and left alone:

- The 64-word derivative's global route enters detailed routing 2 gcell
  edges one track over, just above the middle macro columns; eight attempts
  left 1 to 14, and one edge was reached only where the outline sat 0.1
  points over the utilization floor or at a macro pitch that breaks M4
  spacing (`runs/rf64_derivative.rst`). Detailed routing ends clean.
- A mutant of the 64-word derivative's wrapper that enables both halves on
  every read passes the locked bench, since the read data is the same; the
  half count, not the bench, fails it.
- The routed ECO of the square and of the 64-word derivative keeps 8.5 ps
  of hold by the flow's timer, 5 ps plus the largest offset to sign-off
  measured at the square's ten worst endpoints (3.1 ps). That sample bounds
  only itself; sign-off's own hold figure is what holds the 5 ps.
- Only the 64-word derivative places port buffers at their pins. In the
  released layouts a port's buffer stands where the placement put it, in
  revision A a median 12 um and at most 120 um from its pin.

- The square-slot derivative's global route ends with one gcell edge one
  track over the capacity that the shared layer adjustment leaves, at a
  macro's pin edge, against a target of none; six attempts did not reach
  zero (`runs/square_derivative.rst`), and the item stands in
  `signoff/pending`. Detailed routing finishes with no violation. The
  compact derivative, as released, ended its first global route 12 gcell
  edges over and entered detailed routing 6 edges over; its layout stays as
  released.
- The square's pin script keeps pins clear of the core grid's straps only:
  four north pins stand in line with the north macros' own M5 straps and
  leave the edge sideways, and the side pins that straps push south are not
  spread back, so the last pins of each side edge stand in the southern
  0.5 um inset. The routes are clean.
- The run sampler (`MEASURE=1`) looks every 2 s, so steps shorter than that
  are missed, and it sums the memory of a process tree, which counts shared
  pages more than once; its peaks are upper bounds.

- Entries always return to the free lists in the order in which they were
  taken, so in revision A, revision B and the grade the two 128-entry free
  lists (1,792 flip-flops) never change their contents; the mutant that
  sticks their write at 0 survives there. The compact derivative replaces
  them with rings; the released layouts keep them.
- The compact derivative's leakage stage times setup with placement
  parasitics and ideal clocks and keeps 100 ps at SS; it moves a cell by the
  cell's own worst slack, so one round can move every cell of a path at
  once (the worst slack at placement fell from +261.7 to +105.1 ps in the
  stage's two rounds). It does not time hold, which the tree stage repairs after it.
  The cells' leakage at TT is about 0.1% of the block's power, so the stage
  saves power mainly through the flip-flops' lower internal power and the
  hold cells that the slower flip-flops make unnecessary.
- The derivative's power counts each macro at exactly 1.5 mW, while
  revision A's, revision B's and the grade's count the kit view's 0.13 mW of
  macro leakage on top (1.29 mW in all), as they were signed off. Compared
  like for like, the derivative reads 28.30 mW.
- Two pieces of the allocator's wave builder handle cases that no legal
  input reaches (slot 1 at position 15 in a double close, slot 1 in the old
  wave of a split beat).
- About 6,000 hold buffers (6,049 in revision A and 6,201 in revision B at
  7b294e7), most on scan links between flip-flops behind different clock
  gates. The grade's chain order and delay cells halve that
  (`runs/grade_closure.rst`), but revision B's chains are frozen with its
  netlist, so both revisions keep their flow.
- The grade's worst setup path is an intake input that two hold cells pad
  (191.9 ps at SS), and its +57.4 ps is the thinnest margin of the three
  configurations. The intake registers need that padding because their
  inputs have a minimum delay of 0 against the mean clock arrival.
- The grade's routed ECO adds about 660 hold buffers and routes about 1,500
  nets again (revision B's, with its spares, 530 and about 2,000), probably because routed wires take hold from inputs that
  passed on the tree stage's estimate.
- A threshold sender that starts a transfer during a ring reset, but not
  while one is in flight (`!ring_reset` left out of its start), passes the
  bench: at the ports it can at most apply the reset set, which the
  specification allows, and zero-delay simulation shows no torn word. The
  bench's sender checks run one pass with the clk low phase stretched past a
  ring period, slower than the specified core period, which a synchronous
  design allows (`runs/mode3_change.rst`, Mutant 14).
- `make ci` is at its 20-minute budget: 20 min 38 s alone on the machine in
  release 1.4's run (19 min 36 s at release 1.3). Its four bench builds take
  196 to 271 s each, and vary by that much from run to run. Revision B's changed
  bench left CI for the compact derivative's, which has the same function
  at the same period with ring free lists; it still runs in `make signoff`.
- The width mode 3 change needs six masks on revision B (M2 to M4, V1 to
  V3) and ten on the grade, where the router took three short patched nets
  up to M5 and M6; neither a cap at M4 in the detailed route nor a global
  route adjustment kept them lower.
- The cone check of the metal patches samples 21,024 register values; the
  proof of the changed layouts is the equivalence check. The bench checks
  the mode change under the edge *a* - 1 rule only as far as the ports show
  it, within one edge for a change to wave64 and within 8 for one to wave32.
- The grade's delay cells (`HB1xp67` to `HB4xp67`) are among the `xp` and
  `x1p` cells that the kit's own flow bars to ease congestion (*ASAP7
  platform configuration* of OpenROAD-flow-scripts, section on cells not to
  use). In the grade they cost no routing. Closure step 7, the grade's flow
  with 1,115 delay cells, routed with 339,826 um of wire and no violation,
  and its global route left 4 gcell edges on M6 one track over the adjusted
  capacity, all with free tracks. Step 3, with the same chains and no delay
  cell, needed 342,073 um and left 1 such edge (*1 GHz grade, hold repair
  and chain order*, Routing). The sign-off's DRC, LVS and electrical checks
  passed with the delay cells, and the DRC deck samples 36 of the die's 180
  windows.
- Power, drop and the timing of paths through the SRAM macros are
  estimates: the macros have a typical timing view only, and each counts at
  the specification's 1.5 mW.
- Revision A's final layout has logic that its repairs rebuilt (proved equal
  to the RTL), so revision B's frozen start is revision A's stitched layout,
  not its final one.
- Revision B's utilization with its spares is 55.47%, 0.03 point under the
  floorplan check's ceiling. Its spares take what that ceiling leaves, so
  they are 1.4% of its cells, fewer than the usual few percent, and a
  rebuild that added some 30 hold cells would fail the check.
- A kind with one spare a group has its second spare up to 32.6 um from a
  listed unit in revision B, beyond the 30 um bound that holds for the
  nearest.
- The metal-only stage holds no other net's wires while it routes; it
  reports any neighbour that the router moves, and none moved in the trial.
  Its retry after a pin without an access point has not been exercised, and
  a patch names cells of one layout, so it is written again whenever that
  layout is placed again.
- Revision A's setup slack fell from +242.9 to +152.6 ps with the enable
  tree, because the new placement put three hold buffers on the
  `desc_ready` input's path (`runs/scan_enable.rst`).
- The timing models cover the functional mode only. The shift mode and the
  scan enable's tree are signed off inside the block and are not in them.
- The router writes revision B's abstract in revision A's frame and height,
  so the hand-off moves it, and the GDS, by script into revision B's own
  frame. The move handles plain rectangles and polygons only, and stops on
  anything else.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It makes the changed RTL of width mode 3 first and then runs its parts three
at a time: the sign-off command's lock, design, bench, coverage and mutant
checks, the 1 GHz grade's lock, design and bench checks with the bench at
1.0 ns, the same three checks of the compact derivative at 1.176 ns and of
the grade's changed width mode 3 design at 1.0 ns, the square-slot
derivative's lock and design checks (its bench is the compact's), the
64-word register file derivative's lock, design and bench checks, the flow
through global placement and the scan stitch, the equivalence proof of the
stitched netlist against the RTL, the early sign-off on that layout, the
floorplan and Vt checks, the scan shift simulation, the four-state reset
simulation and the hand-off pin check's own cases.

`make signoff` rebuilds every layout from a clean build to GDS and the views,
and runs the whole sign-off, the project's own checks, the scan enable report
and the hand-off folder of each: revision A (`make own-checks`), revision B
(`make signoff-revb`, or any stage with `REVISION=B`), the 1 GHz grade (`make
signoff-1ghz`, or any stage with `GRADE=1GHZ`), the width mode 3 change on
revision B and on the grade (`make signoff-mode3`, with `GRADE=1GHZ` for the
grade), which also holds the base to its hand-off and to release 1.2's
checksums, checks the patched cone, proves the changed layout equal to the
changed RTL and different from the base RTL, compares its GDS with the
base's layer by layer and runs the own checks, the bad patches of
`tests/cases/eco/`, each of which must be refused, the compact derivative
(`make signoff-compact`, or any stage with `DERIVATIVE=compact`), with the run
with an out-of-order release planted (`make compact-order-must-fail`) and the
syntheses of revision A and the grade against release 1.3's (`make
base-synthesis-check`), the square-slot derivative (`make signoff-square`, or
any stage with `DERIVATIVE=square`) with its floorplan rule's bad layouts
(`make floorplan-rule-cases`), the 64-word register file derivative (`make
signoff-rf64`, or any stage with `DERIVATIVE=rf64`) with its floorplan
rule's bad layouts (`make rf64-floorplan-rule-cases`) and the count of each
macro half's reads and writes (`make rf64-half-counts`), revision A's and
the compact's final layouts against release 1.4's checksums (`make
release-1-4-check`), and both changes of width mode 3 and the square's
routed layout before its ECO against release 1.5's (`make
release-1-5-check`), and the bench at `WAVE_SLOTS` = 10 (`make
bench-slots10`). The parts run as jobs, `SIGNOFF_JOBS` at a time (3 by default), each after the jobs
whose files it reads; each job's log is in `build/signoff_jobs/`, whole
sign-off runs take a lock one at a time, and a job fails when a job that it
needs has failed. `make signoff MEASURE=1` samples the run from outside and
writes the wall time and peak memory of every stage and check to
`build/signoff_resources.txt`. The function-neutral trial on revision B
(`make signoff-eco-trial`) is no longer part of `make signoff`. `make
eco-metal ECO_PATCH=eco/NAME.patch` applies a patch to revision B (or, with
`GRADE=1GHZ`, to the grade) in a folder of its own,
`build/wdu_revb_eco_NAME` (or `build/wdu_1ghz_eco_NAME`), and `make
spare-check` measures the spares of a final layout. `make handoff` builds a
layout's hand-off folder on its own; its contents are listed in the
integration notes. `make bench-slots10` builds the bench at `WAVE_SLOTS` =
10 from a copy of the RTL with that default, and gives the bench the row
count on its run line.

The project needs the installed `signoff` command, which is the sign-off, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and ImageMagick (for the README picture only). The tools
that run synthesis, place and route, simulation and equivalence, with their
versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst). `build/` holds every generated file and
is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the project's models of the SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `tests/` | scan shift and four-state reset benches, and the project's own check cases |
| `constraints/` | one SDC per mode, and the 64-word derivative's own pair |
| `rtl/compact/` | the compact derivative's ring free list, which its file list names in place of `rtl/wdu_free_list.sv` |
| `rtl/rf64/` | the 64-word register file derivative's staging wrapper of two macros, which its file list names in place of `rtl/wdu_sram.sv` |
| `eco/` | metal-only patches, the RTL patch of the width mode 3 change, release 1.2's base checksums, release 1.3's synthesis checksums, release 1.4's and release 1.5's layout checksums and the notes on writing a change |
| `flow/` | one Tcl script per stage, settings, the pin file |
| `scripts/` | the pin-file generators, the project's own checks, the hand-off scripts and the run sampler |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and the records of the runs that decided something |
