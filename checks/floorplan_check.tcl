source flow/settings.tcl

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh checks/floorplan_check.tcl PLACED.def"
  exit 2
}
set def_path [lindex $argv 0]

# targets of the specification
set target_utilization 46.0
# placement repair adds buffers to the outline sized at 46%
set utilization_tolerance 2.0
set target_aspect 1.2
set aspect_tolerance 0.005
# each level's outline, fixed at its RTL freeze, and its SRAM count
set level_targets {
  eumeces_prs {core {148.77 123.93} die {150.93 126.09} macros 10}
  eumeces_prs_x6 {core {151.254 126.090} die {153.414 128.250} macros 12}
  eumeces_prs_x6_fast {core {151.254 126.090} die {153.414 128.250} macros 12}
}
if {![dict exists $level_targets $top]} {
  puts stderr "floorplan check: no targets for level $top"
  exit 2
}
set target_core [dict get $level_targets $top core]
set target_die [dict get $level_targets $top die]
set target_macros [dict get $level_targets $top macros]
set target_keepout {size 20.0 x 0.35 y 0.60}
set keepout_tolerance 0.01
set target_header {M4 {count 520 pitch 0.096} M6 {count 520 pitch 0.128}}
set target_sides {hdr_ west key_ east reg_ south clk_ south rst_ south scan_ north}
set target_chains {clk_core 40 clk_reg 1}
set target_chain_limit 400
set slvt_limit 25.0
# the ceiling of the level's limits
set limits_file [open signoff/$top.limits.toml]
if {![regexp -line {^cells\s*=\s*(\d+)} [read $limits_file] -> instance_limit]} {
  puts stderr "floorplan check: no cells ceiling in signoff/$top.limits.toml"
  exit 2
}
close $limits_file
set bump_first 20.0
set bump_step 40.0
set top_signal_layer 7
set lowest_open_layer 5

set results {}
proc check {name passed detail} {
  global results
  lappend results [list $name $passed $detail]
  puts [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

proc level {layer} {
  if {[regexp {^M(\d+)$} $layer -> number]} {
    return $number
  }
  return 0
}

# library
# sizes, classes and pin directions of the cells, and the layers of the vias
set masters [dict create]
set vias [dict create]
proc read_lef {path} {
  global masters vias
  set file [open $path r]
  set macro ""
  set pin ""
  set via ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1]; dict set masters $macro pins {} }
      SITE { if {[lindex $words end] ne ";"} { set macro [lindex $words 1]; dict set masters $macro pins {} } }
      VIA { set via [lindex $words 1]; dict set vias $via {} }
      CLASS { if {$macro ne "" && $pin eq ""} { dict set masters $macro class [lrange $words 1 end-1] } }
      SIZE { if {$macro ne ""} { dict set masters $macro size [list [lindex $words 1] [lindex $words 3]] } }
      PIN { set pin [lindex $words 1] }
      DIRECTION { if {$pin ne ""} { dict set masters $macro pins $pin [lindex $words 1] } }
      LAYER { if {$via ne ""} { dict lappend vias $via [lindex $words 1] } }
      END {
        if {[lindex $words 1] eq $pin} { set pin "" }
        if {$macro ne "" && [lindex $words 1] eq $macro} { set macro "" }
        if {$via ne "" && [lindex $words 1] eq $via} { set via "" }
      }
    }
  }
  close $file
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

# placed design
set file [open $def_path r]
set text [read $file]
close $file
proc section {name} {
  global text
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set start [string first "\n" $text [expr {$start + 1}]]
  return [split [string range $text $start $end] ";"]
}
set header [string range $text 0 [string first "\nCOMPONENTS " $text]]
regexp {UNITS DISTANCE MICRONS (\d+)} $header -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> die_lx die_ly die_ux die_uy

# the rows span the core
set core_lx 1e12; set core_ly 1e12; set core_ux -1e12; set core_uy -1e12
foreach {- site x y count step} [regexp -all -inline \
    {\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $header] {
  set height [expr {round([lindex [dict get $masters $site size] 1] * $units)}]
  set core_lx [expr {min($core_lx, $x)}]
  set core_ly [expr {min($core_ly, $y)}]
  set core_ux [expr {max($core_ux, $x + $count * $step)}]
  set core_uy [expr {max($core_uy, $y + $height)}]
}
set core_width [expr {($core_ux - $core_lx) / double($units)}]
set core_height [expr {($core_uy - $core_ly) / double($units)}]

set components [dict create]
foreach statement [section COMPONENTS] {
  if {[regexp {^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
      $statement -> name master x y orient]} {
    dict set components $name [list $master $x $y $orient]
  } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
    dict set components $name [list $master "" "" ""]
  }
}

set pins [dict create]
foreach statement [section PINS] {
  if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} continue
  if {[regexp {^\s*-\s+(\S+).*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
      $statement -> name layer x0 y0 x1 y1 x y]} {
    dict set pins $name [list $layer [expr {$x + ($x0 + $x1) / 2}] [expr {$y + ($y0 + $y1) / 2}] \
      [expr {abs($y1 - $y0)}] [expr {abs($x1 - $x0)}]]
  } elseif {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
    dict set pins $name {}
  }
}

# nets: each pin's net, each net's pins, and the routed layers
proc wire_pieces {statement} {
  regsub -all {\+\s+ROUTED\s} $statement "\x01" statement
  regsub -all {\sNEW\s} $statement "\x01" statement
  lrange [split $statement "\x01"] 1 end
}
set net_of [dict create]
set net_pins [dict create]
set routed_layers [dict create]
set routed_wires {}
foreach statement [section NETS] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> net]} continue
  set head [lindex [split $statement +] 0]
  foreach {- instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
    dict set net_of [list $instance $pin] $net
    dict lappend net_pins $net [list $instance $pin]
  }
  foreach piece [wire_pieces $statement] {
    if {![regexp {^\s*(M\d+)\s+(.*)$} $piece -> layer body]} continue
    dict set routed_layers $layer 1
    # a router patch is a rectangle given relative to its point
    if {[regexp {\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $body -> x y dx0 dy0 dx1 dy1]} {
      lappend routed_wires [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      continue
    }
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)} $body]
    lappend routed_wires [list $layer {*}[lrange $points 1 2] {*}[lrange $points 4 5]]
  }
}

# supply shapes: layer and box of each wire and via
set supply_shapes {}
set via_boxes [dict create]
foreach statement [section VIAS] {
  if {[regexp {^\s*-\s+(\S+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)} $statement -> name bottom cut upper]} {
    dict set vias $name [list $bottom $cut $upper]
  }
}
foreach statement [section SPECIALNETS] {
  foreach piece [wire_pieces $statement] {
    if {![regexp {^\s*(M\d+)\s+(\d+)\s+(.*)$} $piece -> layer width body]} continue
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)} $body]
    lassign [lrange $points 1 2] x0 y0
    if {[llength $points] >= 6} {
      lassign [lrange $points 4 5] x1 y1
      if {$x1 eq "*"} { set x1 $x0 }
      if {$y1 eq "*"} { set y1 $y0 }
      set half [expr {$width / 2}]
      if {$x0 == $x1} {
        lappend supply_shapes [list $layer [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
      } else {
        lappend supply_shapes [list $layer [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      }
    } elseif {[regexp {\)\s+(\S+)\s*$} [string trim $body] -> via] && [dict exists $vias $via]} {
      set bottom [lindex [lsort -command {apply {{a b} {expr {[level $a] - [level $b]}}}} \
        [lmap layer [dict get $vias $via] {if {[level $layer] == 0} continue; set layer}]] 0]
      lappend supply_shapes [list $bottom $x0 $y0 $x0 $y0]
    }
  }
}

set placement_blockages {}
set layer_blockages [dict create]
foreach statement [section BLOCKAGES] {
  if {[regexp {^\s*-\s+(PLACEMENT|LAYER\s+(\S+)).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
      $statement -> kind layer x0 y0 x1 y1]} {
    if {$kind eq "PLACEMENT"} {
      lappend placement_blockages [list $x0 $y0 $x1 $y1]
    } else {
      dict lappend layer_blockages $layer [list $x0 $y0 $x1 $y1]
    }
  }
}

# settings
set settings_ok [expr {
  abs($utilization - $target_utilization / 100.0) < 1e-9 && abs($aspect_ratio - $target_aspect) < 1e-9
  && abs($keepout_size - [dict get $target_keepout size]) < 1e-9
  && abs([lindex $keepout_center 0] - [dict get $target_keepout x]) < 1e-9
  && abs([lindex $keepout_center 1] - [dict get $target_keepout y]) < 1e-9
  && $keepout_layers eq {M1 M2 M3 M4} && $chain_limit <= $target_chain_limit
  && [dict get $scan_chains clk_core] == [dict get $target_chains clk_core]
  && [dict get $scan_chains clk_reg] == [dict get $target_chains clk_reg]
  && [dict get $header_pitch M4] == [dict get $target_header M4 pitch]
  && [dict get $header_pitch M6] == [dict get $target_header M6 pitch]
  && $header_per_layer == [dict get $target_header M4 count]
}]
check settings $settings_ok "utilization $utilization, aspect $aspect_ratio, keep-out $keepout_size at $keepout_center on $keepout_layers, chains $scan_chains of at most $chain_limit"

lassign [split $signal_layers -] low_layer high_layer
check signal-layers [expr {[level $high_layer] <= $top_signal_layer && [level $low_layer] >= 1}] \
  "settings route signals on $signal_layers, clocks on $clock_layers"

# aspect
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.3f x %.3f um, %.4f:1" $core_width $core_height $aspect]

# outline
set die_width [expr {($die_ux - $die_lx) / double($units)}]
set die_height [expr {($die_uy - $die_ly) / double($units)}]
set outline_ok [expr {$frozen_core eq $target_core}]
foreach {measured target} [list $core_width [lindex $target_core 0] $core_height [lindex $target_core 1] \
  $die_width [lindex $target_die 0] $die_height [lindex $target_die 1]] {
  if {abs($measured - $target) > 0.5 / $units} {
    set outline_ok 0
  }
}
check outline $outline_ok [format "core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), frozen core %s and die %s" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] $target_core $target_die]

# keep-out
set keepout_x [expr {$core_lx / double($units) + [dict get $target_keepout x] * $core_width}]
set keepout_y [expr {$core_ly / double($units) + [dict get $target_keepout y] * $core_height}]
set half [expr {[dict get $target_keepout size] / 2.0}]
set keepout [lmap value [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]] {expr {round($value * $units)}}]
lassign $keepout kx0 ky0 kx1 ky1
proc overlaps {x0 y0 x1 y1} {
  global kx0 ky0 kx1 ky1
  expr {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1}
}
proc same_box {box} {
  global keepout keepout_tolerance units
  foreach value $box wanted $keepout {
    if {abs($value - $wanted) > $keepout_tolerance * $units} {
      return 0
    }
  }
  return 1
}
set blocked [expr {[llength $placement_blockages] == 1 && [same_box [lindex $placement_blockages 0]]}]
foreach layer $keepout_layers {
  set found 0
  foreach box [expr {[dict exists $layer_blockages $layer] ? [dict get $layer_blockages $layer] : {}}] {
    if {[same_box $box]} {
      set found 1
    }
  }
  set blocked [expr {$blocked && $found}]
}
check keepout-blockages $blocked [format "placement and %s blockages on (%.3f %.3f %.3f %.3f)" \
  [join $keepout_layers ,] {*}[lmap value $keepout {expr {$value / double($units)}}]]

set inside {}
dict for {name component} $components {
  lassign $component master x y orient
  if {$x eq ""} continue
  lassign [dict get $masters $master size] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  if {[overlaps $x $y [expr {$x + round($width * $units)}] [expr {$y + round($height * $units)}]]} {
    lappend inside $name
  }
}
check keepout-cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside[expr {[llength $inside] ? ", [lindex $inside 0] among them" : ""}]"

set low_shapes 0
foreach shape $supply_shapes {
  lassign $shape layer x0 y0 x1 y1
  if {[level $layer] < $lowest_open_layer && [overlaps $x0 $y0 $x1 $y1]} {
    incr low_shapes
  }
}
set low_wires 0
foreach wire $routed_wires {
  lassign $wire layer x0 y0 x1 y1
  if {$x1 eq "" || $x1 eq "*"} { set x1 $x0 }
  if {$y1 eq "" || $y1 eq "*"} { set y1 $y0 }
  if {[level $layer] < $lowest_open_layer
      && [overlaps [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1) + 1}] [expr {max($y0, $y1) + 1}]]} {
    incr low_wires
  }
}
check keepout-shapes [expr {$low_shapes == 0 && $low_wires == 0}] \
  "$low_shapes supply shapes and $low_wires signal wires below M$lowest_open_layer inside"

# utilization: cells and macros over the core less the keep-out
# spare cells are left out of the figure, as taps are, and shown beside it
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spares 0
set slvt_cells 0
dict for {name component} $components {
  set master [lindex $component 0]
  set class [dict get $masters $master class]
  lassign [dict get $masters $master size] width height
  if {[lindex $class 0] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $width * $height}]
  } elseif {$class in {{CORE WELLTAP} {CORE SPACER} ENDCAP {ENDCAP PRE} {ENDCAP POST}}} {
    continue
  } elseif {[string match $spare_pattern $name]} {
    set spare_area [expr {$spare_area + $width * $height}]
    incr spares
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
    if {[string match *_SL $master]} {
      incr slvt_cells
    }
  }
}
set free_area [expr {$core_width * $core_height - [dict get $target_keepout size] ** 2}]
set measured [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
# the outline is sized at 46% before the tree and repair, so a routed design is judged
# on its placed stage and its figure here is only printed
if {[info exists ::env(FLOORPLAN_FINAL)]} {
  puts [format "note  %-22s %.2f%% after the tree and repair, judged on the placed design" utilization $measured]
} else {
  check utilization [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.1f um2, macros %.1f um2, core less keep-out %.1f um2), target %.0f%% within %.0f" \
      $measured $cell_area $macro_area $free_area $target_utilization $utilization_tolerance]
}
if {$spares > 0 || [llength $spare_cells]} {
  puts [format "note  %-22s %d cells, %.1f um2, utilization %.2f%% with them" spare-cells $spares $spare_area \
    [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $free_area}]]
}

set slvt_share [expr {100.0 * $slvt_cells / max(1, $cells)}]
check slvt-share [expr {$slvt_share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt_cells $cells $slvt_share $slvt_limit]

# the ceiling holds the spare cells too
check instance-count [expr {$cells > 0 && $cells + $spares <= $instance_limit}] \
  "$cells placed instances[expr {$spares ? " and $spares spare cells" : ""}], taps and fill excluded, at most $instance_limit"

# bump table: the 40 um checkerboard from VDD at (20, 20), every bump in it once,
# and the VDD bump nearest the keep-out the only one that feeds nothing
set bump_faults {}
set bump_path $build_dir/grid/bumps.csv
if {![file exists $bump_path]} {
  lappend bump_faults "no bump table at $bump_path"
} else {
  set file [open $bump_path r]
  gets $file
  set bumps {}
  while {[gets $file line] >= 0} {
    if {$line eq ""} continue
    lappend bumps [split $line ,]
  }
  close $file
  set die_right [expr {$die_ux / double($units)}]
  set die_top [expr {$die_uy / double($units)}]
  set expected 0
  for {set x $bump_first} {$x < $die_right} {set x [expr {$x + $bump_step}]} {
    for {set y $bump_first} {$y < $die_top} {set y [expr {$y + $bump_step}]} {
      incr expected
    }
  }
  set nearest ""
  set nearest_distance 1e9
  foreach bump $bumps {
    lassign $bump net x y use
    set i [expr {($x - $bump_first) / $bump_step}]
    set j [expr {($y - $bump_first) / $bump_step}]
    if {abs($i - round($i)) > 1e-6 || abs($j - round($j)) > 1e-6 || $i < 0 || $j < 0} {
      lappend bump_faults "$net bump at ($x, $y) off the 40 um grid"
      continue
    }
    set wanted [expr {(round($i) + round($j)) % 2 ? "VSS" : "VDD"}]
    if {$net ne $wanted} {
      lappend bump_faults "$net bump at ($x, $y) where the checkerboard has $wanted"
    }
    if {$net eq "VDD"} {
      set distance [expr {hypot($x - $keepout_x, $y - $keepout_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest "$x $y"
      }
    }
  }
  if {[llength $bumps] != $expected} {
    lappend bump_faults "[llength $bumps] bumps where the die holds $expected"
  }
  foreach bump $bumps {
    lassign $bump net x y use
    set sense [expr {$net eq "VDD" && "$x $y" eq $nearest}]
    if {$sense && $use ne "sense"} {
      lappend bump_faults "the sense bump at ($x, $y) is marked $use"
    } elseif {!$sense && $use ne "feeds"} {
      lappend bump_faults "$net bump at ($x, $y) is marked $use"
    }
  }
}
check bump-table [expr {[llength $bump_faults] == 0}] \
  "[expr {[info exists bumps] ? [llength $bumps] : 0}] bumps, sense line at ([join $nearest {, }])[expr {[llength $bump_faults] ? ": [join [lrange $bump_faults 0 2] {; }]" : ""}]"

# pins
proc side {x y} {
  global die_lx die_ly die_ux die_uy
  set distances [list [expr {$x - $die_lx}] west [expr {$die_ux - $x}] east [expr {$y - $die_ly}] south [expr {$die_uy - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}
set wrong {}
set unplaced {}
dict for {name pin} $pins {
  if {[llength $pin] == 0} {
    lappend unplaced $name
    continue
  }
  lassign $pin layer x y
  set wanted ""
  dict for {prefix edge} $target_sides {
    if {[string match $prefix* $name]} {
      set wanted $edge
    }
  }
  if {$wanted eq "" || [side $x $y] ne $wanted} {
    lappend wrong "$name [side $x $y]"
  }
}
check pin-sides [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
  "[dict size $pins] pins, [llength $wrong] on a wrong side, [llength $unplaced] unplaced[expr {[llength $wrong] ? ", [lindex $wrong 0] among them" : ""}]"

set south_names [lmap name [dict keys $pins] {
  if {![regexp {^(reg|clk|rst)_} $name]} continue
  set name
}]
set south_x [lmap name $south_names {lindex [dict get $pins $name] 1}]
set third [expr {($core_ux - $core_lx) / 3.0}]
set centred [expr {[llength $south_x] > 0 && [tcl::mathfunc::min {*}$south_x] >= $core_lx + $third
  && [tcl::mathfunc::max {*}$south_x] <= $core_ux - $third}]
check south-centre $centred "[llength $south_x] register, clock and reset pins in the middle third of the south edge"

set header_faults {}
set by_layer [dict create]
dict for {name pin} $pins {
  if {[string match hdr_* $name] && [llength $pin]} {
    dict lappend by_layer [lindex $pin 0] [list [lindex $pin 2] $name]
  }
}
dict for {layer wanted} $target_header {
  set found [expr {[dict exists $by_layer $layer] ? [lsort -integer -index 0 [dict get $by_layer $layer]] : {}}]
  if {[llength $found] != [dict get $wanted count]} {
    lappend header_faults "[llength $found] pins on $layer"
    continue
  }
  set pitch [expr {round([dict get $wanted pitch] * $units)}]
  set steps [lmap a [lrange $found 0 end-1] b [lrange $found 1 end] {expr {[lindex $b 0] - [lindex $a 0]}}]
  foreach step [lsort -unique -integer $steps] {
    if {$step < $pitch || ($layer eq "M4" && $step != $pitch)} {
      lappend header_faults "$layer pins $step apart"
    }
  }
}
set other_layers [lmap layer [dict keys $by_layer] {if {[dict exists $target_header $layer]} continue; set layer}]
if {[llength $other_layers]} {
  lappend header_faults "header pins on [join $other_layers ,]"
}

# M6 pins stand between the M6 straps
set west_straps [lmap shape $supply_shapes {
  if {[lindex $shape 0] ne "M6" || [lindex $shape 1] > $core_lx + $units} continue
  set shape
}]
dict for {name pin} $pins {
  if {![string match hdr_* $name] || [lindex $pin 0] ne "M6"} continue
  lassign $pin layer x y height
  foreach shape $west_straps {
    lassign $shape strap_layer x0 y0 x1 y1
    if {$y1 > $y - $height / 2 && $y0 < $y + $height / 2} {
      lappend header_faults "$name under an M6 strap"
      break
    }
  }
}

# byte order: byte 0 (bits 1023 to 1016) at the north end
set data [lsort -integer -index 0 [lmap name [dict keys $pins] {
  if {![regexp {^hdr_data\[(\d+)\]$} $name -> bit]} continue
  list $bit [lindex [dict get $pins $name] 2]
}]]
foreach a [lrange $data 0 end-1] b [lrange $data 1 end] {
  if {[lindex $b 1] <= [lindex $a 1]} {
    lappend header_faults "hdr_data\[[lindex $b 0]\] not above hdr_data\[[lindex $a 0]\]"
    break
  }
}
check header-pins [expr {[llength $header_faults] == 0}] \
  "[join [lmap {layer wanted} $target_header {string cat [dict get $wanted count] " on " $layer " at " [dict get $wanted pitch]}] {, }], in byte order[expr {[llength $header_faults] ? ": [join [lrange $header_faults 0 2] {; }]" : ""}]"

set high_pins [lmap name [dict keys $pins] {
  if {[llength [dict get $pins $name]] == 0 || [level [lindex [dict get $pins $name] 0]] <= $top_signal_layer} continue
  set name
}]
set high_wires [lmap layer [dict keys $routed_layers] {if {[level $layer] <= $top_signal_layer} continue; set layer}]
check routing-layers [expr {[llength $high_pins] == 0 && [llength $high_wires] == 0}] \
  "[llength $high_pins] pins and [llength $high_wires] layers of signal wire above M$top_signal_layer"

# macros
set macro_faults {}
set macro_count 0
set core_third_lx [expr {$core_lx + $third}]
dict for {name component} $components {
  lassign $component master x y orient
  if {[lindex [dict get $masters $master class] 0] ne "BLOCK"} continue
  incr macro_count
  lassign [dict get $masters $master size] width height
  set top [expr {$y + round($height * $units)}]
  set grid [expr {round(0.001 * $units)}]
  # a macro stands off its edge by less than one M4 track, so that its pins land on tracks
  set track [expr {round(0.048 * $units)}]
  set south [expr {$x ne "" && $y >= $core_ly && $y - $core_ly < $track}]
  set north [expr {$x ne "" && $top <= $core_uy && $core_uy - $top < $track}]
  if {$x eq ""} {
    lappend macro_faults "$name unplaced"
  } elseif {$south && $orient ne "N"} {
    lappend macro_faults "$name on the south edge turned $orient"
  } elseif {$north && $orient ne "FS"} {
    lappend macro_faults "$name on the north edge turned $orient"
  } elseif {!$south && !$north} {
    lappend macro_faults "$name off the north and south core edges"
  } elseif {$x < $core_third_lx} {
    lappend macro_faults "$name in the west third"
  } elseif {$x % $grid || $y % $grid} {
    lappend macro_faults "$name off the manufacturing grid"
  }
}
check macros [expr {$macro_count == $target_macros && [llength $macro_faults] == 0}] \
  "$macro_count macros of $target_macros flush with the north (FS) or south (N) core edge, pins west, in the middle and east thirds[expr {[llength $macro_faults] ? ": [join [lrange $macro_faults 0 2] {; }]" : ""}]"

# chains
# traced in the placed netlist from each scan input through buffers and
# inverters, each member's clock traced back to its port
proc pin_net {instance pin} {
  global net_of
  set key [list $instance $pin]
  expr {[dict exists $net_of $key] ? [dict get $net_of $key] : ""}
}
proc master_of {instance} {
  global components
  lindex [dict get $components $instance] 0
}
set single_inputs [dict create]
set output_pins [dict create]
dict for {master record} $masters {
  set inputs [lmap {pin direction} [dict get $record pins] {if {$direction ne "INPUT"} continue; set pin}]
  set outputs [lmap {pin direction} [dict get $record pins] {if {$direction ne "OUTPUT"} continue; set pin}]
  dict set single_inputs $master [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
  dict set output_pins $master [lindex $outputs 0]
}
proc single_input {master} {
  global single_inputs
  dict get $single_inputs $master
}
proc output_pin {master} {
  global output_pins
  dict get $output_pins $master
}
proc scan_loads {net visited} {
  global net_pins
  set found {}
  if {$net eq "" || [dict exists $visited $net]} {
    return $found
  }
  dict set visited $net 1
  foreach entry [expr {[dict exists $net_pins $net] ? [dict get $net_pins $net] : {}}] {
    lassign $entry instance pin
    if {$instance eq "PIN"} {
      if {[string match scan_out* $pin]} {
        lappend found [list port $pin]
      }
      continue
    }
    set master [master_of $instance]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $instance]
    } elseif {[single_input $master] eq $pin && [output_pin $master] ne ""} {
      lappend found {*}[scan_loads [pin_net $instance [output_pin $master]] $visited]
    }
  }
  return $found
}
set clock_cache [dict create]
proc clock_of {net} {
  global net_pins clock_cache
  set path {}
  set clock ""
  for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
    if {[dict exists $clock_cache $net]} {
      set clock [dict get $clock_cache $net]
      break
    }
    lappend path $net
    set next ""
    foreach entry [dict get $net_pins $net] {
      lassign $entry instance pin
      if {$instance eq "PIN"} {
        set clock $pin
        break
      }
      set master [master_of $instance]
      if {[output_pin $master] eq $pin} {
        set next [pin_net $instance [expr {[single_input $master] ne "" ? [single_input $master] : "CLK"}]]
      }
    }
    if {$clock ne ""} break
    set net $next
  }
  foreach net $path {
    dict set clock_cache $net $clock
  }
  return $clock
}
proc sync_first {instance} {
  global components
  if {![regsub {stage1} $instance stage2 partner] || ![dict exists $components $partner]} {
    return 0
  }
  set target [pin_net $partner D]
  set net [pin_net $instance QN]
  if {$net eq $target} {
    return 1
  }
  global net_pins
  foreach entry [dict get $net_pins $net] {
    lassign $entry load pin
    if {$load ne "PIN" && [single_input [master_of $load]] eq $pin
        && [pin_net $load [output_pin [master_of $load]]] eq $target} {
      return 1
    }
  }
  return 0
}

set chain_faults {}
set chained [dict create]
set per_clock [dict create]
set longest 0
set inputs [lsort -dictionary [lmap name [dict keys $pins] {if {![string match scan_in* $name]} continue; set name}]]
foreach input $inputs {
  regexp {\[(\d+)\]} $input -> index
  set members {}
  set net [pin_net PIN $input]
  set problem ""
  while {$problem eq ""} {
    set reached [scan_loads $net {}]
    if {[llength $reached] != 1} {
      set problem "reaches [llength $reached] scan inputs or outputs after [llength $members] flops"
      break
    }
    lassign [lindex $reached 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$index\]"} {
        set problem "ends at $name"
      }
      break
    }
    if {[dict exists $chained $name]} {
      set problem "meets $name a second time"
      break
    }
    dict set chained $name 1
    lappend members $name
    set net [pin_net $name QN]
  }
  if {$problem ne ""} {
    lappend chain_faults "chain $index $problem"
    continue
  }
  set clocks [lsort -unique [lmap member $members {clock_of [pin_net $member CLK]}]]
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index on clocks [join $clocks ,]"
  }
  dict incr per_clock [lindex $clocks 0]
  set longest [expr {max($longest, [llength $members])}]
  if {[llength $members] > $target_chain_limit} {
    lappend chain_faults "chain $index holds [llength $members] flops"
  }
  if {[llength $members] && [sync_first [lindex $members end]]} {
    lappend chain_faults "chain $index ends on [lindex $members end], a synchronizer's first stage"
  }
}
# spare flops belong on no chain
set functional [lmap name [dict keys $components] {if {[string match $spare_pattern $name]} continue; set name}]
set scan_flops [llength [lmap name $functional {if {![string match SDFH* [master_of $name]]} continue; set name}]]
set plain_flops [llength [lmap name $functional {if {![string match DFF* [master_of $name]]} continue; set name}]]
set spare_flops [llength [lmap name [dict keys $components] {
  if {![string match $spare_pattern $name] || ![string match SDFH* [master_of $name]]} continue
  set name
}]]
set chained_spares [lmap name [dict keys $chained] {if {![string match $spare_pattern $name]} continue; set name}]
if {[llength $chained_spares]} {
  lappend chain_faults "[llength $chained_spares] spare flops on a chain, [lindex $chained_spares 0] among them"
}
set chained_functional [expr {[dict size $chained] - [llength $chained_spares]}]
if {$chained_functional != $scan_flops || $plain_flops > 0} {
  lappend chain_faults "$chained_functional of $scan_flops scan flops chained, $plain_flops flops without scan"
}
dict for {clock count} $target_chains {
  if {![dict exists $per_clock $clock] || [dict get $per_clock $clock] != $count} {
    lappend chain_faults "[expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}] chains on $clock"
  }
}
check chains [expr {[llength $chain_faults] == 0}] \
  "[llength $inputs] chains ([join [lmap {clock count} $per_clock {string cat $count " on " $clock}] {, }]), longest $longest, $scan_flops scan flops[expr {$spare_flops ? " and $spare_flops spare flops apart" : ""}][expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 2] {; }]" : ""}]"

set failed [llength [lmap result $results {if {[lindex $result 1]} continue; set result}]]
puts "floorplan: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
