# Placement report: density by region and slow-corner timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(MSC_REPORT_ODB)] 2_floorplan.sdc

# Time the functional mode with test_mode and scan_en held low
unset -nocomplain ::env(MSC_TEST_FREE)
read_sdc $::env(MSC_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Find the macro rows from north to south
set rows {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]] } {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin]]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set west_macro_left [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set west_macro_left [expr { min($west_macro_left, [[$inst getBBox] xMin]) }]
  }
}

# Name the regions of the plan
# The west strip is the core's first 120 um, the RPC area lies west of the lone coefficient
# table of tier B, and each band spans the core between its tier's two macro rows.
set strip_right [expr { [$core xMin] + round(120 * $dbu) }]
set regions [list \
  "west strip" [list [$core xMin] [$core yMin] $strip_right [$core yMax]] \
  "band A" [list $strip_right [lindex $rows 1 1] [$core xMax] [lindex $rows 0 0]] \
  "band B" [list $strip_right [lindex $rows 3 1] [$core xMax] [lindex $rows 2 0]] \
  "band C" [list $strip_right [lindex $rows 5 1] [$core xMax] [lindex $rows 4 0]] \
  "RPC area" [list $strip_right [lindex $rows 3 0] [lindex $rows 3 2] [lindex $rows 3 1]] \
  "west of tier A rows" [list $strip_right [lindex $rows 1 0] $west_macro_left [lindex $rows 0 1]] \
  "west of tier C rows" [list $strip_right [lindex $rows 5 0] $west_macro_left [lindex $rows 4 1]]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions "fence [$region getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Measure the free rows and the cell area in each region
proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set dy [expr { min($ay1, $by1) - max($ay0, $by0) }]
  return [expr { $dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0 }]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "\nDensity by region"
puts [format "%-40s %12s %12s %8s" Region "Free um2" "Cells um2" Density]
foreach {name box} $regions {
  set free 0.0
  foreach row $row_boxes {
    set free [expr { $free + [overlap $row $box] }]
  }
  foreach keepout $blocked {
    set free [expr { $free - [overlap $keepout $box] }]
  }
  set used 0.0
  foreach cell $cells {
    set used [expr { $used + [overlap $cell $box] }]
  }
  set um2 [expr { double($dbu) * $dbu }]
  puts [format "%-40s %12.0f %12.0f %7.1f%%" $name [expr { $free / $um2 }] [expr { $used / $um2 }] \
    [expr { $free > 0 ? 100 * $used / $free : 0 }]]
}

# Report timing at the slow corner
puts "\nTiming at the slow corner, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
