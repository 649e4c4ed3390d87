# Density by region

# Read the database unless a flow script has loaded one
if { [ord::get_db_block] eq "NULL" } {
  read_db $::env(MSC_REPORT_ODB)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Find the macro rows from north to south
set rows {}
set west_macro_left [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match RM_IHPSG13_1P_256x64_* [$master getName]] } {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin]]
  }
  if { [$master isBlock] } {
    set west_macro_left [expr { min($west_macro_left, [[$inst getBBox] xMin]) }]
  }
  if { [string match RM_IHPSG13_1P_256x16_* [$master getName]] } {
    set momentum $inst
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]

# Name the regions of the floorplan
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

# Add the selector area under the momentum table
# It is the box that flow/place.tcl would fence: the selector's cell area at 65% fill,
# square where band B allows, with its top edge at the table and centred on the table's
# east end. The selector is not fenced, so the share of its cells inside is reported too.
set selector {}
set selector_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^selector[/.]} [$inst getName]] && ![$master isBlock] } {
    lappend selector $inst
    set selector_area [expr { $selector_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set top [[$momentum getBBox] yMin]
set fence [expr { $selector_area / 0.65 }]
set height [expr { min(sqrt($fence), $top - [lindex $rows 3 1]) }]
set width [expr { round($fence / $height) }]
set left [expr { max([$core xMin], [[$momentum getBBox] xMax] - $width / 2) }]
set selector_box [list $left [expr { round($top - $height) }] [expr { min([$core xMax], $left + $width) }] $top]
lappend regions "selector area" $selector_box

# Measure the free rows and the cell area in each region
# Fill cells are left out, so a routed database reads like a placed one.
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
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set um2 [expr { double($dbu) * $dbu }]
puts "\nDensity by region of [$block getName], [llength $cells] cells without fill"
puts [format "%-24s %28s %12s %12s %8s" Region "Box (um)" "Free um2" "Cells um2" Density]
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
  set microns [lmap value $box { expr { round($value / double($dbu)) } }]
  puts [format "%-24s %28s %12.0f %12.0f %7.1f%%" $name [join $microns " "] [expr { $free / $um2 }] \
    [expr { $used / $um2 }] [expr { $free > 0 ? 100 * $used / $free : 0 }]]
}

# Report how much of the selector lies in its area
set inside 0.0
foreach inst $selector {
  set box [$inst getBBox]
  set inside [expr { $inside + [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $selector_box] }]
}
puts [format "Selector: %d cells of %.0f um2, %.1f%% of that area inside the selector area" \
  [llength $selector] [expr { $selector_area / $um2 }] [expr { 100 * $inside / $selector_area }]]
