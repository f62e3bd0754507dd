source flow/settings.tcl
source flow/bumps.tcl
set stage_dir $build_dir/grid
file mkdir $stage_dir

read_db $build_dir/floorplan/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# extra M7 straps halfway between the regular ones, in the columns around the
# dead sense bump, which leaves the centre-west further from its VDD feeds,
# and over the east third, whose north SRAMs lie furthest from a VDD bump
set bumps [block_bumps $block]
foreach bump $bumps {
  lassign $bump net x y use
  if {$use eq "sense"} {
    set sense_x $x
    set sense_y $y
  }
}
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set strap [dict get $grid_straps M7]
set pitch [dict get $strap pitch]
proc double_m7 {from to} {
  global core_lx strap pitch
  set first [expr {int(ceil(($from - $core_lx - [dict get $strap offset]) / $pitch - 0.5))}]
  set offset [expr {[dict get $strap offset] + ($first + 0.5) * $pitch}]
  set count [expr {int(floor(($to - $core_lx - $offset) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M7 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch $pitch -offset $offset -number_of_straps $count
  puts [format "grid: %d extra M7 strap pairs from x %.3f" $count [expr {$core_lx + $offset}]]
}
puts [format "grid: sense bump at (%.0f, %.0f)" $sense_x $sense_y]
double_m7 [expr {$sense_x - $sense_reach}] [expr {$sense_x + $sense_reach}]
set east_third [expr {$core_lx + 2.0 * ($core_ux - $core_lx) / 3.0}]
double_m7 $east_third $core_ux

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# sram grid
# the macros' supply pins run along M4 under their obstruction; M5 straps over
# each macro reach them and the core M6
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width [dict get $macro_strap width] \
  -spacing [dict get $macro_strap spacing] -pitch [dict get $macro_strap pitch] \
  -offset [dict get $macro_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $stage_dir/failed_vias.rpt

# keep-out: nothing of the grid below M5
set keepout [lmap value [keepout_box $block] {expr {round($value * $dbu)}}]
lassign $keepout kx0 ky0 kx1 ky1
set inside 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1 || [$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] < 5} {
        incr inside
      }
    }
  }
}
if {$inside > 0} {
  error "grid: $inside supply shapes below M5 inside the keep-out"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# bump table and the sign-off feed points
set table [open $stage_dir/bumps.csv w]
puts $table "net,x_um,y_um,use"
foreach bump $bumps {
  puts $table [join $bump ,]
}
close $table

set sources [open $stage_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump net x y use
    if {$net ne $net_name || $use ne "feeds"} continue
    set under [pad_points $block $net $x $y]
    if {[llength $under] == 0} {
      error "grid: no M9 strap of $net under the bump at ($x, $y)"
    }
    foreach point $under {
      lappend points [format {["M9", %.3f, %.3f]} {*}$point]
    }
  }
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $sources
puts "grid: bump table and feed points in $stage_dir"

write_db $stage_dir/grid.odb
write_def $stage_dir/grid.def
