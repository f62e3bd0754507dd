THREADS ?= 4

SYNTH := gatesyn
PNR_FLAGS := -threads $(THREADS) -no_init -no_splash
PNR := laypnr $(PNR_FLAGS) -exit
SIM := poppy
EQUIV := eqcheck

# a recorded run ends with 0 only if its checks pass, and under no-guess it
# also stops at a name that matches nothing
SYNTH_CHECKED = $(SYNTH) --run-record $(basename $@).run.json
PNR_CHECKED = laypnr --run-record $(basename $@).run.json --no-guess $(PNR_FLAGS) -exit

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# every flavour of the slow corner, for checks of netlists that repair has sized
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBS)

PLACED_DB := $(BUILD)/$(PLACED_STAGE)/$(PLACED_STAGE).odb
PLACED_DEF := $(BUILD)/$(PLACED_STAGE)/$(PLACED_STAGE).def

# synthesis
# logic Vt by measurement at the first full synthesis: flops stay LVT
SYNTH_LOGIC_VT ?= LVT
SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/inputs.sha: tools/synth.tcl $(RTL) $(RTL_INCLUDES) $(SDC_FUNC) $(MACRO_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH) --version; echo $(SYNTH_LOGIC_VT) $(THREADS))

$(SYNTH_DIR)/netlist.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTH_CHECKED) tools/synth.tcl top $(TOP) out $(@D) kit $(KIT)/lib/NLDM \
	  logic_vt "$(SYNTH_LOGIC_VT)" macro_libs "$(MACRO_LIBS)" rtl "$(RTL)" \
	  sdc $(SDC_FUNC) threads $(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@if grep "SDC-002" $(@D)/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# cells by unit, from a run that keeps the modules apart
UNITS_DIR := $(BUILD)/synth_units

$(UNITS_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top $(TOP) out $(@D) kit $(KIT)/lib/NLDM units 1 period $(CORE_PERIOD) \
	  logic_vt "$(SYNTH_LOGIC_VT)" macro_libs "$(MACRO_LIBS)" rtl "$(RTL)" \
	  threads $(THREADS) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	cat $@

# placed design
# the run record fails on a constraint that matches nothing, an unconstrained
# endpoint, an unclocked register, an unconnected supply or a misplaced macro
PLACED_CHECKS_DIR := $(BUILD)/placed_checks

.PHONY: placed-checks
placed-checks: $(PLACED_CHECKS_DIR)/func.pass $(PLACED_CHECKS_DIR)/shift.pass

$(PLACED_CHECKS_DIR)/%.pass: $(PLACED_DB) $(MACRO_LIBS) FORCE
	@mkdir -p $(@D)
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_DB=$(PLACED_DB) CHECK_SDC=constraints/$*.sdc CHECK_MODE=$* \
	  $(PNR_CHECKED) tools/placed_checks.tcl > $(@D)/$*.log 2>&1; status=$$?; \
	  grep -h "^Check\|^macro:\|ERROR\|The run ends" $(@D)/$*.log; exit $$status
	touch $@

# equivalence
# the last netlist of the CI flow, after scan stitching and placement repair
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_NETLIST ?= $(BUILD)/$(PLACED_STAGE)/$(PLACED_STAGE).v
EQUIV_WALL ?= 1800
EQUIV_STEP := eqcheck

.PHONY: eqcheck
eqcheck: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha: tools/eqcheck_job.tcl tools/eqcheck_names.tcl $(RTL) $(RTL_INCLUDES) $(EQUIV_NETLIST) $(SYNTH_DIR)/netlist.v $(MACRO_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH) --version; $(EQUIV) --version)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/reference.findings -o $(@D)/reference.v $(RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	tclsh tools/eqcheck_job.tcl top $(TOP) base $(BUILD) netlist $(EQUIV_NETLIST) \
	  copy $(@D)/netlist.v job $(@D)/job.yaml reference $(@D)/reference.v findings $(@D)/reference.findings \
	  libraries "$(SLOW_LIBS)" hints $(SYNTH_DIR)/stages clocks "clk_core clk_reg" \
	  removed scan_out held "scan_en 0" wall $(EQUIV_WALL) threads $(THREADS)
	cd $(realpath $(BUILD)) && $(EQUIV) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck/eqcheck.out; exit $$status
	touch $@

# rtl against the rtl of a base commit, registers paired by name; the bases
# are releases of the four-extractor level
RTL_BASE ?= 37ec125
RTL_EQUIV_DIR := $(BUILD)/rtl_equivalence
BASE_FILES = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))'

.PHONY: rtl-equivalence
rtl-equivalence: $(MACRO_LIBS)
	@test "$(TOP)" = eumeces_prs || { echo "rtl equivalence: the base commits hold eumeces_prs alone"; exit 1; }
	rm -rf $(RTL_EQUIV_DIR)
	mkdir -p $(RTL_EQUIV_DIR)/base
	@git rev-parse --verify --quiet "$(RTL_BASE)^{commit}" > /dev/null \
	  || { echo "rtl equivalence: no commit $(RTL_BASE) in this checkout"; exit 1; }
	git archive -o $(RTL_EQUIV_DIR)/base.tar $(RTL_BASE) design.json rtl
	tar -xf $(RTL_EQUIV_DIR)/base.tar -C $(RTL_EQUIV_DIR)/base
	files=$$($(BASE_FILES) $(RTL_EQUIV_DIR)/base) && \
	  $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $(RTL_EQUIV_DIR)/base.findings -o $(RTL_EQUIV_DIR)/base.v $$files > $(RTL_EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(RTL_EQUIV_DIR)/reference.log; exit 1; }
	$(SYNTH) tools/rtl_equivalence.tcl top $(TOP) base $(BUILD) folder $(RTL_EQUIV_DIR) \
	  libraries "$(SLOW_LIBS)" rtl "$(RTL)" clocks "clk_core clk_reg" held "scan_en 0" \
	  wall $(EQUIV_WALL) threads $(THREADS) > $(RTL_EQUIV_DIR)/gates.log 2>&1 \
	  || { tail -20 $(RTL_EQUIV_DIR)/gates.log; exit 1; }
	cd $(realpath $(BUILD)) && for job in own base; do \
	  $(EQUIV) --config rtl_equivalence/$$job.yaml > rtl_equivalence/$$job.out 2>&1; status=$$?; \
	  echo "$$job: $$(grep -h "Verdict" rtl_equivalence/$$job.out)"; \
	  test $$status -eq 0 || exit $$status; \
	done

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
