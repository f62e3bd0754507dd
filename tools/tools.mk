THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM := poppy
EQUIV := eqcheck

# a checked run ends with 0 only if its checks pass, and stops at any name
# that matches nothing or any value that is guessed
SYNTH_CHECKED = $(SYNTH) --run-record $(basename $@).run.json
PNR_CHECKED = laypnr --run-record $(basename $@).run.json --no-guess -threads $(THREADS) -no_init -no_splash -exit

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# synthesis
# logic Vt by measurement at the first full synthesis: flops stay LVT
SYNTH_LOGIC_VT ?= LVT
SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/inputs.sha: tools/synth.tcl $(RTL) $(SDC_FUNC) $(MACRO_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH) --version; echo $(SYNTH_LOGIC_VT) $(THREADS))

$(SYNTH_DIR)/netlist.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTH_CHECKED) tools/synth.tcl top $(TOP) out $(@D) kit $(KIT)/lib/NLDM \
	  logic_vt "$(SYNTH_LOGIC_VT)" macro_libs "$(MACRO_LIBS)" rtl "$(RTL)" \
	  sdc $(SDC_FUNC) threads $(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	@if grep "SDC-002" $(@D)/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# equivalence
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_NETLIST ?= $(SYNTH_DIR)/netlist.v
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBS)
EQUIV_WALL ?= 1800

$(EQUIV_DIR)/inputs.sha: tools/eqcheck_job.tcl $(RTL) $(EQUIV_NETLIST) $(SYNTH_DIR)/netlist.v $(MACRO_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH) --version; $(EQUIV) --version)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/reference.findings -o $(@D)/reference.v $(RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	tclsh tools/eqcheck_job.tcl top $(TOP) base $(BUILD) netlist $(EQUIV_NETLIST) \
	  copy $(@D)/netlist.v job $(@D)/job.yaml reference $(@D)/reference.v \
	  libraries "$(EQUIV_LIBS)" hints $(SYNTH_DIR)/stages clocks "clk_core clk_reg" \
	  removed scan_out held "scan_en 0" wall $(EQUIV_WALL) threads $(THREADS)
	cd $(realpath $(BUILD)) && $(EQUIV) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck/eqcheck.out; exit $$status
	touch $@

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
