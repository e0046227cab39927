# The 1 GHz grade is synthesized, swapped and stitched on its own at a 1.0 ns
# core period, and placed and routed in revision B's outline with its pins.
GRADE ?= 850MHZ
ifeq ($(GRADE),1GHZ)
SYNTH_DIR = build/wdu_1ghz/synth
EQ_DIR = build/wdu_1ghz/equivalence
EQ_NETLIST ?= $(lastword $(wildcard build/wdu_1ghz/synth/wdu.v build/wdu_1ghz/wdu_scan.v build/wdu_1ghz/4_place.odb))
CORE_PERIOD = 1000
export CORE_PERIOD
else ifneq ($(GRADE),850MHZ)
$(error GRADE is 850MHZ or 1GHZ, not $(GRADE))
endif

# The compact derivative (specification, Compact derivative) has release
# 1.3's function with ring free lists, chosen by its own file list
# (design_compact.json), in revision A's width, cut from the south.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),compact)
ifneq ($(GRADE),850MHZ)
$(error the compact derivative runs at 850MHZ only)
endif
DESIGN_JSON = design_compact.json
SYNTH_DIR = build/wdu_compact/synth
EQ_DIR = build/wdu_compact/equivalence
EQ_NETLIST ?= $(lastword $(wildcard build/wdu_compact/synth/wdu.v build/wdu_compact/wdu_scan.v build/wdu_compact/4_place.odb))
# The square-slot derivative (specification, Square-slot derivative) has the
# compact derivative's file list in a square outline of its own, with the
# intake on the west edge and the outputs on the east, synthesized in its
# own folder.
else ifeq ($(DERIVATIVE),square)
ifneq ($(GRADE),850MHZ)
$(error the square-slot derivative runs at 850MHZ only)
endif
DESIGN_JSON = design_compact.json
SYNTH_DIR = build/wdu_square/synth
EQ_DIR = build/wdu_square/equivalence
EQ_NETLIST ?= $(lastword $(wildcard build/wdu_square/synth/wdu.v build/wdu_square/wdu_scan.v build/wdu_square/4_place.odb))
# The 64-word register file derivative (specification, 64-word register file
# derivative) has the compact derivative's function with each staging slice
# in two 64 x 64 macros, chosen by its own file list, with constraints that
# derate that macro, in revision A's width and a taller outline.
else ifeq ($(DERIVATIVE),rf64)
ifneq ($(GRADE),850MHZ)
$(error the 64-word register file derivative runs at 850MHZ only)
endif
DESIGN_JSON = design_rf64.json
SYNTH_DIR = build/wdu_rf64/synth
EQ_DIR = build/wdu_rf64/equivalence
EQ_NETLIST ?= $(lastword $(wildcard build/wdu_rf64/synth/wdu.v build/wdu_rf64/wdu_scan.v build/wdu_rf64/4_place.odb))
MACRO_MASTER = fakeregfile_64x64
MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(MACRO_MASTER).lib
MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/$(MACRO_MASTER).lef
MACRO_MODEL = model/$(MACRO_MASTER).sv
SYNTH_SDC = constraints/wdu_rf64_func.sdc
FUNC_SDC = constraints/wdu_rf64_func.sdc
SHIFT_SDC = constraints/wdu_rf64_shift.sdc
else ifneq ($(DERIVATIVE),)
$(error DERIVATIVE is compact, square, rf64 or empty, not $(DERIVATIVE))
endif
MACRO_MASTER ?= fakeregfile_128x64

include tools/tools.mk
include tools/simulation.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# A metal-only change applies the patch ECO_PATCH to revision B's routed
# layout, or with GRADE=1GHZ to the grade's, in a folder of its own named
# after the patch (eco/trial.patch builds build/wdu_revb_eco_trial).
# Revision and folder are set here, not taken from the environment, so that
# a nested make cannot write the change into the base.
ECO_PATCH ?=
ifneq ($(ECO_PATCH),)
ECO_NAME ?= $(basename $(notdir $(ECO_PATCH)))
ifeq ($(GRADE),1GHZ)
ECO_BASE_BUILD = build/wdu_1ghz
ECO_BASE_MAKE = GRADE=1GHZ
else
REVISION = B
ifneq ($(REVISION),B)
$(error a metal-only change applies to revision B or the 1 GHz grade)
endif
ECO_BASE_BUILD = build/wdu_revb
ECO_BASE_MAKE = REVISION=B
endif
ECO_BASE = $(ECO_BASE_BUILD)/final.odb
ECO_BASE_SPEF = $(ECO_BASE_BUILD)/final.spef
BUILD = $(ECO_BASE_BUILD)_eco_$(ECO_NAME)
ifneq ($(filter build/wdu build/wdu_revb build/wdu_1ghz,$(patsubst %/,%,$(BUILD))),)
$(error a metal-only change is built in its own folder, not in $(BUILD))
endif
endif

# The late change of width mode 3 (specification, Late change: width mode 3
# on divergence alone). rtl/ keeps the base function. The changed one is the
# RTL patch MODE3_RTL_PATCH, applied to a copy in build/mode3/rtl, which is
# synthesized on its own at each grade's period as the reference of the
# changed layouts, eco/revb/mode3.patch on revision B and eco/1ghz/mode3.patch
# on the grade.
MODE3_RTL_PATCH = eco/mode3_rtl.patch
MODE3_RTL_DIR = build/mode3/rtl
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(GRADE),1GHZ)
MODE3_DESIGN = design_1ghz_mode3.json
MODE3_SYNTH_DIR = build/wdu_1ghz_mode3/synth
MODE3_CONFIG = signoff/wdu_1ghz_eco_mode3.toml
BASE_SYNTH_DIR = build/wdu_1ghz/synth
BASE_CHAIN_TABLE = build/wdu_1ghz/scan_chains.tsv
else
MODE3_DESIGN = design_mode3.json
MODE3_SYNTH_DIR = build/wdu_mode3/synth
MODE3_CONFIG = signoff/wdu_revb_eco_mode3.toml
BASE_SYNTH_DIR = build/wdu/synth
BASE_CHAIN_TABLE = build/wdu/scan_chains.tsv
endif
MODE3_PATCH = eco/$(if $(filter 1GHZ,$(GRADE)),1ghz,revb)/mode3.patch

# only the compact derivative has the leakage stage
override LEAKAGE_STAGE :=

# Revision B gives up a strip along the south edge. It starts from revision
# A's stitched netlist and pin file, so it neither swaps nor stitches.
REVISION ?= A
REVISION_A_BUILD = build/wdu
STITCH_STAGE = $(if $(filter A,$(REVISION)),yes,)
ifeq ($(GRADE),1GHZ)
ifneq ($(REVISION),A)
$(error the 1 GHz grade takes revision B's outline by GRADE=1GHZ alone, without REVISION)
endif
BUILD ?= build/wdu_1ghz
FLOORPLAN_NETLIST = $(SYNTH_NETLIST)
SCAN_SWAP = flow/scan_swap.tcl
SPARE_START = $(BUILD)/3_stitch.odb
PLACE_START = $(BUILD)/3_spares.odb
FEEDS_FILE = signoff/wdu_1ghz_feeds.toml
COMMON := flow/common.tcl flow/settings.tcl flow/settings_revb.tcl flow/settings_1ghz.tcl
else ifeq ($(DERIVATIVE),compact)
ifneq ($(REVISION),A)
$(error the compact derivative takes its outline by DERIVATIVE=compact alone, without REVISION)
endif
override LEAKAGE_STAGE := yes
BUILD ?= build/wdu_compact
FLOORPLAN_NETLIST = $(SYNTH_NETLIST)
SCAN_SWAP = flow/scan_swap.tcl
SPARE_START = $(BUILD)/3_stitch.odb
PLACE_START = $(BUILD)/3_spares.odb
FEEDS_FILE = signoff/wdu_compact_feeds.toml
COMMON := flow/common.tcl flow/settings.tcl flow/settings_compact.tcl
else ifeq ($(DERIVATIVE),square)
ifneq ($(REVISION),A)
$(error the square-slot derivative takes its outline by DERIVATIVE=square alone, without REVISION)
endif
override LEAKAGE_STAGE := yes
BUILD ?= build/wdu_square
FLOORPLAN_NETLIST = $(SYNTH_NETLIST)
SCAN_SWAP = flow/scan_swap.tcl
SPARE_START = $(BUILD)/3_stitch.odb
PLACE_START = $(BUILD)/3_spares.odb
FEEDS_FILE = signoff/wdu_square_feeds.toml
COMMON := flow/common.tcl flow/settings.tcl flow/settings_square.tcl
FLOORPLAN_SCRIPT = flow/floorplan_square.tcl
PIN_FILE = flow/wdu_square_pins.tcl
PIN_SCRIPT = scripts/pins_square.tcl
PIN_SETTINGS = flow/settings.tcl flow/settings_square.tcl
else ifeq ($(DERIVATIVE),rf64)
ifneq ($(REVISION),A)
$(error the 64-word register file derivative takes its outline by DERIVATIVE=rf64 alone, without REVISION)
endif
override LEAKAGE_STAGE := yes
BUILD ?= build/wdu_rf64
FLOORPLAN_NETLIST = $(SYNTH_NETLIST)
SCAN_SWAP = flow/scan_swap.tcl
SPARE_START = $(BUILD)/3_stitch.odb
PLACE_START = $(BUILD)/3_spares.odb
FEEDS_FILE = signoff/wdu_rf64_feeds.toml
COMMON := flow/common.tcl flow/settings.tcl flow/settings_rf64.tcl
FLOORPLAN_SCRIPT = flow/floorplan_rf64.tcl
PIN_FILE = flow/wdu_rf64_pins.tcl
PIN_SETTINGS = flow/settings.tcl flow/settings_rf64.tcl
else ifeq ($(REVISION),B)
BUILD ?= build/wdu_revb
FLOORPLAN_NETLIST = $(REVISION_A_BUILD)/wdu_scan.v
SCAN_SWAP =
SPARE_START = $(BUILD)/2_gpl.odb
PLACE_START = $(BUILD)/3_spares.odb
FEEDS_FILE = signoff/wdu_revb_feeds.toml
COMMON := flow/common.tcl flow/settings.tcl flow/settings_revb.tcl
else ifeq ($(REVISION),A)
BUILD ?= build/wdu
FLOORPLAN_NETLIST = $(SYNTH_NETLIST)
SCAN_SWAP = flow/scan_swap.tcl
PLACE_START = $(BUILD)/3_stitch.odb
FEEDS_FILE = signoff/wdu_feeds.toml
COMMON := flow/common.tcl flow/settings.tcl
else
$(error REVISION is A or B, not $(REVISION))
endif
CTS_START = $(BUILD)/$(if $(filter yes,$(LEAKAGE_STAGE)),4_leakage,4_place).odb
# every layout but the square's takes revision A's floorplan script and pins
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PIN_FILE ?= flow/wdu_pins.tcl
PIN_SCRIPT ?= scripts/pins.tcl
PIN_SETTINGS ?= flow/settings.tcl
# Only the 64-word register file derivative has constraints of its own. The
# files are exported to the tools, so a nested make sets them again here and
# takes none from its parent.
ifneq ($(DERIVATIVE),rf64)
FUNC_SDC = constraints/wdu_func.sdc
SHIFT_SDC = constraints/wdu_shift.sdc
endif
SCAN_STITCH ?= flow/scan_stitch.tcl
SIGNOFF_CONFIG ?= $(if $(DERIVATIVE),signoff/wdu_$(DERIVATIVE).toml,signoff/wdu.toml)
KIT_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_VIEW := $(BUILD)/views/$(MACRO_MASTER).lib
export GRADE REVISION DERIVATIVE BUILD CTS_START PIN_FILE FUNC_SDC SHIFT_SDC SCAN_SWAP SCAN_STITCH SYNTH_NETLIST FLOORPLAN_NETLIST SPARE_START PLACE_START MACRO_VIEW
export ECO_BASE ECO_PATCH

.PHONY: floorplan gpl stitch spares place cts grt route eco final gds views handoff handoff-pin-cases enable-report skew signoff ci ci-flow own-checks early picture doc-picture pins feeds clean FORCE
.PHONY: signoff-revb own-checks-revb compare-pins signoff-1ghz own-checks-1ghz path-classes eco-metal signoff-eco-trial eco-base-check spare-check spare-check-case eco-patch-cases
.PHONY: own-checks-rf64 rf64-floorplan-rule-cases signoff-rf64 signoff-rf64-layout signoff-rf64-checks rf64-half-counts floorplan-rule-cases own-checks-square signoff-square signoff-square-layout signoff-square-checks placement-figures cells-by-unit compact-order-must-fail own-checks-compact base-synthesis-check signoff-compact mode3-rtl mode3-synth eco-equivalence own-checks-eco signoff-mode3 mode3-bench-must-fail eco-base-release-check mode3-cone eco-gds-layers

floorplan: $(BUILD)/1_floorplan.odb
gpl: $(BUILD)/2_gpl.odb
ifeq ($(STITCH_STAGE),yes)
stitch: $(BUILD)/3_stitch.odb
else
stitch:
	@echo "stitch: revision B reads revision A's stitched netlist $(FLOORPLAN_NETLIST) and does not stitch"; exit 1
endif
ifneq ($(SPARE_START),)
spares: $(BUILD)/3_spares.odb
else
spares:
	@echo "spares: revision A has no spare cells"; exit 1
endif
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# the flow through global placement and the stitch, and the stitched
# database proved equal to the RTL
ci-flow: stitch
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/3_stitch.odb

# The test command: sign-off's lock, design, bench, coverage and mutant
# checks, the compact derivative's bench, which has the changed width mode 3
# at 1.176 ns, the grade's changed bench at 1.0 ns, the square-slot
# derivative's lock and design, the flow through the stitch, the early
# sign-off on that layout and the project's own checks of it. Revision B's
# changed bench, the same function at the same period as the derivative's
# with the base free list, runs in make signoff. The square-slot derivative
# has the compact derivative's file list and bench, so its bench is not
# built again.
# The parts run CI_JOBS at a time, after the changed RTL that two of the
# benches read, and each part's output is printed in one piece when it ends.
CI_CHECKS = lock,design,bench,coverage,mutants
CI_JOBS ?= 3
CI_PARTS = ci-bench-wdu ci-bench-1ghz ci-flow ci-early ci-floorplan ci-vt ci-scan-sim ci-reset-sim \
  ci-bench-compact ci-bench-1ghz-mode3 ci-design-square ci-bench-rf64 handoff-pin-cases
.PHONY: $(CI_PARTS)
ci:
	$(MAKE) mode3-rtl
	$(MAKE) -j$(CI_JOBS) --output-sync=target $(CI_PARTS)
	@echo "ci: $(words $(CI_PARTS)) passed, 0 failed"

ci-bench-wdu:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

ci-bench-1ghz:
	signoff run signoff/wdu_1ghz.toml --only lock,design,bench

ci-bench-compact:
	signoff run signoff/wdu_compact.toml --only lock,design,bench

ci-bench-1ghz-mode3:
	signoff run signoff/wdu_1ghz_eco_mode3.toml --only lock,design,bench

ci-bench-rf64:
	signoff run signoff/wdu_rf64.toml --only lock,design,bench

ci-design-square:
	signoff run signoff/wdu_square.toml --only lock,design

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_stitch.def

ci-floorplan: ci-flow
	LAYOUT=$(BUILD)/3_stitch.odb $(PNR) scripts/check_floorplan.tcl

ci-vt: ci-flow
	LAYOUT=$(BUILD)/3_stitch.odb $(PNR) scripts/check_vt.tcl

# one after the other, since both make the simulator's cell variants
ci-scan-sim: ci-flow
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/wdu_scan.v SCAN_TABLE=$(BUILD)/scan_chains.tsv

ci-reset-sim: ci-scan-sim
	$(MAKE) reset-sim RESET_NETLIST=$(BUILD)/wdu_scan.v

# Each stage reruns when the content of its inputs changes. A stamp holds
# their checksums and is rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): started, log $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(PNR) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 25 $(BUILD)/logs/$(1).log; \
	  echo "$(1): failed after $$(( $$(date +%s) - start )) s"; \
	  exit 1; \
	fi
endef

# macro view without internal power, so that each macro counts at the
# specification's 1.5 mW and not at the view's energy per clock edge
$(MACRO_VIEW): $(KIT_DIR)/lib/NLDM/$(MACRO_MASTER).lib
	@mkdir -p $(@D)
	awk '/internal_power *\(/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  { print }' $< > $@
	@if grep -q internal_power $@; then echo "internal power left in $@"; exit 1; fi
# The kit's view also states 128.9 uW of leakage a macro, which sign-off
# adds to the 1.5 mW. The derivative's view drops it too, so that each macro
# counts at exactly 1.5 mW; the released layouts keep the view that they were
# signed off with.
ifneq ($(filter compact square rf64,$(DERIVATIVE)),)
	sed -i 's/^\( *cell_leakage_power *:\).*/\1 0;/' $@
	@if grep -Eq '^ *cell_leakage_power *: *[1-9]|leakage_power *\(' $@; then echo "leakage left in $@"; exit 1; fi
endif

$(BUILD)/stamps/floorplan.sha: $(FLOORPLAN_NETLIST) $(FUNC_SDC) $(MACRO_VIEW) $(COMMON) $(FLOORPLAN_SCRIPT) $(PIN_FILE) $(SCAN_SWAP) FORCE
	$(stamp)

$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call stage,1_floorplan,$(basename $(notdir $(FLOORPLAN_SCRIPT))))

$(BUILD)/stamps/gpl.sha: $(BUILD)/1_floorplan.odb $(FUNC_SDC) $(MACRO_VIEW) $(COMMON) flow/gpl.tcl FORCE
	$(stamp)

$(BUILD)/2_gpl.odb: $(BUILD)/stamps/gpl.sha
	$(call stage,2_gpl,gpl)

ifeq ($(STITCH_STAGE),yes)
$(BUILD)/stamps/stitch.sha: $(BUILD)/2_gpl.odb $(FUNC_SDC) $(MACRO_VIEW) $(COMMON) flow/stitch.tcl $(SCAN_STITCH) FORCE
	$(stamp)

$(BUILD)/3_stitch.odb: $(BUILD)/stamps/stitch.sha
	$(call stage,3_stitch,stitch)
else
# revision A's stitched netlist, made only where it is missing
$(FLOORPLAN_NETLIST):
	$(MAKE) stitch REVISION=A BUILD=$(REVISION_A_BUILD)
endif

# spare cells after the global placement and the stitch, revision B and the
# 1 GHz grade only
ifneq ($(SPARE_START),)
$(BUILD)/stamps/spares.sha: $(SPARE_START) $(MACRO_VIEW) $(COMMON) flow/spares.tcl FORCE
	$(stamp)

$(BUILD)/3_spares.odb: $(BUILD)/stamps/spares.sha
	$(call stage,3_spares,spares)
endif

$(BUILD)/stamps/place.sha: $(PLACE_START) $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/place.tcl flow/scan_enable.tcl flow/port_buffers.tcl FORCE
	$(stamp)

$(BUILD)/4_place.odb: $(BUILD)/stamps/place.sha
	$(call stage,4_place,place)

# leakage recovery on the placed layout, the compact derivative only
ifeq ($(LEAKAGE_STAGE),yes)
$(BUILD)/stamps/leakage.sha: $(BUILD)/4_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/leakage.tcl FORCE
	$(stamp)

$(BUILD)/4_leakage.odb: $(BUILD)/stamps/leakage.sha
	$(call stage,4_leakage,leakage)
endif

$(BUILD)/stamps/cts.sha: $(CTS_START) $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/cts.tcl FORCE
	$(stamp)

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts.sha
	$(call stage,5_cts,cts)

$(BUILD)/stamps/grt.sha: $(BUILD)/5_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/grt.tcl FORCE
	$(stamp)

$(BUILD)/6_grt.odb: $(BUILD)/stamps/grt.sha
	$(call stage,6_grt,grt)

$(BUILD)/stamps/route.sha: $(BUILD)/6_grt.odb $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/route.tcl FORCE
	$(stamp)

$(BUILD)/7_route.odb: $(BUILD)/stamps/route.sha
	$(call stage,7_route,route)

$(BUILD)/stamps/eco.sha: $(BUILD)/7_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/eco.tcl FORCE
	$(stamp)

$(BUILD)/8_eco.odb: $(BUILD)/stamps/eco.sha
	$(call stage,8_eco,eco)

ifeq ($(ECO_PATCH),)
$(BUILD)/stamps/final.sha: $(BUILD)/8_eco.odb $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/final.tcl FORCE
	$(stamp)

$(BUILD)/final.odb: $(BUILD)/stamps/final.sha
	$(call stage,final,final)

eco-metal:
	@echo "eco-metal: FAIL, name the patch, as in make eco-metal ECO_PATCH=eco/trial.patch"; exit 1
else
# The metal-only change takes its final layout from the base's, with the
# patch applied, and not from the stages above. The base is built only where
# it is missing.
$(BUILD)/stamps/eco_metal.sha: $(ECO_BASE) $(ECO_BASE_SPEF) $(ECO_PATCH) $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_VIEW) $(COMMON) flow/eco_metal.tcl FORCE
	$(stamp)

$(BUILD)/final.odb: $(BUILD)/stamps/eco_metal.sha
	$(call stage,eco_metal,eco_metal)
	@grep '^eco:' $(BUILD)/logs/eco_metal.log

$(ECO_BASE) $(ECO_BASE_SPEF) &:
	$(MAKE) final $(ECO_BASE_MAKE) BUILD=$(ECO_BASE_BUILD) ECO_PATCH=

eco-metal: $(BUILD)/final.odb
endif

# GDS from the final DEF and the cells' layouts, in the kit's layer map
GDS_FILES = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/$(MACRO_MASTER).lef
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd design=$(BUILD)/final.def -rd out=$@ \
	  -rd technology=$(KIT_DIR)/KLayout/asap7.lyt -rd top=wdu -rd gds="$(GDS_FILES)" \
	  -rd lefs="$(LEF_FILES)" -rd allow_empty='$(MACRO_CELLS)' > $(BUILD)/logs/gds.log 2>&1 \
	  || (tail -n 20 $(BUILD)/logs/gds.log; exit 1)
	@test -s $@

# hand-off views: timing model and parasitics a corner, in a session each,
# the abstract, and each mode's constraints as the timer holds them after the
# tree
VIEWS = $(BUILD)/views
HANDOFF = $(BUILD)/handoff
VIEW_CORNERS = ss tt ff
MODEL_SDC = $(VIEWS)/wdu_func_model.sdc
ABSTRACT_LEF = $(VIEWS)/wdu_abstract.lef
$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/wdu_%.lib: $(BUILD)/final.odb $(MODEL_SDC) $(MACRO_VIEW) $(COMMON) flow/views.tcl
	@mkdir -p $(BUILD)/logs $(@D)
	VIEW_CORNER=$* VIEWS=$(VIEWS) ABSTRACT_LEF=$(ABSTRACT_LEF) FUNC_SDC=$(MODEL_SDC) $(PNR) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	  || (tail -n 20 $(BUILD)/logs/views_$*.log; exit 1)
	@test -s $@ && test -s $(VIEWS)/wdu_$*.spef

# each mode's file as the flow reads it
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)
define handoff_sdc_rule
$(VIEWS)/wdu_$(1).sdc: $(BUILD)/final.odb $(HANDOFF_SDC_$(1)) $(MACRO_VIEW) $(COMMON) flow/handoff_sdc.tcl
	@mkdir -p $(BUILD)/logs $$(@D)
	MODE_SDC=$(HANDOFF_SDC_$(1)) MODE_SDC_OUT=$$@ $(PNR) flow/handoff_sdc.tcl > $(BUILD)/logs/handoff_sdc_$(1).log 2>&1 \
	  || (tail -n 20 $(BUILD)/logs/handoff_sdc_$(1).log; exit 1)
	@test -s $$@
endef
$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(mode))))

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wdu_$(corner).lib) $(VIEWS)/wdu_func.sdc $(VIEWS)/wdu_shift.sdc $(BUILD)/final.gds
	@test -s $(ABSTRACT_LEF)

# The hand-off folder, made afresh: routed database, GDS, netlist, views,
# constraints and pin file, the pins of the abstract and the DEF held to the
# pin file, and a manifest with the sign-off result that the folder comes
# from. Revision B's abstract and GDS are moved into its own frame, whose
# origin is its die's lower-left corner. Revision B and the 1 GHz grade add
# the list of their spare cells in that frame, with the spares that a change
# has taken marked. A metal-only change adds its patch, and the change of
# width mode 3 its changed RTL.
SIGNOFF_NAME = $(if $(ECO_PATCH),$(notdir $(BUILD)),$(if $(filter 1GHZ,$(GRADE)),wdu_1ghz,$(if $(DERIVATIVE),wdu_$(DERIVATIVE),$(if $(filter B,$(REVISION)),wdu_revb,wdu))))
MANIFEST_REVISION = $(if $(filter 1GHZ,$(GRADE)),B-1GHZ,$(if $(DERIVATIVE),$(shell echo $(DERIVATIVE) | tr a-z A-Z),$(REVISION)))$(if $(ECO_PATCH),-ECO-$(ECO_NAME))
SIGNOFF_REPORT = build/signoff/$(SIGNOFF_NAME)/report.json
handoff: views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.odb $(HANDOFF)/wdu.odb
	cp $(BUILD)/final.def $(HANDOFF)/wdu.def
	cp $(BUILD)/final.v $(HANDOFF)/wdu.v
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wdu_$(corner).lib $(VIEWS)/wdu_$(corner).spef) $(HANDOFF)/
	cp $(VIEWS)/wdu_func.sdc $(VIEWS)/wdu_shift.sdc $(HANDOFF)/
	cp $(PIN_FILE) $(HANDOFF)/wdu_pins.tcl
	klayout -zz -r scripts/gds_frame.py -rd design=$(BUILD)/final.def -rd gds_in=$(BUILD)/final.gds \
	  -rd gds_out=$(HANDOFF)/wdu.gds -rd top=wdu
	python3 scripts/lef_frame.py $(HANDOFF)/wdu.def $(ABSTRACT_LEF) $(HANDOFF)/wdu.lef
	python3 scripts/check_handoff_pins.py $(HANDOFF)/wdu_pins.tcl $(HANDOFF)/wdu.def $(HANDOFF)/wdu.lef
	if [ -n "$(ECO_PATCH)" ]; then cp $(ECO_PATCH) $(HANDOFF)/$(notdir $(ECO_PATCH)); fi
	if [ "$(ECO_NAME)" = mode3 ]; then \
	  $(MAKE) mode3-rtl && mkdir -p $(HANDOFF)/rtl && cp $(MODE3_RTL_DIR)/*.sv $(MODE3_RTL_PATCH) $(HANDOFF)/rtl/ \
	  && printf '%s\n' "Generated by make mode3-rtl at commit $$(git describe --always --dirty --abbrev=40):" \
	    "the RTL files of rtl/ with $(MODE3_RTL_PATCH) applied, which changes wdu_width_select.sv" \
	    "alone. This is the changed design of this layout: width mode 3 decides on divergence" \
	    "alone. The other files are copies of rtl/." > $(HANDOFF)/rtl/GENERATED.txt; \
	fi
	$(if $(SPARE_START),LAYOUT=$(BUILD)/final.odb SPARE_LIST=$(HANDOFF)/wdu_spares.txt $(PNR) scripts/spare_list.tcl \
	  > $(BUILD)/logs/spare_list.log 2>&1 || (tail -n 20 $(BUILD)/logs/spare_list.log; exit 1))
	python3 scripts/handoff_manifest.py $(HANDOFF) --revision $(MANIFEST_REVISION) \
	  --commit $$(git describe --always --dirty --abbrev=40) --signoff $(SIGNOFF_REPORT)
	ls -l $(HANDOFF)

# The hand-off pin check on its own cases: the good pair passes, every bad
# one fails with a mismatch, and the abstract in the DEF's frame is moved into
# the good one.
PIN_CASES = tests/cases/handoff_pins
PIN_CHECK = python3 scripts/check_handoff_pins.py $(PIN_CASES)/pins.tcl
handoff-pin-cases:
	@mkdir -p $(BUILD)
	$(PIN_CHECK) $(PIN_CASES)/good.def $(PIN_CASES)/good.lef
	@for pair in "good.def moved.lef" "wrong_layer.def good.lef" "good.def missing.lef" "good.def def_frame.lef"; do \
	  set -- $$pair; \
	  if output=$$($(PIN_CHECK) $(PIN_CASES)/$$1 $(PIN_CASES)/$$2 2>&1); then \
	    echo "$$1 $$2: passed, and must fail"; exit 1; \
	  fi; \
	  if ! echo "$$output" | grep -Eq '^handoff pins: [0-9]+ pins, [1-9][0-9]* mismatches$$'; then \
	    echo "$$output"; echo "$$1 $$2: failed without a mismatch"; exit 1; \
	  fi; \
	  echo "$$1 $$2: fails with a mismatch, as it must"; \
	done
	python3 scripts/lef_frame.py $(PIN_CASES)/good.def $(PIN_CASES)/def_frame.lef $(BUILD)/def_frame_moved.lef
	cmp $(BUILD)/def_frame_moved.lef $(PIN_CASES)/good.lef

# the scan enable's nets at SS in the mode shift, for the run records
enable-report: $(BUILD)/final.odb
	ENABLE_DB=$(BUILD)/final.odb ENABLE_SPEF=$(BUILD)/final.spef $(PNR) scripts/scan_enable_report.tcl \
	  > $(BUILD)/logs/enable.log 2>&1 || (tail -n 20 $(BUILD)/logs/enable.log; exit 1)
	grep '^enable\.' $(BUILD)/logs/enable.log

# the worst setup path at SS in func of each class of path, on a placed
# database or, with CLASS_SPEF, a routed one
CLASS_DB ?= $(BUILD)/4_place.odb
path-classes:
	@mkdir -p $(BUILD)/logs
	CLASS_DB=$(CLASS_DB) $(if $(CLASS_SPEF),CLASS_SPEF=$(CLASS_SPEF)) $(PNR) scripts/path_classes.tcl \
	  > $(BUILD)/logs/path_classes.log 2>&1 || (tail -n 20 $(BUILD)/logs/path_classes.log; exit 1)
	grep -E '^(clock_tree|parasitics|class| )' $(BUILD)/logs/path_classes.log

# bus wire length, port slack by interface and a global route of a placed
# database, for the comparison of macro arrangements, or with FIGURES_SPEF
# the first two on a routed one
FIGURES_DB ?= $(BUILD)/4_place.odb
placement-figures:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	FIGURES_DB=$(FIGURES_DB) $(if $(FIGURES_SPEF),FIGURES_SPEF=$(FIGURES_SPEF)) FIGURES_CONGESTION=$(BUILD)/reports/placement_congestion.rpt \
	  $(PNR) scripts/placement_figures.tcl \
	  > $(BUILD)/logs/placement_figures.log 2>&1 || (tail -n 20 $(BUILD)/logs/placement_figures.log; exit 1)
	grep -E '^figures\.|^\[INFO GRT-0096\]|^(M[2-7]|Total) ' $(BUILD)/logs/placement_figures.log

# clock insertion delay and skew on the final database, one corner a session
skew: $(BUILD)/final.odb
	for corner in ss ff; do \
	  CLOCK_DB=$(BUILD)/final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(BUILD)/final.spef \
	    $(PNR) scripts/clock_report.tcl > $(BUILD)/logs/skew_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/logs/skew_$$corner.log; exit 1; }; \
	  grep -E '^(clk|ring_clk)\.' $(BUILD)/logs/skew_$$corner.log; \
	done

# The spare cells of revision B and the 1 GHz grade against the plan in the
# settings, and the same check on two copies of the final layout, which must
# fail: one without a group, whose fault names the group, and one without
# the spare flip-flops within the bound of a cell of the issue control, whose
# fault names the unit and the kind. Both copies are written in turn to the
# one file SPARE_CASE.
SPARE_CASE ?= $(BUILD)/spare_case.odb
SPARE_CASE_GROUP = spare_3_2
SPARE_CASE_UNIT = u_issue
SPARE_CASE_KIND = flop
SPARE_CASE_MAKE = LAYOUT=$(BUILD)/final.odb SPARE_CASE=$(SPARE_CASE) $(PNR) scripts/spare_case.tcl
SPARE_CASE_CHECK = LAYOUT=$(SPARE_CASE) $(PNR) scripts/check_spares.tcl 2>&1
ifneq ($(SPARE_START),)
spare-check:
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_spares.tcl

spare-check-case:
	@mkdir -p $(dir $(SPARE_CASE))
	SPARE_CASE_GROUP=$(SPARE_CASE_GROUP) SPARE_CASE_KIND= $(SPARE_CASE_MAKE)
	@if output=$$($(SPARE_CASE_CHECK)); then \
	  echo "$$output"; echo "$@: passed without $(SPARE_CASE_GROUP), and must fail"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(spares\.fault|spare check)'; \
	if ! echo "$$output" | grep -Eq '^spare check: FAIL, [1-9][0-9]* faults$$' \
	  || ! echo "$$output" | grep -Eq '^spares\.fault: .*\<$(SPARE_CASE_GROUP)\>'; then \
	  echo "$@: failed without naming the missing group $(SPARE_CASE_GROUP)"; exit 1; \
	fi; \
	echo "$@: fails without $(SPARE_CASE_GROUP) and names it, as it must"
	SPARE_CASE_GROUP= SPARE_CASE_KIND=$(SPARE_CASE_KIND) SPARE_CASE_UNIT=$(SPARE_CASE_UNIT) $(SPARE_CASE_MAKE)
	@if output=$$($(SPARE_CASE_CHECK)); then \
	  echo "$$output"; echo "$@: passed without spare $(SPARE_CASE_KIND)s near $(SPARE_CASE_UNIT), and must fail"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(spares\.fault|spares\.distance $(SPARE_CASE_UNIT) $(SPARE_CASE_KIND):|spare check)'; \
	if ! echo "$$output" | grep -Eq '^spare check: FAIL, [1-9][0-9]* faults$$' \
	  || ! echo "$$output" | grep -Eq '^spares\.fault: $(SPARE_CASE_UNIT): .* from the nearest spare $(SPARE_CASE_KIND), .* over '; then \
	  echo "$@: failed without a distance fault of $(SPARE_CASE_UNIT) to a spare $(SPARE_CASE_KIND)"; exit 1; \
	fi; \
	echo "$@: fails without spare $(SPARE_CASE_KIND)s near $(SPARE_CASE_UNIT) and names the distance, as it must"
else
spare-check spare-check-case:
	@echo "$@: FAIL, revision A has no spare cells"; exit 1
endif

# The project's own checks of the final layout; each runs, and any failure
# fails the target at the end. The simulations read the final netlist, which
# the hand-off folder holds, in a folder apart from CI's simulations of the
# stitched netlist.
own-checks:
	failed=0; \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_vt.tcl || failed=$$((failed + 1)); \
	$(MAKE) skew || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SIM_DIR=$(BUILD)/final_sim SCAN_NETLIST=$(BUILD)/final.v \
	  SCAN_TABLE=$(BUILD)/scan_chains.tsv || failed=$$((failed + 1)); \
	$(MAKE) reset-sim SIM_DIR=$(BUILD)/final_sim RESET_NETLIST=$(BUILD)/final.v || failed=$$((failed + 1)); \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# The project's own checks of revision B's final layout. The floorplan check
# holds it to its own utilization and to the west pin band of revision A's
# height, and the chains are those that revision A stitched. Both targets
# refuse revision A before anything is built.
REVISION_B_UTILIZATION = 55
REVISION_A_DIE_HEIGHT = 98.28
ifeq ($(REVISION),B)
compare-pins: $(BUILD)/final.odb
	python3 scripts/compare_pins.py $(REVISION_A_BUILD)/final.def $(BUILD)/final.def

own-checks-revb:
	failed=0; \
	LAYOUT=$(BUILD)/final.odb UTILIZATION_TARGET=$(REVISION_B_UTILIZATION) WEST_HEIGHT=$(REVISION_A_DIE_HEIGHT) \
	  CHAIN_TABLE=$(REVISION_A_BUILD)/scan_chains.tsv $(PNR) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_vt.tcl || failed=$$((failed + 1)); \
	$(MAKE) compare-pins || failed=$$((failed + 1)); \
	$(MAKE) skew || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SIM_DIR=$(BUILD)/sim SCAN_NETLIST=$(BUILD)/final.v \
	  SCAN_TABLE=$(REVISION_A_BUILD)/scan_chains.tsv || failed=$$((failed + 1)); \
	$(MAKE) reset-sim-netlist SIM_DIR=$(BUILD)/sim RESET_NETLIST=$(BUILD)/final.v || failed=$$((failed + 1)); \
	$(MAKE) spare-check || failed=$$((failed + 1)); \
	$(MAKE) spare-check-case || failed=$$((failed + 1)); \
	echo "own checks of revision B: $$failed failed"; \
	test $$failed -eq 0
else
compare-pins own-checks-revb:
	@echo "$@: FAIL, run with REVISION=B"; exit 1
endif

# The project's own checks of the 1 GHz grade's final layout. It has
# revision B's outline, utilization and west pin band, chains of its own
# stitch, and revision A's north and west pins.
ifeq ($(GRADE),1GHZ)
$(REVISION_A_BUILD)/final.def:
	$(MAKE) final GRADE=850MHZ REVISION=A BUILD=$(REVISION_A_BUILD)

own-checks-1ghz: $(REVISION_A_BUILD)/final.def
	failed=0; \
	LAYOUT=$(BUILD)/final.odb UTILIZATION_TARGET=$(REVISION_B_UTILIZATION) UTILIZATION_CEILING_ONLY=1 \
	  WEST_HEIGHT=$(REVISION_A_DIE_HEIGHT) $(PNR) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_vt.tcl || failed=$$((failed + 1)); \
	python3 scripts/compare_pins.py $(REVISION_A_BUILD)/final.def $(BUILD)/final.def || failed=$$((failed + 1)); \
	$(MAKE) skew || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SIM_DIR=$(BUILD)/sim SCAN_NETLIST=$(BUILD)/final.v \
	  SCAN_TABLE=$(BUILD)/scan_chains.tsv || failed=$$((failed + 1)); \
	$(MAKE) reset-sim-netlist SIM_DIR=$(BUILD)/sim RESET_NETLIST=$(BUILD)/final.v || failed=$$((failed + 1)); \
	$(MAKE) spare-check || failed=$$((failed + 1)); \
	$(MAKE) spare-check-case || failed=$$((failed + 1)); \
	echo "own checks of the 1 GHz grade: $$failed failed"; \
	test $$failed -eq 0
else
own-checks-1ghz:
	@echo "$@: FAIL, run with GRADE=1GHZ"; exit 1
endif

# The project's own checks of the compact derivative's final layout: its own
# utilization band, revision A's west pin band and its own chains, the pins
# against revision A, clock skew, scan shift, reset, and the spare check with
# its two bad layouts.
ifeq ($(DERIVATIVE),compact)
$(REVISION_A_BUILD)/final.def:
	$(MAKE) final DERIVATIVE= GRADE=850MHZ REVISION=A BUILD=$(REVISION_A_BUILD)

own-checks-compact: $(REVISION_A_BUILD)/final.def
	failed=0; \
	LAYOUT=$(BUILD)/final.odb WEST_HEIGHT=$(REVISION_A_DIE_HEIGHT) CHAIN_TABLE=$(BUILD)/scan_chains.tsv \
	  $(PNR) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_vt.tcl || failed=$$((failed + 1)); \
	python3 scripts/compare_pins.py $(REVISION_A_BUILD)/final.def $(BUILD)/final.def || failed=$$((failed + 1)); \
	$(MAKE) skew || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SIM_DIR=$(BUILD)/sim SCAN_NETLIST=$(BUILD)/final.v \
	  SCAN_TABLE=$(BUILD)/scan_chains.tsv || failed=$$((failed + 1)); \
	$(MAKE) reset-sim-netlist SIM_DIR=$(BUILD)/sim RESET_NETLIST=$(BUILD)/final.v || failed=$$((failed + 1)); \
	$(MAKE) spare-check || failed=$$((failed + 1)); \
	$(MAKE) spare-check-case || failed=$$((failed + 1)); \
	echo "own checks of the compact derivative: $$failed failed"; \
	test $$failed -eq 0
else
own-checks-compact:
	@echo "$@: FAIL, run with DERIVATIVE=compact"; exit 1
endif

# The syntheses of revision A and of the 1 GHz grade, made afresh in a
# folder of their own, against release 1.3's, so that the derivative's file
# list is shown to leave them as they were.
BASE_SYNTHESIS = build/base_synthesis
base-synthesis-check:
	rm -rf $(BASE_SYNTHESIS)
	$(MAKE) synth DERIVATIVE= GRADE=850MHZ SYNTH_DIR=$(BASE_SYNTHESIS)/wdu DESIGN_JSON=design.json
	$(MAKE) synth DERIVATIVE= GRADE=1GHZ SYNTH_DIR=$(BASE_SYNTHESIS)/wdu_1ghz DESIGN_JSON=design.json
	@test $$(grep -c '  $(BASE_SYNTHESIS)/' eco/base_synthesis_1_3.sha256) -eq 2 || { echo "base synthesis: FAIL, eco/base_synthesis_1_3.sha256 lacks a netlist"; exit 1; }
	@if grep '  $(BASE_SYNTHESIS)/' eco/base_synthesis_1_3.sha256 | sha256sum --check; then \
	  echo "base synthesis: PASS, both netlists are release 1.3's byte for byte"; \
	else \
	  echo "base synthesis: FAIL, a base netlist differs from release 1.3's"; exit 1; \
	fi

# The compact derivative from its own synthesis to its GDS and views, then
# its sign-off, the project's own checks, its hand-off folder, the run with
# an out-of-order release, and the base syntheses against release 1.3's.
COMPACT_MAKE = $(MAKE) DERIVATIVE=compact BUILD=build/wdu_compact
signoff-compact:
	$(MAKE) signoff-compact-layout
	$(MAKE) signoff-compact-checks

signoff-compact-layout:
	$(COMPACT_MAKE) clean
	rm -rf build/wdu_compact/synth
	$(COMPACT_MAKE) views picture

signoff-compact-checks:
	status=0; \
	$(call whole_signoff,signoff/wdu_compact.toml) || status=1; \
	$(COMPACT_MAKE) own-checks-compact || status=1; \
	$(COMPACT_MAKE) enable-report handoff || status=1; \
	$(MAKE) compact-order-must-fail || status=1; \
	$(MAKE) base-synthesis-check || status=1; \
	exit $$status

# The project's own checks of the 64-word register file derivative's final
# layout: its floorplan rule with its own utilization and chains, its north
# pins against revision A's raised with the north edge, Vt, clock skew, scan
# shift, reset, the spare check with its two bad layouts, and the floorplan
# rule's own bad layouts.
ifeq ($(DERIVATIVE),rf64)
$(REVISION_A_BUILD)/final.def:
	$(MAKE) final DERIVATIVE= GRADE=850MHZ REVISION=A BUILD=$(REVISION_A_BUILD) PIN_FILE=flow/wdu_pins.tcl

own-checks-rf64: $(REVISION_A_BUILD)/final.def
	failed=0; \
	LAYOUT=$(BUILD)/final.odb FLOORPLAN_RULE=rf64 CHAIN_TABLE=$(BUILD)/scan_chains.tsv \
	  $(PNR) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_vt.tcl || failed=$$((failed + 1)); \
	python3 scripts/compare_pins.py --follow-north-edge $(REVISION_A_BUILD)/final.def $(BUILD)/final.def || failed=$$((failed + 1)); \
	$(MAKE) skew || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SIM_DIR=$(BUILD)/sim SCAN_NETLIST=$(BUILD)/final.v \
	  SCAN_TABLE=$(BUILD)/scan_chains.tsv || failed=$$((failed + 1)); \
	$(MAKE) reset-sim-netlist SIM_DIR=$(BUILD)/sim RESET_NETLIST=$(BUILD)/final.v || failed=$$((failed + 1)); \
	$(MAKE) spare-check || failed=$$((failed + 1)); \
	$(MAKE) spare-check-case || failed=$$((failed + 1)); \
	$(MAKE) rf64-floorplan-rule-cases || failed=$$((failed + 1)); \
	echo "own checks of the 64-word register file derivative: $$failed failed"; \
	test $$failed -eq 0

# The derivative's floorplan rule on bad layouts, which must fail: revision
# A's final layout, whose ten 128-word macros are not the rule's, a copy of
# the derivative's layout in which the upper half of bank 1 of slice 3
# stands one site west of its column, in its channel, since east of it
# stands the next slice's macro, and one in which the upper half of bank 0
# of slice 3 stands one M4 track low, 0.032 um from its lower half.
rf64-floorplan-rule-cases:
	@mkdir -p $(dir $(FLOORPLAN_CASE))
	@if output=$$(LAYOUT=$(REVISION_A_BUILD)/final.odb FLOORPLAN_RULE=rf64 \
	  $(PNR) scripts/check_floorplan.tcl 2>&1); then \
	  echo "$$output"; echo "$@: revision A passed the derivative's rule, and must fail"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(FAIL|floorplan check|\[ERROR)' | cut -c1-200; \
	if ! echo "$$output" | grep -Eq 'expected 20 macros of fakeregfile_64x64, found 0'; then \
	  echo "$@: revision A failed the derivative's rule without the macro fault"; exit 1; \
	fi; \
	echo "$@: revision A fails the derivative's macro rule, as it must"
	LAYOUT=$(BUILD)/final.odb FLOORPLAN_CASE=$(FLOORPLAN_CASE) FLOORPLAN_CASE_KIND=move \
	  FLOORPLAN_CASE_MACRO="1 3 1" FLOORPLAN_CASE_SHIFT=-0.054 $(PNR) scripts/floorplan_case.tcl
	@if output=$$(LAYOUT=$(FLOORPLAN_CASE) FLOORPLAN_RULE=rf64 $(PNR) scripts/check_floorplan.tcl 2>&1); then \
	  echo "$$output"; echo "$@: passed with a macro out of its column, and must fail"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(FAIL|floorplan check)'; \
	if ! echo "$$output" | grep -Eq '^floorplan check: 1 failed$$' \
	  || ! echo "$$output" | grep -Eq '^FAIL macros: .*g_slice\\?\[3\\?\]\.u_sram\.g_half\\?\[1\\?\]\.u_macro stands 28\.080 um above .* and -0\.054 um east of it'; then \
	  echo "$@: failed without naming the macro out of its column alone"; exit 1; \
	fi; \
	echo "$@: fails with a macro out of its column and names it, as it must"
	LAYOUT=$(BUILD)/final.odb FLOORPLAN_CASE=$(FLOORPLAN_CASE) FLOORPLAN_CASE_KIND=move \
	  FLOORPLAN_CASE_MACRO="0 3 1" FLOORPLAN_CASE_SHIFT=0 FLOORPLAN_CASE_RISE=-0.048 $(PNR) scripts/floorplan_case.tcl
	@if output=$$(LAYOUT=$(FLOORPLAN_CASE) FLOORPLAN_RULE=rf64 $(PNR) scripts/check_floorplan.tcl 2>&1); then \
	  echo "$$output"; echo "$@: passed with an upper macro one M4 track low, and must fail"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(FAIL|floorplan check)'; \
	if ! echo "$$output" | grep -Eq '^floorplan check: 1 failed$$' \
	  || ! echo "$$output" | grep -Eq '^FAIL macros: .*g_bank\\?\[0\\?\]\.g_slice\\?\[3\\?\]\.u_sram\.g_half\\?\[1\\?\]\.u_macro stands 28\.032 um above .* and 0\.000 um east of it'; then \
	  echo "$@: failed without naming the upper macro that stands too low alone"; exit 1; \
	fi; \
	echo "$@: fails with an upper macro one M4 track low and names it, as it must"
else
own-checks-rf64 rf64-floorplan-rule-cases:
	@echo "$@: FAIL, run with DERIVATIVE=rf64"; exit 1
endif

# The 64-word register file derivative from its own synthesis to its GDS and
# views, then its sign-off, the project's own checks, its hand-off folder and
# the count of reads and writes of each macro half in the workload.
RF64_MAKE = $(MAKE) DERIVATIVE=rf64 BUILD=build/wdu_rf64
signoff-rf64:
	$(MAKE) signoff-rf64-layout
	$(MAKE) signoff-rf64-checks

signoff-rf64-layout:
	$(RF64_MAKE) clean
	rm -rf build/wdu_rf64/synth
	$(RF64_MAKE) views picture

signoff-rf64-checks:
	status=0; \
	$(call whole_signoff,signoff/wdu_rf64.toml) || status=1; \
	$(RF64_MAKE) own-checks-rf64 || status=1; \
	$(RF64_MAKE) enable-report handoff || status=1; \
	$(MAKE) rf64-half-counts || status=1; \
	exit $$status

# The 1 GHz grade from its own synthesis to its GDS and views, then its
# sign-off, the project's own checks and its hand-off folder.
# BUILD is exported, so a nested make names the grade's folder itself.
GRADE_MAKE = $(MAKE) GRADE=1GHZ BUILD=build/wdu_1ghz
signoff-1ghz:
	$(MAKE) signoff-1ghz-layout
	$(MAKE) signoff-1ghz-checks

signoff-1ghz-layout:
	$(GRADE_MAKE) clean
	rm -rf build/wdu_1ghz/synth
	$(GRADE_MAKE) views picture

signoff-1ghz-checks:
	status=0; \
	$(call whole_signoff,signoff/wdu_1ghz.toml) || status=1; \
	$(GRADE_MAKE) own-checks-1ghz || status=1; \
	$(GRADE_MAKE) enable-report handoff || status=1; \
	exit $$status

# Revision B from revision A's stitched netlist and pin file to its GDS and
# views, then its sign-off, the project's own checks and its hand-off folder.
REVISION_B_MAKE = $(MAKE) REVISION=B BUILD=build/wdu_revb
signoff-revb:
	$(MAKE) signoff-revb-layout
	$(MAKE) signoff-revb-checks

signoff-revb-layout:
	$(REVISION_B_MAKE) clean
	$(REVISION_B_MAKE) views picture

signoff-revb-checks:
	status=0; \
	$(call whole_signoff,signoff/wdu_revb.toml) || status=1; \
	$(REVISION_B_MAKE) own-checks-revb || status=1; \
	$(REVISION_B_MAKE) enable-report handoff || status=1; \
	exit $$status

# A change starts from the layout that was handed off, so the base's final
# database must be the hand-off folder's wdu.odb: revision B's, or with
# GRADE=1GHZ the grade's.
EB_BUILD = build/$(if $(filter 1GHZ,$(GRADE)),wdu_1ghz,wdu_revb)
ECO_BASE_MANIFEST = $(EB_BUILD)/handoff/MANIFEST.txt
eco-base-check:
	@test -s $(ECO_BASE_MANIFEST) || { echo "eco base: FAIL, no $(ECO_BASE_MANIFEST); run make handoff for $(EB_BUILD)"; exit 1; }
	@base=$$(sha256sum $(EB_BUILD)/final.odb | cut -d' ' -f1); \
	if grep -Eq "^$$base +[0-9]+ +wdu\.odb$$" $(ECO_BASE_MANIFEST); then \
	  echo "eco base: PASS, $(EB_BUILD)/final.odb is the handed-off wdu.odb"; \
	else \
	  echo "eco base: FAIL, $(EB_BUILD)/final.odb is not the wdu.odb of $(ECO_BASE_MANIFEST)"; exit 1; \
	fi

# The base's final database, DEF, netlist and parasitics against release
# 1.2's, whose checksums eco/base_release_1_2.sha256 holds, so that a change is made on the base
# layers that were released.
eco-base-release-check:
	@test -s eco/base_release_1_2.sha256 || { echo "eco base release: FAIL, no eco/base_release_1_2.sha256"; exit 1; }
	@lines=$$(grep -E ' $(EB_BUILD)/final\.(odb|def|v|spef)$$' eco/base_release_1_2.sha256); \
	test $$(echo "$$lines" | grep -c .) -eq 4 || { echo "eco base release: FAIL, eco/base_release_1_2.sha256 lacks $(EB_BUILD)"; exit 1; }; \
	if echo "$$lines" | sha256sum --check --quiet; then \
	  echo "eco base release: PASS, $(EB_BUILD)/final.odb, final.def, final.v and final.spef are release 1.2's"; \
	else \
	  echo "eco base release: FAIL, $(EB_BUILD) is not release 1.2's base"; exit 1; \
	fi

# Revision B's base, the trial patch on it with its GDS and views, then its
# sign-off, the base against the hand-off, the pins against revision A, the
# spare check, the stage's refusals on bad patches, and the scan shift and
# reset simulations of its netlist. Each runs, and any failure fails the
# target at the end.
ECO_TRIAL_BUILD = build/wdu_revb_eco_trial
ECO_TRIAL_MAKE = $(MAKE) REVISION=B ECO_PATCH=eco/trial.patch BUILD=$(ECO_TRIAL_BUILD)
signoff-eco-trial:
	$(MAKE) final REVISION=B BUILD=build/wdu_revb ECO_PATCH=
	$(ECO_TRIAL_MAKE) eco-metal views
	failed=0; \
	$(MAKE) eco-base-check || failed=$$((failed + 1)); \
	$(call whole_signoff,signoff/wdu_revb_eco_trial.toml) || failed=$$((failed + 1)); \
	$(ECO_TRIAL_MAKE) compare-pins || failed=$$((failed + 1)); \
	$(ECO_TRIAL_MAKE) spare-check || failed=$$((failed + 1)); \
	$(MAKE) eco-patch-cases REVISION=B || failed=$$((failed + 1)); \
	$(ECO_TRIAL_MAKE) scan-sim SIM_DIR=$(ECO_TRIAL_BUILD)/sim SCAN_NETLIST=$(ECO_TRIAL_BUILD)/final.v \
	  SCAN_TABLE=$(REVISION_A_BUILD)/scan_chains.tsv || failed=$$((failed + 1)); \
	$(ECO_TRIAL_MAKE) reset-sim-netlist SIM_DIR=$(ECO_TRIAL_BUILD)/sim RESET_NETLIST=$(ECO_TRIAL_BUILD)/final.v \
	  || failed=$$((failed + 1)); \
	echo "sign-off of the trial change: $$failed failed"; \
	test $$failed -eq 0

# The metal-only stage on its own patches against revision B's base. Every
# bad patch must be refused before the route, with the error of the rule that
# it breaks, and the good one must be routed and report the net that its
# dropped logic leaves without loads. The cases run in a folder beside the
# base, which is built only if it is missing.
ECO_CASES = tests/cases/eco
ECO_CASES_BASE = build/wdu_revb
ECO_CASES_BUILD = build/wdu_revb_eco_cases
ECO_BAD_CASES = \
  "bad_statement.patch|'resize' is refused" \
  "bad_use_logic.patch|_45442_ is not a spare cell" \
  "bad_use_tie.patch|spare_5_2_tie is not a spare cell" \
  "bad_pin_before_use.patch|spare_5_2_nand2_0 is not taken by a use statement" \
  "bad_taken_twice.patch|spare spare_5_2_inv_0 is taken twice" \
  "bad_connect_tie_net.patch|spare_5_2_low is a spare group's tie net" \
  "bad_connect_connected.patch|_30943_/B1 is on _12428_: disconnect it first" \
  "bad_input_open.patch|input _30943_/B1 is left unconnected" \
  "bad_spare_pin_open.patch|spare spare_5_2_buf_0 has its pin A unconnected" \
  "bad_net_unused.patch|net eco_case_unused is declared but not connected" \
  "bad_two_drivers.patch|net net655 has 2 drivers"
ECO_GOOD_CASE = good_dropped.patch
ECO_GOOD_DROPPED = _27096_
ECO_CASE_RUN = REVISION=B GRADE=850MHZ ECO_BASE=$(ECO_CASES_BASE)/final.odb \
  MACRO_VIEW=$(ECO_CASES_BASE)/views/fakeregfile_128x64.lib FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  $(PNR) flow/eco_metal.tcl
ifeq ($(REVISION),B)
eco-patch-cases:
	@test -f $(ECO_CASES_BASE)/final.odb -a -f $(ECO_CASES_BASE)/final.spef \
	  -a -f $(ECO_CASES_BASE)/views/fakeregfile_128x64.lib \
	  || $(MAKE) final REVISION=B BUILD=$(ECO_CASES_BASE) ECO_PATCH=
	@failed=0; start=$$(date +%s); \
	for entry in $(ECO_BAD_CASES); do \
	  patch=$${entry%%|*}; phrase=$${entry#*|}; \
	  folder=$(ECO_CASES_BUILD)/$${patch%.patch}; log=$$folder/eco_metal.log; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if ECO_PATCH=$(ECO_CASES)/$$patch BUILD=$$folder $(ECO_CASE_RUN) > $$log 2>&1; then \
	    echo "$$patch: accepted, and must be refused"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$phrase" $$log || test -e $$folder/reports/eco_metal_drc.rpt; then \
	    tail -n 5 $$log; echo "$$patch: failed, but not with \"$$phrase\" before the route"; failed=$$((failed + 1)); \
	  else \
	    echo "$$patch: refused, as it must"; \
	  fi; \
	done; \
	folder=$(ECO_CASES_BUILD)/$(basename $(ECO_GOOD_CASE)); log=$$folder/eco_metal.log; \
	rm -rf $$folder; mkdir -p $$folder; \
	if ECO_PATCH=$(ECO_CASES)/$(ECO_GOOD_CASE) BUILD=$$folder $(ECO_CASE_RUN) > $$log 2>&1; then \
	  dropped=$$(sed -n 's/^eco: nets left without loads by dropped logic [0-9]*: *//p' $$log); \
	  if test "$$dropped" = "$(ECO_GOOD_DROPPED)"; then \
	    echo "$(ECO_GOOD_CASE): accepted, drops $$dropped"; \
	  else \
	    echo "$(ECO_GOOD_CASE): accepted, but drops '$$dropped' and not $(ECO_GOOD_DROPPED)"; failed=$$((failed + 1)); \
	  fi; \
	else \
	  tail -n 25 $$log; echo "$(ECO_GOOD_CASE): failed, and must be accepted"; failed=$$((failed + 1)); \
	fi; \
	echo "eco patch cases: $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
else
eco-patch-cases:
	@echo "$@: FAIL, the cases are written against revision B's base, run with REVISION=B"; exit 1
endif

# the changed RTL: a copy of rtl/ with the change's RTL patch applied
mode3-rtl: $(MODE3_RTL_DIR)/.patched

$(MODE3_RTL_DIR)/.patched: $(BASE_RTL_FILES) $(MODE3_RTL_PATCH)
	rm -rf $(MODE3_RTL_DIR)
	mkdir -p $(MODE3_RTL_DIR)
	cp $(BASE_RTL_FILES) $(MODE3_RTL_DIR)/
	patch -p1 --fuzz=0 -d $(dir $(MODE3_RTL_DIR)) --no-backup-if-mismatch -s < $(MODE3_RTL_PATCH)
	touch $@
	touch $(MODE3_RTL_DIR)/*.sv

# a file list that names the changed RTL, as the compact derivative's does,
# makes the copy first
$(filter $(MODE3_RTL_DIR)/%,$(RTL_FILES)): $(MODE3_RTL_DIR)/.patched ;

# the changed RTL synthesized at the grade's period, the reference of the
# changed layout
mode3-synth: mode3-rtl
	$(MAKE) synth DESIGN_JSON=$(MODE3_DESIGN) SYNTH_DIR=$(MODE3_SYNTH_DIR)

# The changed bench on the base RTL: its mode 3 test must fail, which shows
# that the test sees the change.
MODE3_MUST_FAIL_OUT = build/mode3/bench_on_base_rtl
mode3-bench-must-fail:
	@mkdir -p build/mode3
	python3 -c 'import json; d = json.load(open("design_mode3.json")); d["files"] = json.load(open("design.json"))["files"]; \
	  d["bench"]["plusargs"] = ["+test=mode3"]; json.dump(d, open("build/mode3/design_base_rtl.json", "w"), indent=2)'
	sed -e 's|^design = .*|design = "build/mode3/design_base_rtl.json"|' -e '0,/^name = /s|^name = .*|name = "wdu_mode3_bench_on_base_rtl"|' \
	  $(MODE3_CONFIG_REVB) > build/mode3/bench_on_base_rtl.toml
	@if signoff run build/mode3/bench_on_base_rtl.toml --only bench --out $(MODE3_MUST_FAIL_OUT) > build/mode3/bench_on_base_rtl.log 2>&1; then \
	  cat build/mode3/bench_on_base_rtl.log; echo "mode3 bench on the base RTL: FAIL, it passed and must fail"; exit 1; \
	fi; \
	grep -hE 'BENCH FAIL' $(MODE3_MUST_FAIL_OUT)/bench/*.log | head -n 3 || true; \
	grep -E '^ *(FAIL|PASS)|SIGNOFF' build/mode3/bench_on_base_rtl.log; \
	if ! grep -qhE 'BENCH FAIL .*expected .*wave64 1 .*seen .*wave64 0' $(MODE3_MUST_FAIL_OUT)/bench/*.log; then \
	  echo "mode3 bench on the base RTL: FAIL, it failed without a descriptor of wave32 where wave64 is due"; exit 1; \
	fi; \
	echo "mode3 bench on the base RTL: fails with wave32 where the changed function gives wave64, as it must"

# synthesized cells and area by unit, for the run records
UNIT_LIBS = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
cells-by-unit: $(SYNTH_NETLIST)
	python3 scripts/cells_by_unit.py $(SYNTH_NETLIST) $(UNIT_LIBS)

# The compact derivative's ring asserts that entries come back in order. A
# copy of its RTL in which each bank returns the entry beside the one that
# was read (entries taken as 0, 1, 2, 3 come back as 1, 0, 3, 2) must fail the
# workload run on that assertion. With COMPACT_ORDER_DESIGN naming a file
# list that has the base free list, which takes entries back in any order,
# the run passes and the target fails.
COMPACT_ORDER_CASE = tests/cases/compact/release_swapped.patch
COMPACT_ORDER_DIR = build/compact_order
COMPACT_ORDER_DESIGN ?= design_compact.json
compact-order-must-fail:
	$(MAKE) mode3-rtl
	rm -rf $(COMPACT_ORDER_DIR)
	mkdir -p $(COMPACT_ORDER_DIR)/rtl
	python3 -c 'import json, shutil; d = json.load(open("$(COMPACT_ORDER_DESIGN)")); \
	  [shutil.copy(f, "$(COMPACT_ORDER_DIR)/rtl/") for f in d["files"]]; \
	  d["files"] = ["$(COMPACT_ORDER_DIR)/rtl/" + f.split("/")[-1] for f in d["files"]]; \
	  d["bench"]["plusargs"] = ["+test=workload"]; json.dump(d, open("$(COMPACT_ORDER_DIR)/design.json", "w"), indent=2)'
	patch -p1 --fuzz=0 -d $(COMPACT_ORDER_DIR) --no-backup-if-mismatch -s < $(COMPACT_ORDER_CASE)
	sed -e 's|^design = .*|design = "$(COMPACT_ORDER_DIR)/design.json"|' -e '0,/^name = /s|^name = .*|name = "wdu_compact_order_case"|' \
	  signoff/wdu_compact.toml > $(COMPACT_ORDER_DIR)/case.toml
	@if signoff run $(COMPACT_ORDER_DIR)/case.toml --only bench --out $(COMPACT_ORDER_DIR)/out > $(COMPACT_ORDER_DIR)/case.log 2>&1; then \
	  cat $(COMPACT_ORDER_DIR)/case.log; echo "compact order case: FAIL, the run passed and must fail"; exit 1; \
	fi; \
	grep -E '^ *(FAIL|PASS)|SIGNOFF' $(COMPACT_ORDER_DIR)/case.log; \
	grep -hm1 'free list: entry' $(COMPACT_ORDER_DIR)/out/bench/*.log || true; \
	if ! grep -qh 'free list: entry [0-9]* returned where entry [0-9]* is due' $(COMPACT_ORDER_DIR)/out/bench/*.log; then \
	  echo "compact order case: FAIL, the run failed without the in-order release assertion"; exit 1; \
	fi; \
	echo "compact order case: the out-of-order release fails on the ring's assertion, as it must"

# The width register's cone in the base's final netlist: the base function
# alone, then the changed function with the metal patch, and with
# MODE3_CONE_CASE, a patch that leaves out the bit-15 term of the comparison,
# a must-fail on revision B. The proof of the whole netlist is
# eco-equivalence; this shows the patch's function before the route.
CONE = python3 scripts/cone_analysis.py --quiet
CONE_LIBS = $(KIT_DIR)/lib/NLDM
MODE3_CONE_CASE = tests/cases/eco/mode3_no_bit15.patch
mode3-cone:
	$(CONE) $(EB_BUILD)/final.v $(CONE_LIBS) --expect base
	$(CONE) $(EB_BUILD)/final.v $(CONE_LIBS) --patch $(MODE3_PATCH) --expect changed
	@if [ "$(GRADE)" != 1GHZ ]; then \
	  if output=$$($(CONE) $(EB_BUILD)/final.v $(CONE_LIBS) --patch $(MODE3_CONE_CASE) --expect changed 2>&1); then \
	    echo "$$output"; echo "mode3 cone: FAIL, $(MODE3_CONE_CASE) passed and must fail"; exit 1; \
	  fi; \
	  echo "$$output" | grep -E '^cone: (D against|FAIL)'; \
	  echo "$$output" | grep -q '^cone: FAIL, D does not have the changed function' \
	    || { echo "mode3 cone: FAIL, $(MODE3_CONE_CASE) failed for another reason"; exit 1; }; \
	  echo "mode3 cone: $(MODE3_CONE_CASE) fails, as it must"; \
	fi

# The changed layout's GDS against its base's, layer by layer: only the
# routing metals and the vias between them (the kit's layer map, M1 to M9 and
# V1 to V9, drawing datatype) may differ, and the layers that changed are
# printed. The cells, fill, diffusion, poly and implants must be identical.
GDS_ROUTING_LAYERS = 19/0 20/0 30/0 40/0 50/0 60/0 70/0 80/0 90/0 21/0 25/0 35/0 45/0 55/0 65/0 75/0 85/0 95/0
ifneq ($(ECO_PATCH),)
eco-gds-layers: $(BUILD)/final.gds
	test -s $(ECO_BASE_BUILD)/final.gds || $(MAKE) gds $(ECO_BASE_MAKE) BUILD=$(ECO_BASE_BUILD) ECO_PATCH=
	klayout -zz -r scripts/gds_layer_diff.py -rd a=$(ECO_BASE_BUILD)/final.gds -rd b=$(BUILD)/final.gds \
	  -rd allowed="$(GDS_ROUTING_LAYERS)" > $(BUILD)/logs/gds_layers.log 2>&1 || { tail -n 5 $(BUILD)/logs/gds_layers.log; exit 1; }
	grep '^gds layers:' $(BUILD)/logs/gds_layers.log
else
eco-gds-layers:
	@echo "$@: FAIL, run with ECO_PATCH"; exit 1
endif

# The changed layout's final netlist against the changed RTL, which must
# pass, the base layout's against the base RTL, which must pass with the
# same settings, and the changed layout's against the base RTL, which must
# fail with a difference, so that the change is shown to be in the layout.
ifeq ($(ECO_NAME),mode3)
eco-equivalence: $(BUILD)/final.odb
	$(MAKE) mode3-synth
	$(MAKE) equivalence DESIGN_JSON=$(MODE3_DESIGN) SYNTH_DIR=$(MODE3_SYNTH_DIR) EQ_NETLIST=$(BUILD)/final.v \
	  EQ_DIR=$(BUILD)/equivalence/changed_rtl
	$(MAKE) equivalence DESIGN_JSON=design.json SYNTH_DIR=$(BASE_SYNTH_DIR) EQ_NETLIST=$(ECO_BASE_BUILD)/final.v \
	  EQ_DIR=$(BUILD)/equivalence/base_layout
	$(MAKE) equivalence-differs DESIGN_JSON=design.json SYNTH_DIR=$(BASE_SYNTH_DIR) EQ_NETLIST=$(BUILD)/final.v \
	  EQ_DIR=$(BUILD)/equivalence/base_rtl
	@echo "eco equivalence: PASS, $(BUILD)/final.v equals the changed RTL and differs from the base RTL, which $(ECO_BASE_BUILD)/final.v equals"
else
eco-equivalence:
	@echo "$@: FAIL, run with ECO_PATCH=$(MODE3_PATCH)"; exit 1
endif

# The project's own checks of a changed layout: floorplan, Vt, the pins
# against revision A, clock skew, scan shift through the base's chains,
# reset, and the spare check, which marks the spares in use, with its two
# bad layouts.
ifneq ($(ECO_PATCH),)
own-checks-eco: $(REVISION_A_BUILD)/final.def
	failed=0; \
	LAYOUT=$(BUILD)/final.odb UTILIZATION_TARGET=$(REVISION_B_UTILIZATION) $(if $(filter 1GHZ,$(GRADE)),UTILIZATION_CEILING_ONLY=1) \
	  WEST_HEIGHT=$(REVISION_A_DIE_HEIGHT) CHAIN_TABLE=$(BASE_CHAIN_TABLE) $(PNR) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_vt.tcl || failed=$$((failed + 1)); \
	python3 scripts/compare_pins.py $(REVISION_A_BUILD)/final.def $(BUILD)/final.def || failed=$$((failed + 1)); \
	$(MAKE) skew || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SIM_DIR=$(BUILD)/sim SCAN_NETLIST=$(BUILD)/final.v SCAN_TABLE=$(BASE_CHAIN_TABLE) || failed=$$((failed + 1)); \
	$(MAKE) reset-sim-netlist SIM_DIR=$(BUILD)/sim RESET_NETLIST=$(BUILD)/final.v || failed=$$((failed + 1)); \
	$(MAKE) spare-check || failed=$$((failed + 1)); \
	$(MAKE) spare-check-case || failed=$$((failed + 1)); \
	echo "own checks of $(notdir $(BUILD)): $$failed failed"; \
	test $$failed -eq 0
else
own-checks-eco:
	@echo "$@: FAIL, run with ECO_PATCH"; exit 1
endif

# The change of width mode 3 on revision B, or with GRADE=1GHZ on the grade:
# the base's final layout, the metal patch with its GDS and views, the
# changed RTL's synthesis, then the base against its hand-off and against
# release 1.2, the cone check, the sign-off, the equivalence, the GDS
# against the base's, the project's own checks and the hand-off folder.
# Each runs, and any failure fails the target at the end.
MODE3_CONFIG_REVB = signoff/wdu_revb_eco_mode3.toml
MODE3_BASE_MAKE = $(MAKE) $(if $(filter 1GHZ,$(GRADE)),GRADE=1GHZ BUILD=build/wdu_1ghz,REVISION=B BUILD=build/wdu_revb) ECO_PATCH=
MODE3_BUILD = build/$(if $(filter 1GHZ,$(GRADE)),wdu_1ghz,wdu_revb)_eco_mode3
MODE3_MAKE = $(MAKE) $(if $(filter 1GHZ,$(GRADE)),GRADE=1GHZ,REVISION=B) ECO_PATCH=$(MODE3_PATCH) BUILD=$(MODE3_BUILD)
# The changed RTL is made by mode3-rtl where it is out of date and never
# deleted here, because the derivatives' file lists read it meanwhile.
signoff-mode3:
	$(MODE3_BASE_MAKE) final gds
	rm -rf $(MODE3_BUILD) $(MODE3_SYNTH_DIR)
	$(MAKE) mode3-synth
	$(MODE3_MAKE) eco-metal views
	failed=0; \
	$(MAKE) eco-base-check || failed=$$((failed + 1)); \
	$(MAKE) eco-base-release-check || failed=$$((failed + 1)); \
	$(MAKE) mode3-cone || failed=$$((failed + 1)); \
	if [ "$(GRADE)" != 1GHZ ]; then $(MAKE) mode3-bench-must-fail || failed=$$((failed + 1)); fi; \
	$(call whole_signoff,$(MODE3_CONFIG)) || failed=$$((failed + 1)); \
	$(MODE3_MAKE) eco-equivalence || failed=$$((failed + 1)); \
	$(MODE3_MAKE) eco-gds-layers || failed=$$((failed + 1)); \
	$(MODE3_MAKE) own-checks-eco || failed=$$((failed + 1)); \
	$(MODE3_MAKE) enable-report handoff || failed=$$((failed + 1)); \
	echo "sign-off of the change of width mode 3 on $(notdir $(MODE3_BUILD)): $$failed failed"; \
	test $$failed -eq 0

# The project's own checks of the square-slot derivative's final layout: the
# square's floorplan rule with its own utilization and chains, Vt, clock
# skew, scan shift, reset, the spare check with its two bad layouts, and the
# floorplan rule's own bad layouts. Its pins are on other edges than revision
# A's by design, so the comparison with revision A's pins does not apply.
ifeq ($(DERIVATIVE),square)
own-checks-square:
	failed=0; \
	LAYOUT=$(BUILD)/final.odb FLOORPLAN_RULE=square CHAIN_TABLE=$(BUILD)/scan_chains.tsv \
	  $(PNR) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/check_vt.tcl || failed=$$((failed + 1)); \
	$(MAKE) skew || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SIM_DIR=$(BUILD)/sim SCAN_NETLIST=$(BUILD)/final.v \
	  SCAN_TABLE=$(BUILD)/scan_chains.tsv || failed=$$((failed + 1)); \
	$(MAKE) reset-sim-netlist SIM_DIR=$(BUILD)/sim RESET_NETLIST=$(BUILD)/final.v || failed=$$((failed + 1)); \
	$(MAKE) spare-check || failed=$$((failed + 1)); \
	$(MAKE) spare-check-case || failed=$$((failed + 1)); \
	$(MAKE) floorplan-rule-cases || failed=$$((failed + 1)); \
	echo "own checks of the square-slot derivative: $$failed failed"; \
	test $$failed -eq 0
else
own-checks-square:
	@echo "$@: FAIL, run with DERIVATIVE=square"; exit 1
endif

# The floorplan rules on bad layouts, which must fail: revision A's final
# layout against the square's rule, whose faults name the die, the west pins
# and a macro, and copies of the square's layout that each hold one fault,
# which the square's rule must name in its only failed check. In the copies
# quad_header and the first 96 bits of quad_bary have exchanged their pins
# (pin order), bank 1 of slice 0 stands 5 um west in its channel (channel
# under 16.16 um), bank 0 of slice 2 stands 4 um east in the east band (band
# under 15.08 um), bank 1 of slice 3 stands one site east of its column, and
# quad_valid is on M5 in its place. A moved macro has the rows under its halo
# cut back, so that the keep-outs still hold.
FLOORPLAN_CASE ?= $(BUILD)/floorplan_case.odb
FLOORPLAN_CASE_LAYOUT ?= $(BUILD)/final.odb
FLOORPLAN_CASE_BUS = quad_header
FLOORPLAN_CASE_OTHER = quad_bary
comma := ,
macro_pattern = u_staging\.g_bank\\?\[$(1)\\?\]\.g_slice\\?\[$(2)\\?\]\.u_sram\.u_macro

# one bad copy: $(1) its settings, $(2) its fault, $(3) its FAIL line
define floorplan_copy_case
	LAYOUT=$(FLOORPLAN_CASE_LAYOUT) FLOORPLAN_CASE=$(FLOORPLAN_CASE) $(1) $(PNR) scripts/floorplan_case.tcl
	@if output=$$(LAYOUT=$(FLOORPLAN_CASE) FLOORPLAN_RULE=square $(PNR) scripts/check_floorplan.tcl 2>&1); then \
	  echo "$$output"; echo "$@: passed with $(2), and must fail"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(FAIL|floorplan check)'; \
	if ! echo "$$output" | grep -Eq '^floorplan check: 1 failed$$' || ! echo "$$output" | grep -Eq '$(3)'; then \
	  echo "$@: failed without naming $(2) alone"; exit 1; \
	fi; \
	echo "$@: fails with $(2) and names it, as it must"
endef

ifeq ($(DERIVATIVE),square)
floorplan-rule-cases:
	@mkdir -p $(dir $(FLOORPLAN_CASE))
	@if output=$$(LAYOUT=$(REVISION_A_BUILD)/final.odb DERIVATIVE= BUILD=$(REVISION_A_BUILD) FLOORPLAN_RULE=square \
	  $(PNR) scripts/check_floorplan.tcl 2>&1); then \
	  echo "$$output"; echo "$@: revision A passed the square's rule, and must fail"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(FAIL|floorplan check)'; \
	if ! echo "$$output" | grep -Eq '^floorplan check: 3 failed$$' \
	  || ! echo "$$output" | grep -Eq '^FAIL die: the die is [0-9.]+ um wide, over the side limit of 128 um$$' \
	  || ! echo "$$output" | grep -Eq '^FAIL pins: the west edge holds [0-9]+ pins and its interfaces 610: ' \
	  || ! echo "$$output" | grep -Eq '^FAIL macros: u_staging\.g_bank.*g_slice.*u_macro '; then \
	  echo "$@: revision A failed the square's rule without the die, pin and macro faults"; exit 1; \
	fi; \
	echo "$@: revision A fails the square's die, pin and macro rules, as it must"
	$(call floorplan_copy_case,FLOORPLAN_CASE_KIND=bus FLOORPLAN_CASE_BUS=$(FLOORPLAN_CASE_BUS) FLOORPLAN_CASE_OTHER=$(FLOORPLAN_CASE_OTHER),$(FLOORPLAN_CASE_BUS) out of order,^FAIL pins: .*\<$(FLOORPLAN_CASE_BUS)\[)
	$(call floorplan_copy_case,FLOORPLAN_CASE_KIND=move FLOORPLAN_CASE_MACRO="1 0" FLOORPLAN_CASE_SHIFT=-5,a narrow channel,^FAIL macros: the channel between $(call macro_pattern,0,0) and $(call macro_pattern,1,0) is 15\.216 um$(comma) under 16\.16 um$$)
	$(call floorplan_copy_case,FLOORPLAN_CASE_KIND=move FLOORPLAN_CASE_MACRO="0 2" FLOORPLAN_CASE_SHIFT=4,a narrow east band,^FAIL macros: the east band between $(call macro_pattern,0,2) and the east core edge is 14\.748 um$(comma) under 15\.08 um$$)
	$(call floorplan_copy_case,FLOORPLAN_CASE_KIND=move FLOORPLAN_CASE_MACRO="1 3" FLOORPLAN_CASE_SHIFT=0.054,a macro out of its column,^FAIL macros: $(call macro_pattern,1,3) at place 1 of the south row stands at 46\.990 um)
	$(call floorplan_copy_case,FLOORPLAN_CASE_KIND=layer FLOORPLAN_CASE_PIN=quad_valid FLOORPLAN_CASE_LAYER=M5,a pin on M5,^FAIL pins: quad_valid on the west edge is on M5$(comma) not M4 or M6$$)
else
floorplan-rule-cases:
	@echo "$@: FAIL, run with DERIVATIVE=square"; exit 1
endif

# The square-slot derivative from its own synthesis to its GDS and views,
# then its sign-off, the project's own checks and its hand-off folder.
SQUARE_MAKE = $(MAKE) DERIVATIVE=square BUILD=build/wdu_square
signoff-square:
	$(MAKE) signoff-square-layout
	$(MAKE) signoff-square-checks

signoff-square-layout:
	$(SQUARE_MAKE) clean
	rm -rf build/wdu_square/synth
	$(SQUARE_MAKE) views picture

signoff-square-checks:
	status=0; \
	$(call whole_signoff,signoff/wdu_square.toml) || status=1; \
	$(SQUARE_MAKE) own-checks-square || status=1; \
	$(SQUARE_MAKE) enable-report handoff || status=1; \
	exit $$status

# From a clean tree to the GDS and the views, then the whole sign-off, the
# project's own checks and the hand-off folder of every layout: revision A,
# revision B, the 1 GHz grade, the change of width mode 3 on revision B's and
# on the grade's base, the metal-only stage's refusal cases and the compact,
# square-slot and 64-word derivatives, with the release gates and the
# sign-off bench at WAVE_SLOTS = 10. The parts run as jobs, SIGNOFF_JOBS at a
# time, each after the jobs whose files it reads. A job's output goes to
# build/signoff_jobs/NAME.log. A job fails when it fails itself, and a job
# whose prerequisite failed is not run and counts as failed. Any failure
# fails the target at the end.
# With MEASURE=1 the run is sampled from outside every 2 s, and the wall time
# and peak memory of each stage and check go to build/signoff_resources.txt.
SIGNOFF_RESOURCES = build/signoff_resources
ifeq ($(MEASURE),1)
signoff:
	@mkdir -p build
	$(MAKE) signoff MEASURE= & run=$$!; \
	python3 scripts/resource_sampler.py --pid $$run --out $(SIGNOFF_RESOURCES).tsv & sampler=$$!; \
	status=0; wait $$run || status=$$?; wait $$sampler; \
	python3 scripts/resource_table.py $(SIGNOFF_RESOURCES).tsv > $(SIGNOFF_RESOURCES).txt || status=1; \
	cat $(SIGNOFF_RESOURCES).txt; \
	exit $$status
else
signoff:
	rm -rf $(SIGNOFF_JOB_DIR) $(MODE3_RTL_DIR)
	mkdir -p $(SIGNOFF_JOB_DIR)
	$(MAKE) -j$(SIGNOFF_JOBS) --no-print-directory signoff-jobs || true
	@passed=0; failed=0; \
	for name in $(SIGNOFF_JOB_NAMES); do \
	  if grep -qx pass $(SIGNOFF_JOB_DIR)/$$name.status 2>/dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$name failed, log $(SIGNOFF_JOB_DIR)/$$name.log"; \
	  fi; \
	done; \
	echo "signoff: $$passed jobs passed, $$failed failed"; \
	test $$failed -eq 0
endif

# Each job runs one recipe at a time, its tools at 4 threads, at which every
# released checksum was made. In a serial run sampled from outside (record
# Release 1.5) a flow stage took at most 3.8 GB, a whole sign-off at most
# 16.0 GB summed over its processes, and a job at most 15 min 41 s, with the
# machine's memory in use at most 15.8 GB. Three jobs with one whole sign-off
# among them stay under 24 GB on the machine's 47 GB; three whole sign-offs
# at once would not stay under 40 GB.
SIGNOFF_JOBS ?= 3
SIGNOFF_JOB_DIR = build/signoff_jobs

# Whole sign-off runs take the lock SIGNOFF_LOCK one at a time. A recorded run
# rewrites runs/signoff.csv, so recorded runs never overlap. A whole run also
# starts its checks side by side (routing, timing, power, coverage, mutants
# and drc at once) on every core and takes up to 15.7 GB, and a check that
# runs out of time fails, so unrecorded runs take the lock too unless
# SIGNOFF_SERIAL is no.
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_SERIAL ?= yes
whole_signoff = { $(if $(filter --record,$(SIGNOFF_FLAGS))$(filter yes,$(SIGNOFF_SERIAL)),flock 9 &&) signoff run $(1) $(SIGNOFF_FLAGS) 9>&-; } 9>> $(SIGNOFF_LOCK)

# jobs in the order in which they start
SIGNOFF_JOB_NAMES = mode3-rtl wdu-stitch wdu-layout 1ghz-layout revb-layout compact-layout square-layout rf64-layout \
  wdu-checks release-1-4 revb-checks 1ghz-checks eco-cases compact-checks square-checks rf64-checks mode3-revb mode3-1ghz release-1-5 \
  bench-slots10

# Revision B starts from revision A's stitched netlist, the own checks of
# revision B, the grade and the three derivatives read revision A's final
# DEF, and the floorplan rules of the square and the 64-word derivative are
# shown to fail on revision A's final layout. The derivatives' file lists
# read the changed RTL of width mode 3. A change of width mode 3 starts from
# its base's hand-off folder. The release 1.5 gate reads both changes and the
# square's routed layout.
job-wdu-layout job-revb-layout: job-wdu-stitch
job-wdu-checks: job-wdu-layout
job-revb-checks: job-revb-layout job-wdu-layout
job-1ghz-checks: job-1ghz-layout job-wdu-layout
job-compact-layout job-square-layout job-rf64-layout: job-mode3-rtl
job-rf64-checks: job-rf64-layout job-wdu-layout
job-square-checks: job-square-layout job-wdu-layout
job-compact-checks: job-compact-layout job-wdu-layout
job-release-1-4: job-wdu-layout job-compact-layout
job-release-1-5: job-mode3-revb job-mode3-1ghz job-square-layout
job-eco-cases: job-revb-layout
job-mode3-revb: job-revb-checks job-mode3-rtl
job-mode3-1ghz: job-1ghz-checks job-mode3-rtl

# each job's target, signoff-NAME where not named here
job_mode3-rtl = mode3-rtl
job_mode3-revb = signoff-mode3
job_mode3-1ghz = signoff-mode3 GRADE=1GHZ
job_eco-cases = eco-patch-cases REVISION=B
job_release-1-4 = release-1-4-check
job_release-1-5 = release-1-5-check
job_bench-slots10 = bench-slots10

.PHONY: signoff-jobs $(addprefix job-,$(SIGNOFF_JOB_NAMES)) release-1-4-check release-1-5-check signoff-wdu-stitch signoff-wdu-layout signoff-wdu-checks
.PHONY: signoff-revb-layout signoff-revb-checks signoff-1ghz-layout signoff-1ghz-checks signoff-compact-layout signoff-compact-checks
signoff-jobs: $(addprefix job-,$(SIGNOFF_JOB_NAMES))

# a job runs in a make of its own, one recipe at a time
$(addprefix job-,$(SIGNOFF_JOB_NAMES)): job-%:
	@mkdir -p $(SIGNOFF_JOB_DIR)
	@log=$(SIGNOFF_JOB_DIR)/$*.log; \
	for need in $(patsubst job-%,%,$(filter job-%,$^)); do \
	  if ! grep -qx pass $(SIGNOFF_JOB_DIR)/$$need.status 2>/dev/null; then \
	    echo "$* needs $$need, which failed" > $$log; echo fail > $(SIGNOFF_JOB_DIR)/$*.status; \
	    echo "$*: FAIL, not run because $$need failed"; exit 0; \
	  fi; \
	done; \
	echo "$*: started, log $$log"; \
	start=$$(date +%s); \
	if $(MAKE) -j1 $(or $(job_$*),signoff-$*) > $$log 2>&1; then \
	  echo pass > $(SIGNOFF_JOB_DIR)/$*.status; echo "$*: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo fail > $(SIGNOFF_JOB_DIR)/$*.status; echo "$*: FAIL after $$(( $$(date +%s) - start )) s, log $$log"; \
	fi

# Revision A: the stitch, which revision B starts from, the layout, then the
# sign-off, the project's own checks and the hand-off folder.
REVISION_A_MAKE = $(MAKE) GRADE=850MHZ REVISION=A DERIVATIVE= BUILD=$(REVISION_A_BUILD)
signoff-wdu-stitch:
	$(REVISION_A_MAKE) clean
	rm -rf $(REVISION_A_BUILD)/synth
	$(REVISION_A_MAKE) stitch

signoff-wdu-layout:
	$(REVISION_A_MAKE) views picture

signoff-wdu-checks:
	status=0; \
	$(call whole_signoff,signoff/wdu.toml) || status=1; \
	$(REVISION_A_MAKE) own-checks || status=1; \
	$(REVISION_A_MAKE) enable-report handoff || status=1; \
	exit $$status

# Revision A's and the compact derivative's final DEF, netlist and parasitics
# against release 1.4's.
RELEASE_1_4_SUMS ?= eco/release_1_4.sha256
release-1-4-check:
	@test -s $(RELEASE_1_4_SUMS) || { echo "release 1.4: FAIL, no $(RELEASE_1_4_SUMS)"; exit 1; }
	@lines=$$(grep -E '^[0-9a-f]{64}  build/(wdu|wdu_compact)/final\.(def|v|spef)$$' $(RELEASE_1_4_SUMS)); \
	test $$(echo "$$lines" | grep -c .) -eq 6 || { echo "release 1.4: FAIL, $(RELEASE_1_4_SUMS) does not hold the six checksums"; exit 1; }; \
	if echo "$$lines" | sha256sum --check --quiet; then \
	  echo "release 1.4: PASS, the final DEF, netlist and parasitics of build/wdu and build/wdu_compact are release 1.4's"; \
	else \
	  echo "release 1.4: FAIL, a layout differs from release 1.4's"; exit 1; \
	fi

# Both changes of width mode 3 (final DEF, netlist and parasitics) and the
# square-slot derivative's routed DEF and parasitics before its ECO against
# release 1.5's. The square's final files are re-released in 1.6 for its hold
# margin, so their release 1.5 checksums stand in the file as a record and
# are not held here.
RELEASE_1_5_SUMS ?= eco/release_1_5.sha256
release-1-5-check:
	@test -s $(RELEASE_1_5_SUMS) || { echo "release 1.5: FAIL, no $(RELEASE_1_5_SUMS)"; exit 1; }
	@lines=$$(grep -E '^[0-9a-f]{64}  build/((wdu_revb|wdu_1ghz)_eco_mode3/final\.(def|v|spef)|wdu_square/7_route\.(def|spef))$$' $(RELEASE_1_5_SUMS)); \
	test $$(echo "$$lines" | grep -c .) -eq 8 || { echo "release 1.5: FAIL, $(RELEASE_1_5_SUMS) does not hold the eight checksums"; exit 1; }; \
	if echo "$$lines" | sha256sum --check --quiet; then \
	  echo "release 1.5: PASS, both changes of width mode 3 and the square's routed layout before its ECO are release 1.5's"; \
	else \
	  echo "release 1.5: FAIL, a layout differs from release 1.5's"; exit 1; \
	fi

# feed points of the top's grid, generated into the sign-off configuration
FEEDS_COMMAND = make feeds$(if $(filter B,$(REVISION)), REVISION=B)$(if $(filter 1GHZ,$(GRADE)), GRADE=1GHZ)$(if $(DERIVATIVE), DERIVATIVE=$(DERIVATIVE))
feeds: $(BUILD)/final.odb scripts/feed_points.tcl
	LAYOUT=$(BUILD)/final.odb $(PNR) scripts/feed_points.tcl > $(BUILD)/logs/feeds.log 2>&1 \
	  || (tail -n 20 $(BUILD)/logs/feeds.log; exit 1)
	{ echo "# generated by '$(FEEDS_COMMAND)' (scripts/feed_points.tcl) from the final layout"; \
	  echo "[power]"; grep -E '^(sources|  \[|\]|#)' $(BUILD)/logs/feeds.log; } > $(FEEDS_FILE)

# pin file, committed, from the spine order, or with DERIVATIVE=square from
# the square's edge rule
pins:
	@mkdir -p $(BUILD)
	tclsh $(PIN_SCRIPT) $(PIN_SETTINGS) > $(BUILD)/$(notdir $(PIN_FILE)).new
	mv $(BUILD)/$(notdir $(PIN_FILE)).new $(PIN_FILE)

# early sign-off on the placed DEF, or on the first global placement
EARLY_DEF = $(if $(wildcard $(BUILD)/4_place.def),$(BUILD)/4_place.def,$(BUILD)/2_gpl.def)
early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

picture: $(BUILD)/wdu_place.png
	@if [ -e $(BUILD)/final.odb ]; then $(MAKE) --no-print-directory $(BUILD)/wdu_final.png; fi

$(BUILD)/wdu_place.png: $(BUILD)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/4_place.def IMAGE=$@ openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture.log; exit 1)
	@test -s $@

$(BUILD)/wdu_final.png: $(BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def IMAGE=$@ WIRES=1 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_final.log; exit 1)
	@test -s $@

# small pictures of the routed and the placed block, of revision B, of the
# 1 GHz grade and of the three derivatives (cells and macros, wires left out,
# spare cells in green), committed
doc-picture: $(BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def IMAGE=doc/wdu_layout.png IMAGE_WIDTH=900 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1)
	convert doc/wdu_layout.png -colors 16 doc/wdu_layout.png
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/4_place.def IMAGE=doc/wdu_place.png IMAGE_WIDTH=900 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1)
	convert doc/wdu_place.png -colors 16 doc/wdu_place.png
	QT_QPA_PLATFORM=offscreen DEF=build/wdu_revb/final.def IMAGE=doc/wdu_revb_layout.png IMAGE_WIDTH=900 SPARES=1 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1)
	convert doc/wdu_revb_layout.png -colors 16 doc/wdu_revb_layout.png
	QT_QPA_PLATFORM=offscreen DEF=build/wdu_1ghz/final.def IMAGE=doc/wdu_1ghz_layout.png IMAGE_WIDTH=900 SPARES=1 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1)
	convert doc/wdu_1ghz_layout.png -colors 16 doc/wdu_1ghz_layout.png
	QT_QPA_PLATFORM=offscreen DEF=build/wdu_compact/final.def IMAGE=doc/wdu_compact_layout.png IMAGE_WIDTH=900 SPARES=1 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1)
	convert doc/wdu_compact_layout.png -colors 16 doc/wdu_compact_layout.png
	QT_QPA_PLATFORM=offscreen DEF=build/wdu_square/final.def IMAGE=doc/wdu_square_layout.png IMAGE_WIDTH=600 SPARES=1 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1)
	convert doc/wdu_square_layout.png -colors 16 doc/wdu_square_layout.png
	QT_QPA_PLATFORM=offscreen DEF=build/wdu_rf64/final.def IMAGE=doc/wdu_rf64_layout.png IMAGE_WIDTH=900 SPARES=1 DERIVATIVE=rf64 openroad -no_init -no_splash -threads 4 -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 || (tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1)
	convert doc/wdu_rf64_layout.png -colors 16 doc/wdu_rf64_layout.png
	@test -s doc/wdu_layout.png -a -s doc/wdu_place.png -a -s doc/wdu_revb_layout.png -a -s doc/wdu_1ghz_layout.png -a -s doc/wdu_compact_layout.png -a -s doc/wdu_square_layout.png -a -s doc/wdu_rf64_layout.png

clean:
	rm -rf $(BUILD)/1_* $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_* $(BUILD)/7_* $(BUILD)/8_*
	rm -rf $(BUILD)/final.* $(BUILD)/wdu_scan.v $(BUILD)/scan_chains.tsv $(BUILD)/handoff $(BUILD)/spare_case.odb $(BUILD)/floorplan_case.odb
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/views $(BUILD)/wdu_place.png $(BUILD)/wdu_final.png

FORCE:
