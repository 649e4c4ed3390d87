# Die and core

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the placement site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Sum the cell area as it will be placed
# Flops count at the size of the scan flop that replaces them. ABC's buffers are removed
# in the floorplan step, and each tie cell is copied once per load.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_area [expr { double([$scan_master getWidth]) * [$scan_master getHeight] }]
set cell_count 0
set cell_area 0.0
set flop_count 0
set buffer_count 0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    incr macro_count
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match sg13g2_buf_* $name] } {
    incr buffer_count
  } elseif { [regexp {^sg13g2_s?df} $name] } {
    incr flop_count
    incr cell_count
    set cell_area [expr { $cell_area + $scan_area }]
  } elseif { [string match sg13g2_tie* $name] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] } {
        set loads [expr { [llength [$net getITerms]] - 1 }]
        incr cell_count $loads
        set cell_area [expr { $cell_area + $loads * $area }]
      }
    }
  } else {
    incr cell_count
    set cell_area [expr { $cell_area + $area }]
  }
}
set um2 [expr { double($dbu) * $dbu }]
set cell_area [expr { $cell_area / $um2 }]
set macro_area [expr { $macro_area / $um2 }]

# Step the die width on the site grid so that the height at the exact aspect ratio falls
# on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set den 1
while { abs($::env(MSC_ASPECT_RATIO) * $den - round($::env(MSC_ASPECT_RATIO) * $den)) > 1e-9 } {
  set den [expr { $den * 10 }]
}
set num [expr { round($::env(MSC_ASPECT_RATIO) * $den) }]
set common [expr { $site_width * $num }]
set remainder [expr { $den * $grid }]
while { $remainder != 0 } {
  lassign [list $remainder [expr { $common % $remainder }]] common remainder
}
set width_step [expr { $site_width * $den * $grid / $common }]

# Keep the supply ring margin on whole sites and rows
set margin_x [expr { $site_width * int(ceil(double($::env(MSC_RING_MARGIN)) * $dbu / $site_width)) }]
set margin_y [expr { $row_height * int(ceil(double($::env(MSC_RING_MARGIN)) * $dbu / $row_height)) }]

# Take the smallest die whose core holds the cells and macros at the starting utilization
# The core is a whole number of rows, and the top margin takes what is left over.
set needed_area [expr { ($cell_area + $macro_area) / $::env(MSC_UTILIZATION) }]
set die_width [expr { $width_step * int(sqrt($needed_area / $::env(MSC_ASPECT_RATIO)) * $dbu / $width_step) }]
while { 1 } {
  set die_height [expr { $die_width * $num / $den }]
  set core_width [expr { $die_width - 2 * $margin_x }]
  set core_height [expr { $row_height * (($die_height - 2 * $margin_y) / $row_height) }]
  set core_area [expr { double($core_width) * $core_height / $um2 }]
  if { $core_area >= $needed_area } {
    break
  }
  set die_width [expr { $die_width + $width_step }]
}

set derived_die [list 0 0 [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]]
set derived_core [list \
  [expr { double($margin_x) / $dbu }] [expr { double($margin_y) / $dbu }] \
  [expr { double($die_width - $margin_x) / $dbu }] [expr { double($margin_y + $core_height) / $dbu }]]

# Use the outline frozen with the RTL
# The derivation above is kept as a report of what this synthesis would need.
set ::env(DIE_AREA) $::env(MSC_DIE_AREA)
set ::env(CORE_AREA) $::env(MSC_CORE_AREA)
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set frozen_core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]

# Report the derivation
puts "Floorplan: $cell_count standard cells ($flop_count flops) and $macro_count macros,\
  $buffer_count synthesis buffers left out"
puts [format "Floorplan: cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core area needed at %.0f%% utilization %.0f um2" \
  [expr { 100 * $::env(MSC_UTILIZATION) }] $needed_area]
puts [format "Floorplan: die width steps by %.2f um" [expr { double($width_step) / $dbu }]]
puts "Floorplan: derived die $derived_die, height/width [expr { double($die_height) / $die_width }]"
puts "Floorplan: derived core $derived_core"
puts [format "Floorplan: derived core area %.0f um2, utilization %.1f%%" \
  $core_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
puts "Floorplan: frozen die $::env(DIE_AREA)"
puts "Floorplan: frozen core $::env(CORE_AREA)"
puts [format "Floorplan: frozen core area %.0f um2, starting utilization %.1f%%" \
  $frozen_core_area [expr { 100 * ($cell_area + $macro_area) / $frozen_core_area }]]
