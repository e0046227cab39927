ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_LIB ?= $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LEF ?= $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
TOOL_THREADS = 4

# exported: tool commands
# $(PNR) -log LOG SCRIPT runs a router script and exits, with status 1 on a Tcl error
PNR = laypnr -exit -no_splash -threads $(TOOL_THREADS)
# $(SIM) FILES --top TOP runs a four-state simulation
SIM = poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
VERILATOR = verilator --binary --timing -j $(TOOL_THREADS)
SYNTH = gatesyn

# exported: synthesis netlist and its inputs
SYNTH_DIR ?= build/wdu/synth
SYNTH_NETLIST = $(SYNTH_DIR)/wdu.v
SYNTH_SDC ?= constraints/wdu_func.sdc
SYNTH_VT ?= LVT
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACRO_CELLS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("macros") or []))')
else
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_CELLS := fakeregfile_128x64
endif

# a macro's own model stays out, so that the macro is a library cell
SYNTH_FILES = $(shell grep -LE $(foreach cell,$(MACRO_CELLS),-e '^\s*module\s+$(cell)\b') $(RTL_FILES))

# exported: targets
.PHONY: synth eqcheck
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
	@test -n "$(SYNTH_FILES)" || { echo "synthesis: FAILED, no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	FLOW_HOME=$(FLOW_HOME) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	  MACRO_LIB=$(MACRO_LIB) MACRO_LEF=$(MACRO_LEF) \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E 'ERROR|FLOW-0' $(SYNTH_DIR)/synth.log; echo "synthesis: FAILED, see $(SYNTH_DIR)/synth.log"; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt

# exported: netlist or placement database for the equivalence check
EQ_NETLIST ?= $(lastword $(wildcard $(SYNTH_NETLIST) build/wdu/wdu_scan.v build/wdu/4_place.odb))
EQ_DIR ?= build/wdu/eqcheck
EQ_BUDGET_S ?= 3600
EQ_LIBS = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(MACRO_LIB)

eqcheck:
	@test -n "$(EQ_NETLIST)" || { echo "eqcheck: FAILED, no netlist"; exit 1; }
	EQ_NETLIST=$(EQ_NETLIST) EQ_FILES="$(SYNTH_FILES)" EQ_LIBS="$(EQ_LIBS)" EQ_STAGES=$(SYNTH_DIR)/stages \
	  EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(TOOL_THREADS) PNR="$(PNR)" \
	  tools/eqcheck/run.sh $(EQ_DIR)

# tool-neutral name of the equivalence target for the top Makefile
.PHONY: equivalence
equivalence: eqcheck

# exported: a must-fail proof, which passes only where the check finds a
# difference between EQ_NETLIST and the RTL; equality, a time-out or a check
# that cannot run fails it
.PHONY: equivalence-differs
equivalence-differs:
	@mkdir -p $(dir $(EQ_DIR))
	@if $(MAKE) --no-print-directory eqcheck > $(EQ_DIR).log 2>&1; then \
	  echo "equivalence: FAIL, $(EQ_NETLIST) equals the RTL, and must differ"; exit 1; \
	fi; \
	grep -E 'Found difference|Verdict' $(EQ_DIR).log | tail -n 2; \
	if ! grep -q 'differs from the RTL' $(EQ_DIR).log; then \
	  tail -n 3 $(EQ_DIR).log; echo "equivalence: FAIL, the check against the RTL ended without a difference"; exit 1; \
	fi; \
	echo "equivalence: $(EQ_NETLIST) differs from the RTL, as it must"
