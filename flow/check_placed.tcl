# Placed design check

set failures 0
proc report_failure {message} {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

# Read the database and the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(MSC_PLACED_ODB)
set block [ord::get_db_block]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach name [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  read_liberty $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
puts "check_placed: [$block getName], [llength [$block getInsts]] instances, [llength $macros] macros"

# Read the constraints with every object query required to match
# A query that matches nothing only warns in OpenSTA, so the queries are
# wrapped for the read and restored after it.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [strict_QUERY {*}$args]
    if {![llength $found]} {
      report_failure "constraint query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(MSC_SDC)
foreach query $queries {
  rename $query {}
  rename strict_$query $query
}
puts "check_placed: read [file tail $::env(MSC_SDC)]"

# Require a clean check_setup: no unconstrained endpoint, unclocked register or untimed port
with_output_to_variable setup_report {check_setup -verbose}
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    report_failure "check_setup: $message"
  } elseif {[string trim $line] ne ""} {
    puts "check_placed:   $line"
  }
}
puts "check_placed: check_setup done"

# Check each macro: fixed, inside the core, on the grid, overlapping no other macro
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    report_failure "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    report_failure "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    report_failure "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      report_failure "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check_placed: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
# Buffers added by the resizer get their supplies from the database's global
# connect rules only at the final stage, so the rules are applied here first.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        report_failure "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  report_failure "$unconnected supply pins in all are unconnected"
}
puts "check_placed: supply pins checked"

# Check that each supply net is one grid with block pins that reaches every macro
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    report_failure "supply net $net_name is missing or not special"
    continue
  }
  if {![llength [$net getBTerms]]} {
    report_failure "supply net $net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    report_failure "check_power_grid on $net_name: $message"
  }
}
puts "check_placed: power grid checked"

# Scan the flow's logs for constraints that matched nothing
if {[info exists ::env(MSC_FLOW_LOGS)]} {
  set logs [glob -nocomplain -directory $::env(MSC_FLOW_LOGS) *.log]
  if {![llength $logs]} {
    report_failure "no flow logs in $::env(MSC_FLOW_LOGS)"
  }
  foreach log [lsort $logs] {
    set channel [open $log]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {\[WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
        report_failure "[file tail $log]:$number: $line"
      }
    }
    close $channel
  }
  puts "check_placed: [llength $logs] flow logs scanned"
}

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: PASS"
