# Placement regions

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc instance_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# Fence the selector under the momentum table
# The pick loop must close in one period, so its cells stay together. The fence keeps
# a third of its area free for the close-pair change, and no other cell may enter it.
# Global placement diverges when a fence is fuller than its target density.
foreach macro $macros {
  if { [string match RM_IHPSG13_1P_256x16_* [[$macro getMaster] getName]] } {
    set momentum $macro
  }
}
regexp {^([^/.]+)} [$momentum getName] -> selector
set members {}
foreach inst [$block getInsts] {
  if { ([string match $selector/* [$inst getName]] || [string match $selector.* [$inst getName]])
    && ![[$inst getMaster] isBlock] && [$inst getGroup] == "NULL" } {
    lappend members $inst
  }
}
set area [expr { [instance_area $members] / 0.65 }]

# Put the fence's top edge at the momentum table, centred on the table's east end
# It is square where band B is high enough, and wider where not.
set top [[$momentum getBBox] yMin]
set floor [$core yMin]
foreach macro $macros {
  set box [$macro getBBox]
  if { [$macro getOrient] == "MX" && [$box yMax] <= $top } {
    set floor [expr { max($floor, [$box yMax]) }]
  }
}
set height [expr { min(sqrt($area), $top - $floor) }]
set height [expr { $row_height * int($height / $row_height) }]
set width [expr { round($area / $height) }]
set left [expr { max([$core xMin], [[$momentum getBBox] xMax] - $width / 2) }]
set right [expr { min([$core xMax], $left + $width) }]
set region [odb::dbRegion_create $block selector]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $left [expr { $top - $height }] $right $top
set group [odb::dbGroup_create $region selector]
foreach inst $members {
  $group addInst $inst
}
puts [format "Place: %d selector cells of %.0f um2 in a fence of %.1f x %.1f um" [llength $members] \
  [expr { [instance_area $members] / 1e6 }] [ord::dbu_to_microns [expr { $right - $left }]] \
  [ord::dbu_to_microns $height]]
