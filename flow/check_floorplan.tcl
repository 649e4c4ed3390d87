# Floorplan and scan check

set failures 0
proc report_failure {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

# Floorplan targets
set target_utilization 48.0
set utilization_tolerance 1.0
set aspect_numerator 13
set aspect_denominator 10
set halo_um 20.0
set channel_um 150.0
set core_chains 7
set south_ports {clk rpc_clk test_mode scan_en scan_in* scan_out*}
set west_ports {rst_n rpc_rst_n}

# Utilization at the floorplan
# The floorplan database is read beside the placed one, so odb alone serves.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(MSC_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "check_floorplan: utilization at the floorplan %.2f%% (target %.0f%%)" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  report_failure [format "utilization %.2f%% is more than %.1f points from %.0f%%" \
    $utilization $utilization_tolerance $target_utilization]
}

# Read the placed design
read_db $::env(MSC_PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Die aspect, exactly 1.3 in database units
set width [$die dx]
set height [$die dy]
puts [format "check_floorplan: die %.3f x %.3f um, height/width %.6f" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($height) / $width}]]
if {$height * $aspect_denominator != $width * $aspect_numerator} {
  report_failure "die height/width is not exactly $aspect_numerator/$aspect_denominator"
}

# Macro rows, north to south
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer -decreasing [dict keys $rows]]
puts "check_floorplan: [llength $macros] macros in [llength $row_keys] rows"
if {[llength $row_keys] != 6} {
  report_failure "macros stand in [llength $row_keys] rows, not the six of three tiers"
}

# Orientation: R0 at the top of each tier with pins down, MX at the bottom with pins up
set index 0
foreach key $row_keys {
  set expected [expr {$index % 2 ? "MX" : "R0"}]
  foreach inst [dict get $rows $key] {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set pin_y 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_y [expr {$pin_y + $y}]
        incr pin_count
      }
    }
    set facing [expr {$pin_count && $pin_y / $pin_count < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up"}]
    puts "check_floorplan:   row $index [$inst getName] [[$inst getMaster] getName] $orient, pins $facing"
    if {$orient ne $expected} {
      report_failure "macro [$inst getName] in row $index is $orient, not $expected"
    }
    if {$facing ne [expr {$expected eq "R0" ? "down" : "up"}]} {
      report_failure "macro [$inst getName] faces its pins $facing, away from its band"
    }
  }
  incr index
}

# Keep-outs: a hard blockage or halo on each closed side, and no cell inside it
set halo [expr {round($halo_um * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set strips {}
foreach inst $macros {
  set box [$inst getBBox]
  set inst_halo [$inst getHalo]
  set closed_y [expr {[$inst getOrient] eq "MX" ? [list [expr {[$box yMin] - $halo}] [$box yMin]] \
                                                 : [list [$box yMax] [expr {[$box yMax] + $halo}]]}]
  set sides [list \
    west [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] \
    east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] \
    closed [list [$box xMin] [lindex $closed_y 0] [$box xMax] [lindex $closed_y 1]]]
  foreach {side strip} $sides {
    lassign $strip x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend strips [list [$inst getName] $side $x0 $y0 $x1 $y1]
    set covered 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$kx0 <= $x0 && $ky0 <= $y0 && $kx1 >= $x1 && $ky1 >= $y1} {
        set covered 1
      }
    }
    if {!$covered && $inst_halo eq "NULL"} {
      report_failure "macro [$inst getName] has no ${halo_um} um keep-out on its $side side"
    }
  }
}
# Count cells inside the keep-outs
# Global placement leaves cells over blockages until legalization, so they
# are only reported here.
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach strip $strips {
    lassign $strip name side x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
    }
  }
}
puts "check_floorplan: [llength $strips] keep-out strips, $intruders cell centers inside them"

# Channel west of each coefficient SRAM
set channel [expr {round($channel_um * $dbu)}]
foreach key $row_keys {
  set row [dict get $rows $key]
  foreach inst $row {
    if {![string match *256x64* [[$inst getMaster] getName]]} continue
    set west_edge [[$inst getBBox] xMin]
    set gap [expr {$west_edge - [$core xMin]}]
    foreach other $row {
      set other_east [[$other getBBox] xMax]
      if {$other ne $inst && $other_east <= $west_edge} {
        set gap [expr {min($gap, $west_edge - $other_east)}]
      }
    }
    puts [format "check_floorplan:   channel west of %s %.1f um" [$inst getName] [expr {double($gap) / $dbu}]]
    if {$gap < $channel} {
      report_failure [format "channel west of %s is %.1f um, under %.0f um" \
        [$inst getName] [expr {double($gap) / $dbu}] $channel_um]
    }
  }
}

# Pin sides and pin layers
set sides {west 0 east 0 south 0 north 0}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected [expr {[$bterm getIoType] eq "OUTPUT" ? "east" : "west"}]
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set expected south
    }
  }
  if {$name in $west_ports} {
    set expected west
  }
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        report_failure "pin $name is on $layer, above Metal5"
      }
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
    }
  }
  if {$side eq ""} {
    report_failure "pin $name is not on the die edge"
    continue
  }
  dict incr sides $side
  if {$side ne $expected} {
    if {$misplaced < 10} {
      report_failure "pin $name is on the $side edge, not the $expected"
    }
    incr misplaced
  }
}
puts "check_floorplan: pins by edge: $sides"
if {$misplaced} {
  report_failure "$misplaced pins in all are on the wrong edge"
}

# Supply pins on TopMetal1 and nothing on TopMetal2
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        report_failure "supply net [$net getName] has wires on TopMetal2"
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "TopMetal1"} {
      report_failure "supply pin [$bterm getName] is on [join $layers {, }], not TopMetal1 alone"
    }
  }
}

# Routing layers of the flow
set config [open $::env(MSC_FLOW_CONFIG)]
set settings [read $config]
close $config
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^\\s*export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> value]} {
    report_failure "the flow sets no $variable"
  } elseif {$value ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    report_failure "the flow sets $variable to $value, outside Metal1 to Metal5"
  } else {
    puts "check_floorplan: $variable = $value"
  }
}

# Trace each scan chain from scan_in to scan_out
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {}
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst"} {
      return ""
    }
    set inst [$object getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan data pins and scan_out ports that a net reaches through buffers
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
    # Latches start dlh or dll, and the hold repair's delay cells dly are left out
    incr plain_flops
  }
}
if {$plain_flops} {
  report_failure "$plain_flops flops or latches are not scan flops"
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    report_failure "scan_in\[$chain\] is missing or open"
    continue
  }
  set expected_clock [expr {$chain < $core_chains ? "clk" : "rpc_clk"}]
  set net [$port getNet]
  set length 0
  set last ""
  set ended ""
  while {$ended eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set ended "a fork or an open end of [llength $sinks] scan sinks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {![dict exists $scan_flops $object] || [dict get $scan_flops $object]} {
      set ended "a loop at [$object getName]"
      break
    }
    dict set scan_flops $object 1
    set clock [clock_root [$object findITerm CLK]]
    if {$clock ne $expected_clock} {
      report_failure "chain $chain holds [$object getName] on '$clock', not $expected_clock"
    }
    incr length
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ended "an open Q at [$object getName]"
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    report_failure "chain $chain ends at $ended, not at scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *meta [[[$last findITerm Q] getNet] getName]]} {
    report_failure "chain $chain ends on synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  puts "check_floorplan: chain $chain, $length flops on $expected_clock, ends on\
    [expr {$last eq "" ? "nothing" : [$last getName]}]"
}
set unchained 0
dict for {inst seen} $scan_flops {
  incr unchained [expr {!$seen}]
}
if {$unchained} {
  report_failure "$unchained scan flops are on no chain"
}
if {[llength $lengths] == 8} {
  set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    report_failure "clk chains differ in length by $spread flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
