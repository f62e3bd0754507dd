LAYOUT_STAGES += cts
LAYOUT_RESULTS += cts

HOOK_FILES := $(wildcard tools/hooks/*.tcl)
ROUTE_SETTINGS := flow/settings_route.tcl flow/figures.tcl $(HOOK_FILES) $(SDC_FUNC) $(MACRO_LIBS)

CTS_INPUTS := flow/cts.tcl $(ROUTE_SETTINGS) $(BUILD)/place_opt/place_opt.odb

# clock tree
$(eval $(call layout_stage,cts,$(CTS_INPUTS),cts))
