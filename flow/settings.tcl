set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "eumeces_prs"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$top"}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set cell_lefs [lmap vt $vt_flavors {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_masters {fakeram7_64x28 fakeram7_64x21}
set macro_lefs [lmap name $macro_masters {string cat $platform_dir/lef/$name.lef}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) \
  : [lmap name $macro_masters {string cat $build_dir/lib/$name.lib}]}]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L

proc corner_libs {corner} {
  global platform_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    set dir $platform_dir/lib/NLDM
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  }
  return $libs
}
set slow_libs [corner_libs SS]
set typical_libs [corner_libs TT]

# cells barred from repair: flops without a scan twin, and the scan flops and
# clock gates, which only the scan swap and the RTL place
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# floorplan
set utilization 0.46
set aspect_ratio 1.2
# die margin around the core, a whole number of sites and rows
set core_margin_sites 20
set core_margin_rows 4
set keepout_size 20.0
set keepout_center {0.35 0.60}
set keepout_layers {M1 M2 M3 M4}
set tap_distance 25
set macro_halo 1.08
# routing channel on the pin side of each macro for its 60-odd pins
set macro_channel 3.24
set template_master fakeram7_64x28
set table_master fakeram7_64x21

# pins
set header_layers {M4 M6}
set header_pitch {M4 0.096 M6 0.128}
set header_per_layer 520
# free space kept beside a strap when pins are placed between straps
set strap_clearance 0.2
set key_layer M4
set south_layer M5
set north_layer M5
set edge_pin_pitch 0.192

# bumps
set bump_pitch 40.0
set bump_first_vdd {20.0 20.0}
set bump_pad 16.0

# grid
# M8 and M9 straps keep 1 um from any edge of 1 um or longer and are at most
# 2 um wide, so no net can cover more than a third of either layer; 1.5 um at
# a 5 um pitch gives each net 30%, and the pitch divides the bump pitch, so
# every pad sees the same straps
set rail_width 0.018
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
  M7 {width 0.544 spacing 0.4 pitch 10.8 offset 2.0}
  M8 {width 1.5 spacing 1.0 pitch 5.0 offset 0.5}
  M9 {width 1.5 spacing 1.0 pitch 5.0 offset 0.5}
}
# reach on either side of the sense bump over which M7 straps are doubled
set sense_reach 30.0
# the SRAMs draw their 2 mW through short M4 pins, so their M5 straps are dense
set macro_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set cut_pitch {M6 0.078 M8 0.114}

# placement
set place_threads 8
set place_density 0.60
# M1 stays inside the cells, as in the platform; M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# spare cells
# a level may place clusters of spare cells for later metal-only changes
# (flow/spares.tcl); every stage and check leaves cells of this name to the
# spare report. the released level has none
set spare_pattern spare_*
set spare_cells {}

# scan
set scan_en_port scan_en
set scan_chains {clk_core 40 clk_reg 1}
set chain_limit 400

# repair
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set setup_margin 0.0
set slvt_share_limit 0.25

# power estimate
set supply_voltage 0.7
set macro_power_w 0.002
set input_activity 0.5
set logic_activity 0.2
set ir_limit_pct 2.4

# what differs between the levels: outline, and any setting above that a
# level replaces
source flow/levels/$top.tcl
