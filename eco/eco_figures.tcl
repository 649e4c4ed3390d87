# ECO figures against the base

proc load_block { file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  puts "eco_figures: read $file"
  return [[$db getChip] getBlock]
}

proc is_fill { master } {
  return [string match sg13g2_fill* $master]
}

# Index the cells by name
proc cell_places { block } {
  set places {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set places [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Describe each routed net by its layers, points and vias
proc wire_shapes { block } {
  set decoder [odb::dbWireDecoder]
  set shapes {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      dict set shapes [$net getName] ""
      continue
    }
    $decoder begin $wire
    set shape {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
        lappend shape [$decoder getPoint]
      } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        lappend shape [[$decoder getTechVia] getName]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        lappend shape [[$decoder getVia] getName]
      } elseif { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
        lappend shape [[$decoder getLayer] getName]
      }
    }
    dict set shapes [$net getName] $shape
  }
  return $shapes
}

set base_block [load_block $::env(MSC_BASE_ODB)]
set eco_block [load_block $::env(MSC_ECO_ODB)]

# Compare the cells by name, master and location
set base_cells [cell_places $base_block]
set eco_cells [cell_places $eco_block]
set added {}
set moved {}
set resized {}
set removed {}
set fill_change 0
dict for {name place} $eco_cells {
  set master [lindex $place 0]
  if { ![dict exists $base_cells $name] } {
    if { [is_fill $master] } {
      incr fill_change
    } else {
      lappend added $name
    }
    continue
  }
  set base_place [dict get $base_cells $name]
  set changed [expr { [lindex $base_place 0] != $master || [lrange $base_place 1 3] != [lrange $place 1 3] }]
  if { !$changed } {
    continue
  }
  if { [is_fill $master] || [is_fill [lindex $base_place 0]] } {
    incr fill_change
  } elseif { [lindex $base_place 0] != $master } {
    lappend resized $name
  } else {
    lappend moved $name
  }
}
dict for {name place} $base_cells {
  if { ![dict exists $eco_cells $name] } {
    if { [is_fill [lindex $place 0]] } {
      incr fill_change
    } else {
      lappend removed $name
    }
  }
}

# Sort the added cells by kind
set kinds {}
foreach name $added {
  set inst [$eco_block findInst $name]
  set master [$inst getMaster]
  if { [$master isSequential] } {
    set kind flops
  } elseif { [string match close_pair_* $name] } {
    set kind "ECO gates"
  } elseif { [string match sg13g2_antenna* [$master getName]] } {
    set kind "antenna diodes"
  } elseif { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
    set kind buffers
  } else {
    set kind other
  }
  dict incr kinds $kind
}

# Compare the routing of every net
puts "eco_figures: comparing the routing"
set base_wires [wire_shapes $base_block]
set eco_wires [wire_shapes $eco_block]
set rerouted 0
set new_nets 0
set unrouted 0
dict for {name shape} $eco_wires {
  if { $shape == "" } {
    set net [$eco_block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unrouted
    }
  }
  if { ![dict exists $base_wires $name] } {
    incr new_nets
  } elseif { [dict get $base_wires $name] != $shape } {
    incr rerouted
  }
}
set removed_nets 0
dict for {name shape} $base_wires {
  if { ![dict exists $eco_wires $name] } {
    incr removed_nets
  }
}

# Print the figures
foreach name $moved {
  puts "eco_figures: moved [lindex [dict get $base_cells $name] 0] $name"
}
foreach name $resized {
  puts "eco_figures: resized $name from [lindex [dict get $base_cells $name] 0] to [lindex [dict get $eco_cells $name] 0]"
}
foreach name $removed {
  puts "eco_figures: removed [lindex [dict get $base_cells $name] 0] $name"
}
set breakdown [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]
puts "eco_figures: cells added [llength $added] ($breakdown)"
puts "eco_figures: cells moved [llength $moved]"
puts "eco_figures: cells resized [llength $resized]"
puts "eco_figures: cells removed [llength $removed]"
puts "eco_figures: fill cells added, moved or removed $fill_change"
puts "eco_figures: base nets rerouted $rerouted, new nets $new_nets, base nets removed $removed_nets"
puts "eco_figures: nets without wires $unrouted"
puts "eco_figures: cells added or moved [expr { [llength $added] + [llength $moved] }] (at most 400)"
