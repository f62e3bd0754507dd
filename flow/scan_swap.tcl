set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_en_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_en_port]
  [$block findBTerm $scan_en_port] connect $scan_enable
}

# one tie-low for every scan input until the chains are stitched
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_si_tie_low]
foreach iterm [$tie getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $tie_net
  }
}

# each DFFHQN becomes the SDFH of the same drive and Vt under the same name,
# since the masters differ in pins and cannot be swapped in place
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} continue
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan: no SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_swapped
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  incr swapped
}

set left [llength [lmap inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  set inst
}]]
if {$left > 0} {
  error "scan: $left flops have no scan twin"
}
puts "scan: $swapped flops swapped for scan flops, scan inputs tied low"
