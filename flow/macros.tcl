# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set halo [expr { round($::env(MSC_MACRO_HALO) * $dbu) }]
set channel [expr { round($::env(MSC_MACRO_CHANNEL) * $dbu) }]

# Find the SRAMs by master and name
# Coefficient tables are ordered by their lane number. The window tables are numbered inner A,
# inner B, outer A and outer B.
set coefficient {}
set window {}
set momentum {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regexp {(\d+)} [$inst getName] -> index
  if { [string match RM_IHPSG13_1P_256x64_* $master] } {
    lappend coefficient [list $index $inst]
  } elseif { [string match RM_IHPSG13_1P_256x32_* $master] } {
    lappend window [list $index $inst]
  } elseif { [string match RM_IHPSG13_1P_256x16_* $master] } {
    lappend momentum $inst
  }
}
set coefficient [lmap entry [lsort -integer -index 0 $coefficient] { lindex $entry 1 }]
set window [lmap entry [lsort -integer -index 0 $window] { lindex $entry 1 }]
if { [llength $coefficient] != 6 || [llength $window] != 4 || [llength $momentum] != 1 } {
  utl::error FLW 901 "Expected 6 coefficient, 4 window and 1 momentum SRAM,\
    found [llength $coefficient], [llength $window] and [llength $momentum]"
}
set inner_window [lrange $window 0 1]
set outer_window [lrange $window 2 3]

# Lay out six macro rows, two to a tier
# Each tier has a row at its top in R0 (pins down) and a row at its bottom in MX (pins up),
# so every pin edge faces its tier's logic band. The bottom row of one tier and the top row
# of the next stand back to back, a halo apart. Pin edges are put on row boundaries.
set macro_height [[[lindex $coefficient 0] getMaster] getHeight]
set band [expr { ($core_top - $core_bottom - 6 * $macro_height - 2 * $halo) / 3 }]
proc snap_down { value origin step } {
  return [expr { $origin + (($value - $origin) / $step) * $step }]
}
set row_bottom {}
set top_pins [snap_down [expr { $core_top - $macro_height }] $core_bottom $row_height]
foreach tier {0 1 2} {
  if { $tier < 2 } {
    set bottom_pins [snap_down [expr { $top_pins - $band }] $core_bottom $row_height]
  } else {
    set bottom_pins [snap_down [expr { $core_bottom + $macro_height + $row_height - 1 }] \
      $core_bottom $row_height]
  }
  lappend row_bottom $top_pins [expr { $bottom_pins - $macro_height }]
  set top_pins [snap_down [expr { $bottom_pins - 2 * $macro_height - $halo }] $core_bottom $row_height]
  puts [format "Macros: band %d is %.2f um high" $tier \
    [ord::dbu_to_microns [expr { [lindex $row_bottom end-1] - $bottom_pins }]]]
}
set row_orient {R0 MX R0 MX R0 MX}
set row_west [list [lindex $inner_window 0] [lindex $inner_window 1] $momentum {} \
  [lindex $outer_window 0] [lindex $outer_window 1]]

# Place each row: the coefficient table flush east, the other SRAM a channel west of it
proc place_sram { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macros: %-50s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach index {0 1 2 3 4 5} {
  set y [lindex $row_bottom $index]
  set orient [lindex $row_orient $index]
  set table [lindex $coefficient $index]
  set table_x [expr { $core_right - [[$table getMaster] getWidth] }]
  place_sram $table $table_x $y $orient
  set west [lindex $row_west $index]
  if { $west != {} } {
    set west_x [expr { $table_x - $channel - [[$west getMaster] getWidth] }]
    set west_x [snap_down $west_x $core_left [$site getWidth]]
    place_sram $west $west_x $y $orient
  }
}

# Block the closed sides with a halo
foreach inst [concat $coefficient $inner_window $outer_window $momentum] {
  set box [$inst getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  if { [$inst getOrient] == "R0" } {
    set top [expr { $top + $halo }]
  } else {
    set bottom [expr { $bottom - $halo }]
  }
  odb::dbBlockage_create $block \
    [expr { max($core_left, [$box xMin] - $halo) }] [expr { max($core_bottom, $bottom) }] \
    [expr { min($core_right, [$box xMax] + $halo) }] [expr { min($core_top, $top) }]
}

# Keep logic out of the channels so that they stay free for the wires between tiers
# The blockages are soft, so buffers may still go there.
foreach west [concat $inner_window $outer_window $momentum] {
  set west_box [$west getBBox]
  foreach table $coefficient {
    set table_box [$table getBBox]
    if { [$table_box yMin] != [$west_box yMin] } {
      continue
    }
    set bottom [$west_box yMin]
    set top [$west_box yMax]
    if { [$west getOrient] == "R0" } {
      set top [expr { min($core_top, $top + $halo) }]
    } else {
      set bottom [expr { max($core_bottom, $bottom - $halo) }]
    }
    set blockage [odb::dbBlockage_create $block \
      [expr { [$west_box xMax] + $halo }] $bottom [expr { [$table_box xMin] - $halo }] $top]
    $blockage setSoft
    puts [format "Macros: channel %.2f um wide beside %s" \
      [ord::dbu_to_microns [expr { [$table_box xMin] - [$west_box xMax] }]] [$west getName]]
  }
}
