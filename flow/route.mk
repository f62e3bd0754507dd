LAYOUT_STAGES += clock_gates cts route final
LAYOUT_RESULTS += clock_gates cts route final gds clock-report views

HOOK_FILES := $(wildcard tools/hooks/*.tcl)
ROUTE_SETTINGS := flow/settings_route.tcl flow/figures.tcl $(HOOK_FILES) $(SDC_FUNC) $(MACRO_LIBS)

GATES_INPUTS := flow/clock_gates.tcl $(ROUTE_SETTINGS) $(BUILD)/place_opt/place_opt.odb
CTS_INPUTS := flow/cts.tcl flow/clock_trunk.tcl $(ROUTE_SETTINGS) $(BUILD)/clock_gates/clock_gates.odb
ROUTE_INPUTS := flow/route.tcl $(ROUTE_SETTINGS) $(BUILD)/cts/cts.odb
FINAL_INPUTS := flow/final.tcl $(ROUTE_SETTINGS) $(BUILD)/route/route.odb

# clock gates by region, clock tree, routing and the final database
$(eval $(call layout_stage,clock_gates,$(GATES_INPUTS),flow/clock_gates.tcl))
$(eval $(call layout_stage,cts,$(CTS_INPUTS),flow/cts.tcl))
$(eval $(call layout_stage,route,$(ROUTE_INPUTS),flow/route.tcl))
ifeq ($(ECO),)
$(eval $(call layout_stage,final,$(FINAL_INPUTS),flow/final.tcl))
else
# an ECO's script takes the final stage's place, on the level's routed
# database, whose files the level's own make brings up to date
ECO_INPUTS := $(ECO_SCRIPT) $(ROUTE_SETTINGS) $(LEVEL_BUILD)/final/final.odb $(LEVEL_BUILD)/final/final.spef \
  $(if $(ECO_PATCH),$(LEVEL_BUILD)/final/final.def $(LEVEL_BUILD)/views/$(TOP)_spares.csv)
$(eval $(call layout_stage,final,$(ECO_INPUTS),$(ECO_SCRIPT)))

$(addprefix $(LEVEL_BUILD)/,final/final.odb final/final.spef final/final.def synth/netlist.v cts/chains.txt \
  grid/bumps.csv place_opt/place_opt.odb views/$(TOP)_spares.csv): FORCE
	@$(MAKE) --no-print-directory TOP=$(TOP) $@
endif

$(BUILD)/final/final.v: $(BUILD)/final/final.odb
	@test -f $@

# the chains as ordered by clock leaf after the tree
$(BUILD)/cts/chains.txt: $(BUILD)/cts/cts.odb
	@test -f $@

# GDS
# the open layout viewer streams the final DEF with the platform's layer map
# and places the kit's cells from their GDS
KLAYOUT ?= klayout
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACROS:%=$(KIT)/lef/%.lef)
GDS_CELLS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/final.gds: $(BUILD)/final/final.def flow/gds_merge.py
	$(KLAYOUT) -zz -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$< -rd lef_files="$(GDS_LEFS)" \
	  -rd cell_files="$(GDS_CELLS)" -rd gds_file=$@ -r flow/gds_merge.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@grep "^gds:" $(@D)/gds.log

.PHONY: gds
gds: $(BUILD)/final/final.gds

# clock report
# skew and insertion delay of each clock at every corner, and the spread of
# the port registers' arrivals, of the final database or of CLOCK_STAGE's
CLOCK_STAGE ?= final

$(BUILD)/$(CLOCK_STAGE)/clock_report.txt: $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	CLOCK_STAGE=$(CLOCK_STAGE) $(LAYOUT_ENV) $(PNR) flow/clock_report.tcl > $(@D)/clock_report.log 2>&1 \
	  || { tail -20 $(@D)/clock_report.log; exit 1; }
	@cat $@

.PHONY: clock-report
clock-report: $(BUILD)/$(CLOCK_STAGE)/clock_report.txt

# hand-off views
# Liberty, SPEF and standalone constraints at each corner and mode in a session
# of its own, from constraints without the driving cells, which the timing
# model would count into every arc. the LEF abstract and the netlist come from
# the first corner's functional session, the GDS is the final one
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_INPUTS := flow/views.tcl flow/view_lef.tcl $(ROUTE_SETTINGS) $(BUILD)/final/final.odb
SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_shift_$(corner).lib)
VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc)) $(SHIFT_MODELS)

# a level whose settings place spare cells gives their grid and the macro
# halo here, and its views hold the spare map
SPARES := $(shell printf '%s\n' 'source flow/settings.tcl' \
  'puts [expr {[llength $$spare_cells] ? "$$spare_grid $$macro_halo" : "none"}]' | TOP=$(TOP) FLOW_HOME=$(FLOW_HOME) tclsh)
ifeq ($(SPARES),)
$(error the settings of $(TOP) could not be read for its spare cells)
endif
override SPARES := $(filter-out none,$(SPARES))
SPARE_MAP := $(VIEW_DIR)/$(TOP)_spares.csv
VIEW_FILES += $(if $(SPARES),$(SPARE_MAP))

$(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc: $(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS) $(VIEW_DIR)/func.sdc
	VIEW_CORNER=$* $(LAYOUT_ENV) $(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/$(TOP)_func_%.sdc: $(VIEW_DIR)/$(TOP)_%.lib
	@test -f $@

$(VIEW_DIR)/$(TOP)_shift_%.sdc: $(VIEW_INPUTS) $(VIEW_DIR)/shift.sdc $(VIEW_DIR)/$(TOP)_%.spef
	VIEW_CORNER=$* VIEW_MODE=shift $(LAYOUT_ENV) $(PNR) flow/views.tcl > $(@D)/views_shift_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_shift_$*.log; exit 1; }

# the shift models are named, since the functional models' pattern matches them too
$(SHIFT_MODELS): $(VIEW_DIR)/$(TOP)_shift_%.lib: $(VIEW_DIR)/$(TOP)_shift_%.sdc
	@test -f $@

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v: $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_CORNERS)).lib
	@test -f $@

# the scan chains as traced in the final netlist, from scan_in to scan_out,
# with each flop's inversion; the script fails where the netlist departs from
# the flow's chain order
$(VIEW_DIR)/$(TOP)_chains.txt: flow/scan_chain_file.py $(BUILD)/final/final.v $(CHAIN_ORDER)
	@mkdir -p $(@D)
	python3 $^ $@

# a hard link where the file system allows one, else a copy
$(VIEW_DIR)/$(TOP).gds: $(BUILD)/final/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

.PHONY: views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# the chip's view of an ECO's block: every timing model's port arcs within
# 1 ps of the level's, and the same LEF
LEVEL_VIEWS := $(if $(ECO),$(patsubst $(BUILD)/%,$(LEVEL_BUILD)/%,$(filter %.lib %.lef,$(VIEW_FILES))))

ifneq ($(ECO),)
$(LEVEL_VIEWS): FORCE
	@$(MAKE) --no-print-directory TOP=$(TOP) $@
endif

.PHONY: view-compare
view-compare: $(filter %.lib %.lef,$(VIEW_FILES)) $(LEVEL_VIEWS) checks/compare_liberty.py
	@test -n "$(LEVEL_VIEWS)" || { echo "view compare: $(TOP) is no ECO"; exit 1; }
	@failed=0; for model in $(notdir $(filter %.lib,$(VIEW_FILES))); do \
	  python3 checks/compare_liberty.py --tolerance 1.0 $(LEVEL_BUILD)/views/$$model $(VIEW_DIR)/$$model || failed=1; \
	done; \
	if cmp -s $(LEVEL_BUILD)/views/$(TOP).lef $(VIEW_DIR)/$(TOP).lef; then echo "view compare: LEF equal"; \
	else echo "view compare: LEF differs"; failed=1; fi; \
	test $$failed -eq 0

# a speed grade's views against its base level's: the same LEF but for the
# macro name, and every port arc of each timing model stated against the
# base's at the same corner, since the grade's timing differs by design
GRADE_BASE := $(GRADE_BASE_$(TOP))
BASE_VIEWS := $(if $(GRADE_BASE),$(subst $(TOP),$(GRADE_BASE),$(filter %.lib %.lef,$(VIEW_FILES))))
GRADE_COMPARE_DIR := $(BUILD)/grade_compare

ifneq ($(GRADE_BASE),)
$(BASE_VIEWS): FORCE
	@$(MAKE) --no-print-directory TOP=$(GRADE_BASE) $@
endif

.PHONY: grade-compare
grade-compare: $(filter %.lib %.lef,$(VIEW_FILES)) $(BASE_VIEWS) checks/compare_liberty.py
	@test -n "$(GRADE_BASE)" || { echo "grade compare: $(TOP) has no base level"; exit 1; }
	@mkdir -p $(GRADE_COMPARE_DIR)
	@failed=0; for model in $(notdir $(filter %.lib,$(VIEW_FILES))); do \
	  python3 checks/compare_liberty.py --report $(GRADE_COMPARE_DIR)/$${model%.lib}.tsv \
	    $(dir $(firstword $(BASE_VIEWS)))$(GRADE_BASE)_$${model#$(TOP)_} $(VIEW_DIR)/$$model || failed=1; \
	done; \
	if sed 's/\b$(TOP)\b/$(GRADE_BASE)/g' $(VIEW_DIR)/$(TOP).lef | cmp -s - $(filter %.lef,$(BASE_VIEWS)); then \
	  echo "grade compare: LEF equal to $(GRADE_BASE)'s but for the macro name"; \
	else echo "grade compare: LEF differs from $(GRADE_BASE)'s"; failed=1; fi; \
	test $$failed -eq 0

# read-back of the views
# the block's own timing of some ports on the routed database, functional at
# SS and shift at every corner, then at each corner the netlist with its
# parasitics and constraints, and the LEF and each mode's Liberty with the
# block as a macro; every run must end with its pass line
VIEW_CHECK_DIR := $(BUILD)/views_check
VIEW_CHECK_RUNS := own-func:SS $(foreach corner,$(VIEW_CORNERS),own-shift:$(corner)) \
  $(foreach corner,$(VIEW_CORNERS),netlist:$(corner) model-func:$(corner) model-shift:$(corner))

.PHONY: views-check
views-check: $(VIEW_FILES) checks/views_check.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.txt
	@failed=0; for run in $(VIEW_CHECK_RUNS); do \
	  step=$${run%:*}; corner=$${run#*:}; log=$(VIEW_CHECK_DIR)/$${step}_$$corner.log; \
	  CHECK_STEP=$$step VIEW_CORNER=$$corner $(LAYOUT_ENV) $(PNR) checks/views_check.tcl > $$log 2>&1; \
	  status=$$?; grep -h "^views-check:" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^views-check: $$step $$corner: pass" $$log; then \
	    failed=1; echo "views-check: $$step $$corner failed (exit $$status), see $$log"; \
	  fi; \
	done; test $$failed -eq 0

# worst sram read and write paths of a stage, setup at SS and hold at FF
PATH_STAGE ?= final

$(BUILD)/$(PATH_STAGE)/sram_paths.txt: $(BUILD)/$(PATH_STAGE)/$(PATH_STAGE).odb flow/sram_paths.tcl $(SDC_FUNC)
	for corner in SS FF; do \
	  PATH_CORNER=$$corner PATH_STAGE=$(PATH_STAGE) PATH_REPORT=$(@D)/sram_paths_$$corner.txt $(LAYOUT_ENV) \
	    $(PNR) flow/sram_paths.tcl > $(@D)/sram_paths_$$corner.log 2>&1 || { tail -20 $(@D)/sram_paths_$$corner.log; exit 1; }; \
	done
	cat $(@D)/sram_paths_SS.txt $(@D)/sram_paths_FF.txt > $@
	@cat $@

.PHONY: sram-paths
sram-paths: $(BUILD)/$(PATH_STAGE)/sram_paths.txt

# composition of a stage's netlist by class, and the paths that its hold
# buffers serve, at FF with the routed parasitics
COMPOSITION_STAGE ?= final

$(BUILD)/$(COMPOSITION_STAGE)/composition.txt: $(BUILD)/$(COMPOSITION_STAGE)/$(COMPOSITION_STAGE).odb \
  $(CHAIN_ORDER) flow/composition.tcl $(SDC_FUNC) $(MACRO_LIBS)
	COMPOSITION_STAGE=$(COMPOSITION_STAGE) COMPOSITION_REPORT=$@ $(LAYOUT_ENV) $(PNR) flow/composition.tcl \
	  > $(@D)/composition.log 2>&1 || { tail -20 $(@D)/composition.log; exit 1; }
	@cat $@

.PHONY: composition
composition: $(BUILD)/$(COMPOSITION_STAGE)/composition.txt

# demand of the global routes on the tracks around a point (MAP_CENTRE, um),
# for judging a change there before detailed routing
MAP_CENTRE ?=

.PHONY: congestion-map
congestion-map: $(BUILD)/route/route.odb flow/congestion_map.tcl
	@test -n "$(MAP_CENTRE)" || { echo "congestion map: give the centre as MAP_CENTRE=\"X Y\" in um"; exit 1; }
	MAP_CENTRE="$(MAP_CENTRE)" $(LAYOUT_ENV) $(PNR) flow/congestion_map.tcl > $(BUILD)/route/congestion_map.log 2>&1 \
	  || { tail -20 $(BUILD)/route/congestion_map.log; exit 1; }
	@grep "^congestion:" $(BUILD)/route/congestion_map.log

# power of a sign-off run by those classes, from its output folder
POWER_SIGNOFF ?= build/signoff/$(CONFIG)

.PHONY: power-split
power-split: $(BUILD)/final/composition.txt flow/power_split.py
	python3 flow/power_split.py $(BUILD)/final/composition_classes.tsv $(POWER_SIGNOFF) signoff/$(CONFIG).limits.toml \
	  > $(BUILD)/final/power_split.txt
	@cat $(BUILD)/final/power_split.txt

# spare cells
# the spare report judges the final database against the placement stage's
# spare list, and writes the spare map beside the views. a report that ends
# in a verdict is kept, a failing one too, so that the map serves the views;
# spare-report passes only on a verdict of PASS. an ECO has no placement
# stage, so its report reads the level's, with the level's spare map and the
# ECO's list of the spares that it uses
SPARE_REPORT := $(BUILD)/final/spare_report.txt
SPARE_GUARD = test -n "$(SPARES)" || { echo "$(TOP) has no spare cells (spare_cells is empty)"; exit 1; }
SPARE_ECO_INPUTS := $(if $(ECO),$(BUILD)/final/eco_spares.txt $(LEVEL_BUILD)/views/$(TOP)_spares.csv)

$(SPARE_REPORT): flow/spare_report.tcl flow/settings.tcl flow/settings_route.tcl $(LEVEL_SETTINGS) \
  $(BUILD)/final/final.odb $(LEVEL_DIR)/place_opt/place_opt.odb $(CHAIN_ORDER) $(SPARE_ECO_INPUTS)
	@$(SPARE_GUARD)
	SPARE_CHAINS=$(CHAIN_ORDER) $(LAYOUT_ENV) $(PNR) flow/spare_report.tcl > $(@D)/spare_report.log 2>&1; \
	  grep -q "^verdict: " $@ 2>/dev/null || { tail -20 $(@D)/spare_report.log; echo "spare report: no verdict"; exit 1; }

$(SPARE_MAP): $(SPARE_REPORT)
	@test -f $@

ifneq ($(ECO),)
$(BUILD)/final/eco_spares.txt: $(BUILD)/final/final.odb
	@test -f $@
endif

.PHONY: spare-report
spare-report:
	@$(SPARE_GUARD)
	@$(MAKE) --no-print-directory $(SPARE_REPORT)
	@grep "^fail:\|^verdict:" $(SPARE_REPORT)
	@grep -q "^verdict: PASS" $(SPARE_REPORT)

doc/spares$(DOC_SUFFIX).png: flow/spare_picture.py flow/pictures.py $(BUILD)/final/final.def $(LEVEL_SETTINGS)
	@$(SPARE_GUARD)
	python3 flow/spare_picture.py --def $(BUILD)/final/final.def --lef $(PICTURE_LEFS) \
	  --grid $(wordlist 1,2,$(SPARES)) --halo $(word 3,$(SPARES)) -o $@

# a metal-only ECO's used spares and new wires against its level's final
# layout, named after the ECO without the block's prefix (doc/x6_eco2.png)
ifneq ($(ECO_PATCH),)
doc/$(patsubst eumeces_prs_%,%,$(ECO)).png: flow/eco_picture.py flow/pictures.py $(BUILD)/final/final.def \
  $(LEVEL_BUILD)/final/final.def
	python3 flow/eco_picture.py --name $(ECO) --def $(BUILD)/final/final.def --base-def $(LEVEL_BUILD)/final/final.def \
	  --lef $(PICTURE_LEFS) -o $@
endif
