# own simulations
CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODELS := $(wildcard model/sram/*.sv)
CHECK_TIMEOUT ?= 600

# registers start unknown, and the kit's cell models run without their timing
SIM_CHECK = timeout $(CHECK_TIMEOUT) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) \
  --timescale 1ns/1ps -nospecify -I rtl -D PRS_TOP=$(TOP) $(CELL_MODELS) $(SRAM_MODELS)

# a run passes only when the simulator exits with 0 and the bench has printed
# a clean summary, so a bench that stops early or times out fails
define run_check
@mkdir -p $(CHECKS_DIR)
@$(SIM_CHECK) $(2) > $(1) 2>&1; status=$$?; tail -3 $(1); \
  if [ $$status -ne 0 ]; then echo "failed with exit $$status, see $(1)"; exit 1; fi; \
  grep -q "$(3)" $(1) || { echo "failed: no clean summary in $(1)"; exit 1; }
endef

$(CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py $(KIT)/verilog/stdcell $@

# reset check
RESET_NETLIST ?= $(SYNTH_DIR)/netlist.v
RESET_PLUSARGS ?=

.PHONY: reset-check reset-check-rtl reset-check-netlist
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(CELL_MODELS)
	$(call run_check,$(CHECKS_DIR)/reset_rtl.log,$(RTL) checks/reset_x_tb.sv --top reset_x_tb $(RESET_PLUSARGS),^reset check: 0 errors)

reset-check-netlist: $(CELL_MODELS) $(RESET_NETLIST)
	$(call run_check,$(CHECKS_DIR)/reset_netlist.log,$(RESET_NETLIST) $(LEVEL_PACKAGE) checks/reset_x_tb.sv --top reset_x_tb $(RESET_PLUSARGS),^reset check: 0 errors)

# scan shift
# the trace writes the chain lengths and polarities for the bench even when it
# finds faults, so that the shift simulation shows them too. each flop's
# inversion comes from the views' chain file for the final netlist, and from
# the trace for an earlier one, which has no such file
SCAN_NETLIST ?= $(BUILD)/scan/scan.v
SCAN_CHAINS ?= $(BUILD)/scan/chains.txt
SCAN_INVERSIONS ?= $(if $(filter $(BUILD)/final/final.v,$(SCAN_NETLIST)),$(BUILD)/views/$(TOP)_chains.txt)
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_PACKAGE := $(SCAN_DIR)/scan_chains_pkg.sv
SCAN_PROBES := $(SCAN_DIR)/scan_flop_probe.sv

.PHONY: scan-check
scan-check: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_INVERSIONS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_PACKAGE) $(SCAN_PROBES)
	@python3 checks/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_PACKAGE) $(SCAN_PROBES) \
	  $(if $(SCAN_INVERSIONS),--inversions $(SCAN_INVERSIONS)) > $(SCAN_DIR)/trace.log 2>&1; \
	  traced=$$?; grep -v " traced " $(SCAN_DIR)/trace.log; \
	  shifted=1; \
	  if [ -f $(SCAN_PACKAGE) ]; then \
	    $(SIM_CHECK) $(SCAN_NETLIST) $(SCAN_PACKAGE) $(SCAN_PROBES) checks/scan_shift_tb.sv --top scan_shift_tb \
	      > $(SCAN_DIR)/shift.log 2>&1; shifted=$$?; tail -3 $(SCAN_DIR)/shift.log; \
	    grep -q "^scan shift: 0 chains failed" $(SCAN_DIR)/shift.log || shifted=1; \
	  fi; \
	  test $$traced -eq 0 -a $$shifted -eq 0

# clock-gate and sram enables
# a bench around the sign-off bench probes the gate cells and the srams and
# holds every enable to the specification in every cycle of every run, on the
# rtl or on ENABLE_NETLIST
ENABLE_NETLIST ?=
ENABLE_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.split("=")[1] for arg in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
ENABLE_DIR = $(CHECKS_DIR)/enable_$(if $(ENABLE_NETLIST),$(basename $(notdir $(ENABLE_NETLIST))),rtl)
ENABLE_SOURCES = $(if $(ENABLE_NETLIST),$(ENABLE_NETLIST) $(LEVEL_PACKAGE),$(RTL)) $(BENCH_FILES) tb/prs_enable_tb.sv
ENABLE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: enable-check
enable-check: $(CELL_MODELS) $(ENABLE_NETLIST)
	@mkdir -p $(ENABLE_DIR)
	@test -n "$(ENABLE_RUNS)" || { echo "enable check: no bench runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; for run in $(ENABLE_RUNS); do \
	  log=$(ENABLE_DIR)/$$run.log; \
	  $(SIM_CHECK) $(ENABLE_SOURCES) --top prs_enable_tb +test=$$run +period_ns=$(ENABLE_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    failed=1; echo "enable check: $$run failed (exit $$status), see $$log"; \
	  else grep -h "enables of" $$log; fi; \
	done; test $$failed -eq 0

# l4 walk
# hand-made stacks at every L4 place and fit boundary, and random headers,
# against the reference model, on the rtl or on L4_NETLIST
L4_NETLIST ?=
L4_LOG = $(CHECKS_DIR)/l4_$(if $(L4_NETLIST),$(basename $(notdir $(L4_NETLIST))),rtl).log
L4_SOURCES = $(if $(L4_NETLIST),$(L4_NETLIST) $(LEVEL_PACKAGE),$(RTL)) $(DESIGN_MODEL) tb/prs_l4_tb.sv
L4_PASS := ^l4 check: [1-9][0-9]* headers, 0 errors
L4_PLUSARGS ?=

.PHONY: l4-check
l4-check: $(CELL_MODELS) $(L4_NETLIST)
	$(call run_check,$(L4_LOG),$(L4_SOURCES) --top prs_l4_tb +period_ns=$(ENABLE_PERIOD) $(L4_PLUSARGS),$(L4_PASS))

# sign-off bench on a netlist
# the netlist is taken as it stands, so that a bench run never starts a layout
# build. give BENCH_DIR for other sources, or their logs replace the design's
BENCH_NETLIST ?= $(BUILD)/final/final.v
BENCH_SOURCES ?= $(BENCH_FILES)
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.replace(" ", ",") for arg in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_DIR ?= $(CHECKS_DIR)/bench_$(subst /,_,$(patsubst build/%,%,$(basename $(BENCH_NETLIST))))

.PHONY: bench-netlist
bench-netlist: $(CELL_MODELS) $(BENCH_SOURCES)
	@test -f $(BENCH_NETLIST) || { echo "bench netlist: no $(BENCH_NETLIST)"; exit 1; }
	@test -n "$(BENCH_RUNS)" || { echo "bench netlist: no bench runs in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@rm -f $(BENCH_DIR)/*.log
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d +).log; \
	  $(SIM_CHECK) $(BENCH_NETLIST) $(LEVEL_PACKAGE) $(BENCH_SOURCES) --top $(BENCH_TOP) \
	    $$(echo $$run | tr , ' ') +period_ns=$(ENABLE_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    failed=1; echo "bench netlist: $$run failed (exit $$status), see $$log"; tail -3 $$log; \
	  else echo "bench netlist: $$run: BENCH PASS"; fi; \
	done; test $$failed -eq 0

# reference model on hand-worked cases
# stacks.txt reads the configuration word of four extractors, so it always
# runs with the package of the four-extractor level
DESIGN_MODEL := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["model"])')
CASES ?= tests/cases/stacks.txt
CASES_MODEL ?= $(DESIGN_MODEL)
CASES_LEVEL ?= $(if $(filter tests/cases/stacks.txt,$(CASES)),rtl/eumeces_prs_level.sv,$(LEVEL_PACKAGE))
CASES_LOG ?= $(CHECKS_DIR)/cases_$(basename $(notdir $(CASES)))$(if $(filter-out $(DESIGN_MODEL),$(CASES_MODEL)),_$(subst /,_,$(basename $(CASES_MODEL)))).log

.PHONY: model-cases
model-cases: $(CASES) $(CASES_MODEL) $(CASES_LEVEL)
	@mkdir -p $(dir $(CASES_LOG))
	@timeout $(CHECK_TIMEOUT) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	  $(CASES_LEVEL) $(CASES_MODEL) tb/prs_model_selftest.sv --top prs_model_selftest +cases=$(CASES) \
	  > $(CASES_LOG) 2>&1; status=$$?; grep "^FAIL\|^line\|passed, [0-9]* failed" $(CASES_LOG); \
	  if [ $$status -ne 0 ]; then echo "model cases: failed with exit $$status, see $(CASES_LOG)"; exit 1; fi; \
	  grep -q "^[0-9]* passed, 0 failed" $(CASES_LOG) || { echo "model cases: no clean summary in $(CASES_LOG)"; exit 1; }
