LAYOUT_STAGES := floorplan grid place scan place_opt
LAYOUT_RESULTS := $(LAYOUT_STAGES) ir ir-map layout-image
LAYOUT_ENV = TOP=$(TOP) BUILD_DIR=$(BUILD) MACRO_LIBS="$(MACRO_LIBS)" FLOW_HOME=$(FLOW_HOME) \
  $(if $(LEVEL_BUILD),LEVEL_BUILD_DIR=$(LEVEL_BUILD))
OPENROAD ?= openroad
PLACED_DEF ?= $(BUILD)/place_opt/place_opt.def

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/bumps.tcl $(SYNTH_DIR)/netlist.v $(MACRO_LIBS)
GRID_INPUTS := flow/pdn.tcl flow/bumps.tcl $(BUILD)/floorplan/floorplan.odb
PLACE_INPUTS := flow/place.tcl $(BUILD)/grid/grid.odb
SCAN_INPUTS := flow/scan_stitch.tcl $(BUILD)/place/place.odb
PLACE_OPT_INPUTS := flow/place_opt.tcl flow/spares.tcl flow/figures.tcl $(BUILD)/scan/scan.odb $(SDC_FUNC) $(MACRO_LIBS)
IR_INPUTS := flow/ir.tcl flow/bumps.tcl $(BUILD)/place_opt/place_opt.odb $(SDC_FUNC) $(MACRO_LIBS)

# layout stages
# each stage reads the previous one's database and reruns only when the hash
# of its inputs changes
define layout_stage
$(BUILD)/$(1)/inputs.sha: flow/settings.tcl $(LEVEL_SETTINGS) $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(PNR) -version)

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	@rm -f $$(@D)/$(1).log
	for script in $(3); do \
	  $$(LAYOUT_ENV) $$(PNR) $$$$script >> $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }; \
	done
	@grep -h "^$(1):\|^figure:\|^scan:\|^grid:\|^floorplan:" $$(@D)/$(1).log | head -60 || true

$(BUILD)/$(1)/$(1).def: $(BUILD)/$(1)/$(1).odb
	@test -f $$@

.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_INPUTS),flow/floorplan.tcl))
$(eval $(call layout_stage,grid,$(GRID_INPUTS),flow/pdn.tcl))
$(eval $(call layout_stage,place,$(PLACE_INPUTS),flow/place.tcl))
$(eval $(call layout_stage,scan,$(SCAN_INPUTS),flow/scan_stitch.tcl))
$(eval $(call layout_stage,place_opt,$(PLACE_OPT_INPUTS),flow/place_opt.tcl))

$(BUILD)/scan/chains.txt $(BUILD)/scan/scan.v: $(BUILD)/scan/scan.odb
	@test -f $@

$(BUILD)/place_opt/place_opt.v: $(BUILD)/place_opt/place_opt.odb
	@test -f $@

$(BUILD)/grid/bumps.csv $(BUILD)/grid/power_sources.toml: $(BUILD)/grid/grid.odb
	@test -f $@

# IR estimate at placement
# the drop at the estimated peak power, fed at the real bumps, and its map
$(BUILD)/ir/inputs.sha: flow/settings.tcl $(LEVEL_SETTINGS) $(IR_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR) -version)

$(BUILD)/ir/ir.txt: $(BUILD)/ir/inputs.sha
	$(LAYOUT_ENV) $(PNR) flow/ir.tcl > $(@D)/ir.log 2>&1 || { tail -30 $(@D)/ir.log; exit 1; }
	@cat $@

# pictures
# the router draws none, so the open tool reads the DEF and draws them; for
# the map it redoes the estimate, which takes it some minutes
PICTURE = $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -threads $(THREADS)

$(BUILD)/ir/ir_vdd.png: $(BUILD)/ir/ir.txt flow/ir_map.tcl
	$(PICTURE) flow/ir_map.tcl > $(@D)/ir_map.log 2>&1 || { tail -30 $(@D)/ir_map.log; exit 1; }
	@test -f $@

$(BUILD)/place_opt/layout.png: $(BUILD)/place_opt/place_opt.def flow/layout_image.tcl
	$(PICTURE) flow/layout_image.tcl > $(@D)/layout_image.log 2>&1 || { tail -30 $(@D)/layout_image.log; exit 1; }
	@test -f $@

.PHONY: ir ir-map layout-image
ir: $(BUILD)/ir/ir.txt
ir-map: $(BUILD)/ir/ir_vdd.png
layout-image: $(BUILD)/place_opt/layout.png

# setup classes
# endpoints under the setup target at SS by unit and rank, with the worst
# path's ends, of CLASS_STAGE's database
CLASS_STAGE ?= place_opt

$(BUILD)/$(CLASS_STAGE)/setup_classes.txt: $(BUILD)/$(CLASS_STAGE)/$(CLASS_STAGE).odb flow/setup_classes.tcl $(SDC_FUNC)
	CLASS_STAGE=$(CLASS_STAGE) CLASS_REPORT=$@ $(LAYOUT_ENV) $(PNR) flow/setup_classes.tcl > $(@D)/setup_classes.log 2>&1 \
	  || { tail -20 $(@D)/setup_classes.log; exit 1; }
	@cat $@

.PHONY: setup-classes
setup-classes: $(BUILD)/$(CLASS_STAGE)/setup_classes.txt

# floorplan and scan targets of the placed design
FLOORPLAN_CHECK := floorplan-check

.PHONY: floorplan-check
floorplan-check: $(PLACED_DEF) $(BUILD)/scan/chains.txt $(BUILD)/grid/bumps.csv
	$(LAYOUT_ENV) tclsh checks/floorplan_check.tcl $(PLACED_DEF)

# hand-off pictures
# the final layout with its cells coloured by unit, and the static drop of
# each rail from sign-off's own per-pin voltages, drawn with numpy and
# ImageMagick
PICTURE_LEFS = $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACROS:%=$(KIT)/lef/%.lef)
SIGNOFF_DIR = $(or $(SIGNOFF_OUT),build/signoff/$(CONFIG))
# the four-extractor level's pictures and bump table (its ECO's where one is built) keep
# their names, the derivative's take its suffix
DOC_SUFFIX = $(patsubst eumeces_prs%,%,$(TOP))
IR_RESULTS = $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/ir/VDD.log $(SIGNOFF_DIR)/ir/VDD.voltage.csv \
  $(SIGNOFF_DIR)/ir/VSS.voltage.csv

doc/layout$(DOC_SUFFIX).png: flow/unit_picture.py flow/pictures.py $(BUILD)/final/final.def
	python3 flow/unit_picture.py --def $(BUILD)/final/final.def --lef $(PICTURE_LEFS) -o $@

# fails on a level without a routed clock trunk
doc/clock_trunk$(DOC_SUFFIX).png: flow/trunk_picture.py flow/pictures.py $(BUILD)/final/final.def
	python3 flow/trunk_picture.py --def $(BUILD)/final/final.def --lef $(PICTURE_LEFS) -o $@

$(IR_RESULTS):
	@echo "$@ is missing: run make signoff first"; exit 1

# the script fails unless the DEF is the one that this sign-off run read
doc/ir_map$(DOC_SUFFIX).png: flow/ir_picture.py flow/pictures.py $(IR_RESULTS) $(BUILD)/final/final.def \
  $(LEVEL_DIR)/grid/bumps.csv signoff/$(CONFIG).toml
	python3 flow/ir_picture.py --ir-dir $(SIGNOFF_DIR)/ir --report $(SIGNOFF_DIR)/report.json \
	  --def $(BUILD)/final/final.def --lef $(PICTURE_LEFS) --bumps $(LEVEL_DIR)/grid/bumps.csv \
	  --config signoff/$(CONFIG).toml -o $@

# the bump table that the grid was built from, for the hand-off
doc/bumps$(DOC_SUFFIX).csv: $(LEVEL_DIR)/grid/bumps.csv
	cp $< $@
