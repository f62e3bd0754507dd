source flow/settings.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth/netlist.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# measured area
# every flop is swapped for its scan twin after the floorplan, so the core is
# sized for the twins
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    incr flop_count
  }
}
set design_area [expr {$cell_area + $scan_growth + $macro_area}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {$design_area / $utilization + $keepout_area}]

# outline
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width - 1e-6) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height - 1e-6) * $row_height}]
}
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]

puts [format "floorplan: cells %.1f um2 (%d flops, %.1f um2 more as scan flops), macros %.1f um2" \
  $cell_area $flop_count $scan_growth $macro_area]
puts [format "floorplan: %.1f um2 at %.0f%% plus the %.0f um2 keep-out would give %.1f um2, the %s core has %.1f um2" \
  $design_area [expr {$utilization * 100}] $keepout_area $core_area \
  [expr {[llength $frozen_core] ? "frozen" : "measured"}] [expr {$core_width * $core_height}]]
puts [format "floorplan: core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_ux $die_uy \
  [expr {100.0 * $design_area / ($core_width * $core_height - $keepout_area)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# keep-out
lassign $keepout_center share_x share_y
set keepout_x [expr {$core_lx + $share_x * $core_width}]
set keepout_y [expr {$core_ly + $share_y * $core_height}]
set half [expr {$keepout_size / 2.0}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# the placer honours the blockage, but taps and rails follow the rows, so the
# rows are cut around the keep-out as well
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign $keepout_dbu kx0 ky0 kx1 ky1
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
    continue
  }
  set name [$row getName]
  set site_object [$row getSite]
  set orient [$row getOrient]
  set step [$site_object getWidth]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($kx0 - $row_x) / $step}]
  set right_x [expr {$row_x + int(ceil(double($kx1 - $row_x) / $step)) * $step}]
  set right_sites [expr {($row_end - $right_x) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site_object $row_x $row_y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site_object $right_x $row_y $orient HORIZONTAL $right_sites $step
  }
}

# bumps
source flow/bumps.tcl
set bumps [bump_list $die_ux $die_uy $keepout_x $keepout_y]

# macros
# templates feed the extractor selects in the middle third and layout tables
# the merge in the east third; templates that do not fit the middle third join
# the tables, each cluster flush with the north or south core edge and pins
# (left edge) facing west to their drivers
proc cluster_span {insts} {
  global macro_channel
  set span 0.0
  foreach inst $insts {
    set span [expr {$span + $macro_channel + [um [[$inst getMaster] getWidth]]}]
  }
  return $span
}

proc place_cluster {insts edge third_lx third_ux} {
  global bumps core_ly core_uy core_lx macro_channel site_width
  set span [cluster_span $insts]
  if {$span > $third_ux - $third_lx} {
    error "floorplan: a cluster of [llength $insts] macros needs $span um, more than its third"
  }
  set edge_y [expr {$edge eq "south" ? $core_ly : $core_uy}]
  set middle_x [expr {($third_lx + $third_ux) / 2.0}]
  set nearest 1e9
  foreach bump $bumps {
    lassign $bump net x y use
    set distance [expr {hypot($x - $middle_x, $y - $edge_y)}]
    if {$net eq "VDD" && $use eq "feeds" && $distance < $nearest} {
      set nearest $distance
      set target_x $x
    }
  }
  set x [expr {min(max($target_x - $span / 2.0, $third_lx), $third_ux - $span)}]
  foreach inst $insts {
    set x [expr {$x + $macro_channel}]
    set snapped [expr {$core_lx + ceil(($x - $core_lx) / $site_width) * $site_width}]
    set height [um [[$inst getMaster] getHeight]]
    # pins 0.060 + 0.192k up the west edge, M4 tracks at 0.012 + 0.048k
    if {$edge eq "south"} {
      set y [expr {ceil($core_ly / 0.048 - 1e-6) * 0.048}]
      place_inst -name [$inst getName] -location [list $snapped $y] -orientation R0 -status FIRM
    } else {
      set top [expr {$core_uy - $height}]
      set y [expr {$top - fmod($top - (0.072 - $height) + 48.0, 0.048)}]
      place_inst -name [$inst getName] -location [list $snapped $y] -orientation MX -status FIRM
    }
    puts [format "floorplan: %s %s at x %.3f, %s edge, by the VDD bump at x %.0f" \
      [[$inst getMaster] getName] [$inst getName] $snapped $edge $target_x]
    set x [expr {$snapped + [um [[$inst getMaster] getWidth]]}]
  }
}

proc macros_of {master} {
  global block
  set insts [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

set third [expr {$core_width / 3.0}]
set clusters [dict create middle {south {} north {}} east {south {} north {}}]
set side south
foreach inst [concat [macros_of $template_master] [macros_of $table_master]] {
  set where east
  if {[[$inst getMaster] getName] eq $template_master} {
    set trial [concat [dict get $clusters middle $side] [list $inst]]
    if {[cluster_span $trial] <= $third} {
      set where middle
    }
  }
  if {$where eq "east" && [llength [dict get $clusters east north]] < [llength [dict get $clusters east south]]} {
    set side north
  }
  dict set clusters $where $side [concat [dict get $clusters $where $side] [list $inst]]
  set side [expr {$side eq "south" ? "north" : "south"}]
}
dict for {where edges} $clusters {
  set third_lx [expr {$core_lx + ($where eq "middle" ? 1 : 2) * $third}]
  dict for {edge insts} $edges {
    if {[llength $insts] > 0} {
      place_cluster $insts $edge $third_lx [expr {$third_lx + $third}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) has no place"
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc bit_order {ports} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} [get_name $a] -> name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} [get_name $b] -> name_b bit_b
    if {$name_a ne $name_b} {
      return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) < ($bit_b eq "" ? 0 : $bit_b) ? 1 : -1}]
  }}} $ports
}

# strap intervals that pins keep clear of, across the edge, from the grid's
# settings; the offset places the centre line of the first strap of a pair
proc strap_gaps {layer origin} {
  global grid_straps strap_clearance
  set strap [dict get $grid_straps $layer]
  set width [dict get $strap width]
  set low [expr {-$width / 2.0 - $strap_clearance}]
  set high [expr {1.5 * $width + [dict get $strap spacing] + $strap_clearance}]
  set gaps {}
  for {set start [expr {$origin + [dict get $strap offset]}]} {$start < $origin + 1000.0} \
      {set start [expr {$start + [dict get $strap pitch]}]} {
    lappend gaps [list [expr {$start + $low}] [expr {$start + $high}]]
  }
  return $gaps
}

# free places on a layer's tracks along an edge, every pitch, restarting after each strap
proc edge_slots {layer across low high pitch avoid} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$across eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  set last -1e9
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $low || $position > $high} continue
    set blocked 0
    foreach interval $avoid {
      if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
        set blocked 1
        set last -1e9
        break
      }
    }
    if {$blocked || $position - $last < $pitch - 1e-6} continue
    lappend slots $position
    set last $position
  }
  return $slots
}

# a run of count slots whose middle is nearest the centre
proc centred {slots count centre} {
  if {[llength $slots] < $count} {
    error "floorplan: $count pins need more room than the edge has ([llength $slots] places)"
  }
  set best 0
  set nearest 1e9
  for {set first 0} {$first + $count <= [llength $slots]} {incr first} {
    set middle [expr {([lindex $slots $first] + [lindex $slots [expr {$first + $count - 1}]]) / 2.0}]
    if {abs($middle - $centre) < $nearest} {
      set nearest [expr {abs($middle - $centre)}]
      set best $first
    }
  }
  return [lrange $slots $best [expr {$best + $count - 1}]]
}

# each pin is given on the die edge and moved in by half its length, which
# the pin placer would report for every pin
suppress_message PPL 70

proc place_row {ports layer edge positions} {
  global die_ux die_uy
  foreach port $ports position $positions {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_ux $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_uy] }
    }
    place_pin -pin_name [get_name $port] -layer $layer -location $location -force_to_die_boundary
  }
}

set header_ports [get_ports hdr_*]
set header_data [bit_order [get_ports hdr_data*]]
set header_control [bit_order [lmap port $header_ports {
  if {[string match hdr_data* [get_name $port]]} continue
  set port
}]]
set header_ports [concat $header_control $header_data]
set total [expr {[llength $header_layers] * $header_per_layer}]
if {[llength $header_ports] != $total} {
  error "floorplan: [llength $header_ports] hdr_ pins, where the west edge holds $total"
}

# west: both layers merged top down, so the bytes run in order down the edge
set centre_y [expr {($core_ly + $core_uy) / 2.0}]
set west_slots {}
foreach layer $header_layers {
  set avoid [expr {[dict exists $grid_straps $layer] ? [strap_gaps $layer $core_ly] : {}}]
  set slots [edge_slots $layer y $core_ly $core_uy [dict get $header_pitch $layer] $avoid]
  foreach y [centred $slots $header_per_layer $centre_y] {
    lappend west_slots [list $y $layer]
  }
}
foreach port $header_ports slot [lsort -real -decreasing -index 0 $west_slots] {
  lassign $slot y layer
  place_row [list $port] $layer west [list $y]
}

# east
set key_ports [bit_order [get_ports key_*]]
set pitch [expr {floor(0.9 * $core_height / [llength $key_ports] / $edge_pin_pitch) * $edge_pin_pitch}]
set slots [edge_slots $key_layer y $core_ly $core_uy $pitch {}]
place_row $key_ports $key_layer east [lreverse [centred $slots [llength $key_ports] $centre_y]]

# south centre
set south_ports [concat [bit_order [get_ports clk_*]] [bit_order [get_ports rst_*]] [bit_order [get_ports reg_*]]]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set slots [edge_slots $south_layer x $core_lx $core_ux $edge_pin_pitch [strap_gaps $south_layer $core_lx]]
place_row $south_ports $south_layer south [centred $slots [llength $south_ports] $centre_x]

# north: chain pairs in index order, the clk_reg chain and the enable mid-edge
set chain_ports {}
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_ports [list [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]]
}
set core_chains [dict get $scan_chains clk_core]
set west_half [expr {$core_chains / 2}]
set north_ports [concat {*}[lrange $chain_ports 0 $west_half-1] [get_ports $scan_en_port] \
  {*}[lrange $chain_ports $core_chains end] {*}[lrange $chain_ports $west_half $core_chains-1]]
set pitch [expr {floor(0.9 * $core_width / [llength $north_ports] / $edge_pin_pitch) * $edge_pin_pitch}]
set slots [edge_slots $north_layer x $core_lx $core_ux $pitch [strap_gaps $north_layer $core_lx]]
place_row $north_ports $north_layer north [centred $slots [llength $north_ports] $centre_x]

foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [get_name $port] matches no edge"
  }
}

source flow/scan_swap.tcl

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
write_verilog $stage_dir/floorplan.v
