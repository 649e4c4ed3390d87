# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Map every flop of the kit to its scan twin
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_masters {}
foreach {plain scan} $scan_twins {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan_replace: scan flop $scan is not in the loaded libraries"
  }
  dict set scan_masters $plain $master
}

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Refuse sequential cells that have no scan twin
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_masters $name]} {
    lappend flops $inst
  } elseif {[$master isCore] && [$master isSequential] && ![string match sg13g2_sdf* $name]
            && $name ne "sg13g2_slgcp_1"} {
    error "scan_replace: [$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan_replace: [llength $flops] flops to replace"

# Rebuild each flop as its scan twin under the same name
# OpenROAD's scan_replace picks its own cells and crashes on IHP once the grid
# exists, and swapMaster needs identical pins, so each instance is recreated
# with its connections. SCE joins scan_en, and SCD stays open until stitching.
set counts {}
foreach inst $flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set master [dict get $scan_masters $old_master]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict incr counts [$master getName]
}

# Report the swap
dict for {name count} $counts {
  puts "scan_replace: $count x $name"
}
