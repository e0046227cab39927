SIM_DIR = build/wdu/sim
SIM_THREADS = 4
SIM_TIME_LIMIT_S ?= 1200
GATE_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v))
MODELS_FOUND = $(if $(CELL_MODELS),,$(error no cell models in $(CELL_MODEL_DIR)))
CELL_VARIANTS = $(SIM_DIR)/cell_variants.v
MACRO_MODEL ?= model/fakeregfile_128x64.sv
GATE_MODELS = $(MACRO_MODEL) $(CELL_VARIANTS) $(CELL_MODELS)

# every caller names the netlist and chain table that it means, so that no
# check falls back to a netlist from before the layout
SCAN_NETLIST ?=
SCAN_TABLE ?=
RESET_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_NETLIST ?=

.PHONY: scan-sim reset-sim reset-sim-netlist reset-sim-rtl

# the kit models only its RVT cells, so LVT and SLVT models are renamed copies
$(CELL_VARIANTS): tests/gate/cell_variants.py $(CELL_MODELS)
	$(MODELS_FOUND)
	@mkdir -p $(@D)
	python3 $< $@ $(CELL_MODELS)

scan-sim: $(CELL_VARIANTS)
	$(MODELS_FOUND)
	@test -n "$(SCAN_NETLIST)" -a -n "$(SCAN_TABLE)" || { echo "scan-sim: FAIL, no netlist or chain table named"; exit 1; }
	@test -s "$(SCAN_NETLIST)" || { echo "scan-sim: FAIL, no $(SCAN_NETLIST)"; exit 1; }
	@test -s "$(SCAN_TABLE)" || { echo "scan-sim: FAIL, no $(SCAN_TABLE)"; exit 1; }
	@echo "scan-sim: netlist $(SCAN_NETLIST), chains $(SCAN_TABLE)"
	@mkdir -p $(SIM_DIR)/scan
	python3 tests/scan/chain_table.py $(SCAN_TABLE) $(SCAN_NETLIST) $(SIM_DIR)/scan/scan_chains.svh
	tests/gate/run_check.sh scan-sim $(SIM_DIR)/scan/scan_sim.log "scan shift: PASS" $(SIM_TIME_LIMIT_S) \
	  $(GATE_SIM) +incdir+$(SIM_DIR)/scan tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(GATE_MODELS) --top scan_shift_tb

reset-sim: reset-sim-netlist reset-sim-rtl

reset-sim-netlist: $(CELL_VARIANTS)
	$(MODELS_FOUND)
	@test -n "$(RESET_NETLIST)" || { echo "reset-sim: FAIL, no netlist named"; exit 1; }
	@test -s "$(RESET_NETLIST)" || { echo "reset-sim: FAIL, no $(RESET_NETLIST)"; exit 1; }
	@echo "reset-sim: netlist $(RESET_NETLIST)"
	tests/gate/run_check.sh reset-sim-netlist $(SIM_DIR)/reset/reset_netlist.log "reset sim: PASS" $(SIM_TIME_LIMIT_S) \
	  $(GATE_SIM) tests/reset/reset_tb.sv $(RESET_NETLIST) $(GATE_MODELS) --top reset_tb

# the RTL's clock gates instantiate the kit's cell, so the RVT models come too
reset-sim-rtl:
	$(MODELS_FOUND)
	@test -n "$(RESET_RTL_FILES)" || { echo "reset-sim: FAIL, no RTL files in design.json"; exit 1; }
	@echo "reset-sim: RTL"
	tests/gate/run_check.sh reset-sim-rtl $(SIM_DIR)/reset/reset_rtl.log "reset sim: PASS" $(SIM_TIME_LIMIT_S) \
	  $(GATE_SIM) tests/reset/reset_tb.sv $(RESET_RTL_FILES) $(MACRO_MODEL) $(CELL_MODELS) --top reset_tb

# The sign-off bench at the smallest legal WAVE_SLOTS, built from a copy of
# the RTL with that default, since the bench may not override parameters. The
# bench cannot read the row count from the design, so the run line gives it.
SLOTS10_DIR = build/slots10
BENCH_MODELS = model/fakeregfile_128x64.sv $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: bench-slots10
bench-slots10:
	rm -rf $(SLOTS10_DIR)
	mkdir -p $(SLOTS10_DIR)/rtl
	cp $(RESET_RTL_FILES) $(SLOTS10_DIR)/rtl/
	sed -i 's/parameter int WAVE_SLOTS = 16/parameter int WAVE_SLOTS = 10/' $(SLOTS10_DIR)/rtl/wdu.sv
	grep -q 'parameter int WAVE_SLOTS = 10' $(SLOTS10_DIR)/rtl/wdu.sv
	$(VERILATOR) -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --Mdir $(SLOTS10_DIR)/obj --top-module wdu_tb \
	  $(addprefix $(SLOTS10_DIR)/rtl/,$(notdir $(RESET_RTL_FILES))) $(BENCH_MODELS) tb/wdu_model.sv tb/wdu_tb.sv \
	  > $(SLOTS10_DIR)/build.log 2>&1 || { tail -n 20 $(SLOTS10_DIR)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SLOTS10_DIR)/runs.txt
	passed=0; failed=0; \
	while read -r run; do \
	  log=$(SLOTS10_DIR)/$$(echo $$run | tr -d '+' | tr ' =' '_-').log; \
	  timeout 120 $(SLOTS10_DIR)/obj/Vwdu_tb $$run +period_ns=1.176 +wave_slots=10 > $$log 2>&1 || true; \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 'BENCH FAIL' $$log)"; \
	  fi; \
	done < $(SLOTS10_DIR)/runs.txt; \
	echo "bench at WAVE_SLOTS = 10: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The reads and writes of each macro half of the 64-word register file
# derivative in the workload run, counted at the macro pins by a module bound
# into the staging wrapper, since coverage counts a module once. The bench is
# built in Verilator, where sign-off runs it, from the file list, which reads
# the changed RTL of width mode 3. The count script is shown to fail on two
# bad logs first.
RF64_HALF_DIR = build/wdu_rf64/half_counts
RF64_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_rf64.json"))["files"]))')
RF64_HALF_CASES = tests/cases/rf64/half_counts_one_unread.log tests/cases/rf64/half_counts_both_read.log
.PHONY: rf64-half-counts
rf64-half-counts: mode3-rtl
	@for case in $(RF64_HALF_CASES); do \
	  if python3 scripts/half_counts.py $$case > /dev/null 2>&1; then \
	    echo "half counts: $$case passed, and must fail"; exit 1; \
	  fi; \
	  echo "half counts: $$case fails, as it must"; \
	done
	rm -rf $(RF64_HALF_DIR)
	mkdir -p $(RF64_HALF_DIR)
	$(VERILATOR) --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -DWDU_MODE3_DIVERGENCE --x-initial unique --x-assign unique \
	  --Mdir $(RF64_HALF_DIR)/obj --top-module wdu_tb $(RF64_RTL_FILES) model/fakeregfile_64x64.sv \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/wdu_model.sv tb/wdu_tb.sv tests/rf64/half_counts.sv \
	  > $(RF64_HALF_DIR)/build.log 2>&1 || { tail -n 20 $(RF64_HALF_DIR)/build.log; exit 1; }
	timeout 300 $(RF64_HALF_DIR)/obj/Vwdu_tb +verilator+seed+1 +test=workload +period_ns=1.176 > $(RF64_HALF_DIR)/workload.log 2>&1 || true
	python3 scripts/half_counts.py $(RF64_HALF_DIR)/workload.log
