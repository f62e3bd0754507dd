LAYOUT_STAGES += cts route final
LAYOUT_RESULTS += cts route final gds clock-report views

HOOK_FILES := $(wildcard tools/hooks/*.tcl)
ROUTE_SETTINGS := flow/settings_route.tcl flow/figures.tcl $(HOOK_FILES) $(SDC_FUNC) $(MACRO_LIBS)

CTS_INPUTS := flow/cts.tcl $(ROUTE_SETTINGS) $(BUILD)/place_opt/place_opt.odb
ROUTE_INPUTS := flow/route.tcl $(ROUTE_SETTINGS) $(BUILD)/cts/cts.odb
FINAL_INPUTS := flow/final.tcl $(ROUTE_SETTINGS) $(BUILD)/route/route.odb

# clock tree, routing and the final database
$(eval $(call layout_stage,cts,$(CTS_INPUTS),cts))
$(eval $(call layout_stage,route,$(ROUTE_INPUTS),route))
$(eval $(call layout_stage,final,$(FINAL_INPUTS),final))

$(BUILD)/final/final.v: $(BUILD)/final/final.odb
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
# Liberty and SPEF at each corner in a session of its own, from constraints
# without the driving cells, which the timing model would count into every
# arc; LEF, netlist and both modes' constraints once
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_INPUTS := flow/views.tcl $(ROUTE_SETTINGS) $(BUILD)/final/final.odb

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS) $(VIEW_DIR)/func.sdc
	VIEW_CORNER=$* $(LAYOUT_ENV) $(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_func.sdc: $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_CORNERS)).lib
	@test -f $@

$(VIEW_DIR)/$(TOP)_shift.sdc: $(VIEW_INPUTS) $(VIEW_DIR)/shift.sdc
	VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_MODE=shift $(LAYOUT_ENV) $(PNR) flow/views.tcl \
	  > $(@D)/views_shift.log 2>&1 || { tail -20 $(@D)/views_shift.log; exit 1; }

.PHONY: views
views: $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
  $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc $(BUILD)/final/final.gds
	@ls -l $(VIEW_DIR)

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
