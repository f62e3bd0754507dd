source flow/settings.tcl
source flow/bumps.tcl
set stage_dir $build_dir/ir
file mkdir $stage_dir

foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/place_opt/place_opt.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
# the platform gives M8 and M9 no resistance; these are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# a clock tree for this session alone, so that clock power is drawn where its
# buffers will stand rather than at the gates that drive a thousand flops
set_dont_use $dont_use
clock_tree_synthesis
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# estimated currents
# the peak workload takes a random header every cycle; the macros have no
# characterized power and count a fixed figure each
set_power_activity -global -activity $logic_activity
set_power_activity -input -activity $input_activity
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
    incr macros
  }
}
report_power > $stage_dir/power.rpt
puts "ir: [exec grep -m1 ^Total $stage_dir/power.rpt], plus $macros macros at [expr {$macro_power_w * 1e3}] mW"

# sources: the feed points under each feeding bump's landing pad
set bumps [block_bumps $block]
set point_size [expr {$bump_pad / 4.0}]
set drops [dict create]
foreach net {VDD VSS} volts [list $supply_voltage 0.0] {
  set sources [open $stage_dir/$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_net x y use
    if {$bump_net ne $net || $use ne "feeds"} continue
    foreach point [pad_points $block $net $x $y] {
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" {*}$point $point_size $volts]
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $stage_dir/$net.vsrc -voltage_file $stage_dir/$net.voltage.csv \
    -error_file $stage_dir/$net.errors

  set worst 0.0
  set count 0
  set file [open $stage_dir/$net.voltage.csv r]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($voltage - $volts))}]
    incr count
  }
  close $file
  if {$count == 0} {
    error "ir: no pin voltages of $net were written"
  }
  dict set drops $net $worst
}

set report [open $stage_dir/ir.txt w]
dict for {net drop} $drops {
  set line [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $supply_voltage}] $supply_voltage $ir_limit_pct]
  puts $line
  puts $report $line
}
close $report

# the session's design, clock tree included, for the picture of the map
write_def $stage_dir/ir.def

dict for {net drop} $drops {
  if {100.0 * $drop / $supply_voltage > $ir_limit_pct} {
    error "ir: $net drops [format %.2f [expr {100.0 * $drop / $supply_voltage}]]%, over $ir_limit_pct%"
  }
}
