# the released level, the derivative with six extractors and its 1.4 GHz
# grade; a goal without TOP= runs for each level, and ci runs them side by side
LEVELS := eumeces_prs eumeces_prs_x6 eumeces_prs_x6_fast

# ECOs on a level's routed design, each with its own build folder and sign-off;
# they follow the levels, and take only the goals of a routed design
ECOS := eumeces_prs_eco1 eumeces_prs_x6_eco2
ECO_LEVEL_eumeces_prs_eco1 := eumeces_prs
ECO_SCRIPT_eumeces_prs_eco1 := eco/sram_clock_pins.tcl

# an ECO that changes the function also has a patch of the RTL, the model and
# the bench, which make applies to copies in its build folder
ECO_LEVEL_eumeces_prs_x6_eco2 := eumeces_prs_x6
# its final stage runs three sessions: the netlist edit, the routing of the
# changed nets with every other net held, and the splice into the final DEF
ECO_SCRIPT_eumeces_prs_x6_eco2 := eco/tpid_9100.tcl eco/eco_route.tcl eco/eco_final.tcl
ECO_PATCH_eumeces_prs_x6_eco2 := eco/tpid_9100.patch
# and a file of hand-worked cases of the change, which the patched model passes
ECO_CASES_eumeces_prs_x6_eco2 := tests/cases/tpid_9100.txt
# a speed grade keeps its base level's pins and outline, which its own
# checks compare
GRADE_BASE_eumeces_prs_x6_fast := eumeces_prs_x6

ECO_GOALS := all signoff own-checks gds views views-check view-compare clock-report sram-paths composition power-split
ECO_ONLY_GOALS := view-compare

ifeq ($(TOP),)

.DEFAULT_GOAL := all
LEVEL_GOALS := $(or $(filter-out ci,$(MAKECMDGOALS)),all)
.PHONY: $(LEVEL_GOALS) ci

# every level and ECO is tried, and the goal fails at the end naming those
# that failed, so that one level's failed own check does not hide the others
$(LEVEL_GOALS):
	@failed=""; \
	for level in $(if $(filter $@,$(ECO_ONLY_GOALS)),,$(LEVELS)) $(if $(filter $@,$(ECO_GOALS)),$(ECOS)); do \
	  $(MAKE) --no-print-directory TOP=$$level $@ || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@ failed for:$$failed"; exit 1; fi

ci:
	@mkdir -p build
	@pids=""; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory TOP=$$level ci > build/ci_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(LEVELS); do echo "==== $$level"; cat build/ci_$$level.log; done; \
	test $$failed -eq 0

else

# an ECO builds its level's design from the level's routed database, in a
# folder of its own, and is signed off under its own name
ifneq ($(filter $(TOP),$(ECOS)),)
ECO := $(TOP)
override TOP := $(ECO_LEVEL_$(ECO))
ECO_SCRIPT := $(ECO_SCRIPT_$(ECO))
ECO_PATCH := $(ECO_PATCH_$(ECO))
ECO_CASES := $(ECO_CASES_$(ECO))
BUILD := build/$(ECO)
LEVEL_BUILD := build/$(TOP)
endif
CONFIG := $(or $(ECO),$(TOP))

BUILD ?= build/$(TOP)
# the routed level whose synthesis, scan order and bumps a build shares
LEVEL_DIR := $(or $(LEVEL_BUILD),$(BUILD))
CHAIN_ORDER := $(LEVEL_DIR)/cts/chains.txt
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

# each level has its own description of the design; both share the RTL apart
# from the top and the package that sets the extractor and chain counts
DESIGN_JSON := $(if $(ECO_PATCH),designs/$(ECO).json,$(if $(filter eumeces_prs,$(TOP)),design.json,designs/$(TOP).json))
# the level's core period in ps, which both modes' constraints read
export CORE_PERIOD := $(shell python3 -c 'import json; print(round(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"] * 1000))')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(wildcard rtl/*.svh)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
LEVEL_PACKAGE := rtl/$(TOP)_level.sv
LEVEL_SETTINGS := flow/levels/$(TOP).tcl
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
MACROS := fakeram7_64x28 fakeram7_64x21
MACRO_LIBS := $(MACROS:%=$(BUILD)/lib/%.lib)

# trial builds name their own report folder in SIGNOFF_OUT. SIGNOFF_FLAGS takes
# --record for the run that writes runs/signoff.csv, or --release for the run
# that compares with it; the command refuses both at once
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
signoff_run = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)$(1)) signoff/$(CONFIG).toml

# the layout stage whose netlist and DEF the CI checks
PLACED_STAGE ?= place_opt

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth synth-units bench early ci signoff own-checks FORCE
FORCE:

# stage stamps
# a stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns for new content and never for a new date
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(2); } 2>&1 | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

include tools/tools.mk
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
-include flow/route.mk
-include tools/sim.mk

# macro views
# run-time copies of the sram views without power, so that the estimate of
# 2 mW a macro is counted once
$(BUILD)/lib/%.lib: $(KIT)/lib/NLDM/%.lib scripts/liberty_without_power.tcl
	@mkdir -p $(@D)
	tclsh scripts/liberty_without_power.tcl $< $@

# patched sources
# the files that the patch names are copied from the checkout and patched in
# the ECO's folder, which the ECO's description of the design lists
PATCHED := $(BUILD)/patched
PATCH_FILES := $(if $(ECO_PATCH),$(shell sed -n 's|^+++ b/||p' $(ECO_PATCH)))

ifneq ($(ECO_PATCH),)
$(PATCHED)/inputs.sha: $(ECO_PATCH) $(PATCH_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^),true)

$(addprefix $(PATCHED)/,$(PATCH_FILES)): $(PATCHED)/inputs.sha
	rm -rf $(addprefix $(PATCHED)/,$(dir $(PATCH_FILES)))
	for file in $(PATCH_FILES); do mkdir -p $(PATCHED)/$$(dirname $$file) && cp $$file $(PATCHED)/$$file; done
	patch --quiet --forward --no-backup-if-mismatch -p1 -d $(PATCHED) < $(ECO_PATCH)
endif

.PHONY: patched
patched: $(addprefix $(PATCHED)/,$(PATCH_FILES))

# targets
all: $(if $(and $(ECO),$(if $(ECO_PATCH),,1)),,synth) $(lastword $(LAYOUT_STAGES)) gds views views-check clock-report

synth: $(SYNTH_DIR)/netlist.v

synth-units: $(UNITS_DIR)/cells_by_unit.txt

bench: $(MACRO_LIBS)
	$(call signoff_run) --only lock,design,bench,coverage,mutants

early: $(PLACED_DEF) $(MACRO_LIBS)
	$(call signoff_run,.early) --early $(PLACED_DEF)

# the whole sign-off, from the routed layout of the default build folder
signoff: $(if $(ECO_PATCH),$(SYNTH_DIR)/netlist.v,$(LEVEL_DIR)/synth/netlist.v) $(BUILD)/final/final.def $(BUILD)/final/final.gds $(MACRO_LIBS)
	$(call signoff_run)
	$(MAKE) --no-print-directory own-checks

# the project's own checks of the final design: reset from unknown, the clock
# gate and sram enables, the L4 walk against the model, a shift through every
# chain of the final netlist, the floorplan targets of the placed and of the
# routed design, the spare report of a level with spare cells, for an ECO its
# views against the level's, for a speed grade its LEF and timing models
# against its base level's, and for an ECO that changes the function its cases
# on the patched model and every run of its bench on its final netlist.
# Every check runs whatever an earlier one gave, and the target fails at the
# end, naming each check that failed
OWN_FAILED = $(BUILD)/own-checks.failed
own-checks: $(BUILD)/final/final.v
	@rm -f $(OWN_FAILED)
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(BUILD)/final/final.v || echo reset-check >> $(OWN_FAILED)
	$(MAKE) --no-print-directory enable-check ENABLE_NETLIST=$(BUILD)/final/final.v || echo enable-check >> $(OWN_FAILED)
	$(MAKE) --no-print-directory l4-check L4_NETLIST=$(BUILD)/final/final.v || echo l4-check >> $(OWN_FAILED)
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(BUILD)/final/final.v SCAN_CHAINS=$(CHAIN_ORDER) \
	  || echo scan-check >> $(OWN_FAILED)
	$(MAKE) --no-print-directory TOP=$(TOP) floorplan-check || echo floorplan-check >> $(OWN_FAILED)
	$(LAYOUT_ENV) BUILD_DIR=$(LEVEL_DIR) FLOORPLAN_FINAL=1 tclsh checks/floorplan_check.tcl $(BUILD)/final/final.def \
	  || echo "floorplan check of the final design" >> $(OWN_FAILED)
	$(if $(SPARES),$(MAKE) --no-print-directory spare-report || echo spare-report >> $(OWN_FAILED))
	$(if $(ECO),$(MAKE) --no-print-directory view-compare || echo view-compare >> $(OWN_FAILED))
	$(if $(GRADE_BASE),$(MAKE) --no-print-directory grade-compare || echo grade-compare >> $(OWN_FAILED))
	$(if $(ECO_CASES),$(MAKE) --no-print-directory model-cases CASES=$(ECO_CASES) || echo model-cases >> $(OWN_FAILED))
	$(if $(ECO_PATCH),$(MAKE) --no-print-directory bench-netlist BENCH_NETLIST=$(BUILD)/final/final.v \
	  || echo bench-netlist >> $(OWN_FAILED))
	@if [ -e $(OWN_FAILED) ]; then echo "own checks failed: $$(paste -sd, $(OWN_FAILED))"; exit 1; fi
	@echo "own checks: all passed"

# ci
# steps run in order and stop at the first failure, since later ones read
# what earlier ones build
CI_STEPS ?= bench enable-check l4-check reset-check $(PLACED_STAGE) placed-checks $(EQUIV_STEP) early $(FLOORPLAN_CHECK) scan-check

ci:
	@passed=0; failed=0; left="$(CI_STEPS)"; \
	for step in $(CI_STEPS); do \
	  left=$${left#$$step}; left=$${left# }; \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=1; echo "ci: $$step failed"; [ -n "$$left" ] && echo "ci: not run: $$left"; break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# excerpts of the sign-off's worst paths, for the run records
runs/worst-paths.txt: scripts/worst_paths.py $(SIGNOFF_DIR)/report.json
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/timing $@

endif
