# Repair round on the routed database
#
# Sourced before fill cells are placed (PRE_FILLCELL_TCL), on the database that
# detailed routing and its antenna rounds wrote (5_2_route.odb), which stays on
# disk as the restart point. The router's antenna diodes load nets after the
# last repair at global route, so slew, capacitance, setup and hold are
# repaired here, and the changed nets are routed again. The extracted timing
# before the repair is reported; the final report extracts the result.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the routed nets' parasitics, extracted from the database on disk in a
# session of its own (flow/extract.tcl)
proc repair_extract { odb spef } {
  set ::env(MSC_EXTRACT_ODB) $odb
  set ::env(MSC_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_spef $::env(MSC_EXTRACT_SPEF)
}

proc repair_report { label } {
  puts "repair: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

foreach name {RCX_RULES MSC_REPAIR_SLEW_MARGIN MSC_REPAIR_CAP_MARGIN MSC_REPAIR_SETUP_MARGIN
              MSC_REPAIR_HOLD_MARGIN MSC_REPAIR_CLOCK_SLEW MSC_REPAIR_ROUTE_ITER} {
  if { ![env_var_exists_and_non_empty $name] } {
    error "repair: $name is not set"
  }
}
repair_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_repair_start.spef
repair_report "before repair, extracted"

# Keep each cell's place and master, to find what the repair changed
set start {}
foreach inst [$block getInsts] {
  dict set start $inst [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets $net [llength [$net getITerms]]
}

# Route globally and repair on the global route's estimate
# On a routed database the resizer builds its buffer trees from the global
# routes: with none in memory it crashed (grt::GlobalRouter::getPinGridPositions),
# and with an incremental route alone it stopped on nets whose route reached only
# part of their pins (RSZ-0074). With the estimate taken from a fresh global
# route it ran; that estimate reads worse than extraction, which leaves margin.
# The route stage's layer settings apply; the stage's variables are erased by now.
source $::env(FASTROUTE_TCL)
source flow/route.tcl
global_route -start_incremental
estimate_parasitics -global_routing
repair_report "before repair, global route estimate"
# Slew and capacitance, then setup, then hold
repair_design -slew_margin $::env(MSC_REPAIR_SLEW_MARGIN) -cap_margin $::env(MSC_REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(MSC_REPAIR_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(MSC_REPAIR_HOLD_MARGIN)

# Clock sinks over the clock slew bar get a stronger buffer ahead of them
# repair_design leaves clock nets alone. The bar is given at the slow corner,
# the worse of the two loaded here.
proc clock_slew_upsize { limit } {
  set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set drivers {}
  foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */A_CLK] [get_pins -quiet */GATE]] {
    if { ![sta::is_clock $pin] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew <= $limit } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "repair: clock pin [get_full_name $pin] at [format %.3f $slew] ns has no single cell driver"
      continue
    }
    set cell [get_cells -of_objects $driver]
    if { ![dict exists $drivers $cell] || [dict get $drivers $cell] < $slew } {
      dict set drivers $cell $slew
    }
  }
  set upsized 0
  dict for {cell slew} $drivers {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set step [lsearch -exact $ladder $master]
    if { $step < 0 || $step == [llength $ladder] - 1 } {
      puts "repair: clock driver $name ($master) at [format %.3f $slew] ns is not a buffer that can grow"
      continue
    }
    replace_cell $cell [lindex $ladder [expr { $step + 1 }]]
    incr upsized
  }
  return $upsized
}
for { set round 0 } { $round < 3 } { incr round } {
  set upsized [clock_slew_upsize $::env(MSC_REPAIR_CLOCK_SLEW)]
  puts "repair: clock slew round $round, $upsized clock buffers upsized"
  if { $upsized == 0 } {
    break
  }
}

repair_report "after repair, global route estimate"

# Legalize with every unchanged cell locked, so that only new and resized cells move
set resized 0
dict for {inst place} $start {
  if { [[$inst getMaster] getName] != [lindex $place 3] } {
    incr resized
  } elseif { [lindex $place 2] != "LOCKED" && [lindex $place 2] != "FIRM" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {200 200}
dict for {inst place} $start {
  if { [$inst getPlacementStatus] != [lindex $place 2] } {
    $inst setPlacementStatus [lindex $place 2]
  }
}
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires
set touched {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  if { [dict exists $start $inst] } {
    set place [dict get $start $inst]
    set changed [expr { [[$inst getMaster] getName] != [lindex $place 3] }]
    if { [$inst getLocation] != [lrange $place 0 1] } {
      incr moved
      set changed 1
    }
  } else {
    incr added
    set changed 1
  }
  if { $changed } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend touched $net
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && (![dict exists $start_nets $net]
       || [dict get $start_nets $net] != [llength [$net getITerms]]) } {
    lappend touched $net
  }
}

# Nets named in the router's last violation report are routed again as well
set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
set faulty 0
if { [file exists $report_file] } {
  set handle [open $report_file]
  while { [gets $handle line] >= 0 } {
    foreach name [regexp -all -inline {net:[^ ,]+} $line] {
      set net [$block findNet [string range $name 4 end]]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend touched $net
        incr faulty
      }
    }
  }
  close $handle
} else {
  puts "repair: $report_file is missing, so no faulty net is routed again"
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "repair: cells added $added, resized $resized, moved $moved, nets rerouted [llength $touched]\
  (of them $faulty named by the router's violation report)"

# Route globally, then again for the nets without wires
# The repairs run before any global route is in memory: with one, the resizer
# builds its buffer trees from the global routes and stops where a route of a
# routed database reaches only part of a net's pins (RSZ-0074).
# The route stage's layer settings apply; the stage's variables are erased by now.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1 \
  -droute_end_iter $::env(MSC_REPAIR_ROUTE_ITER)]
detailed_route {*}$route_args

# Antenna rounds for the rerouted nets, each followed by routing
for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log
if { ![design_is_routed] } {
  error "repair: the design has unrouted nets after the repair round"
}

# The repaired design is extracted and timed in the final report
