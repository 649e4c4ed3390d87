# Pin order of the block

foreach name {MSC_PIN_ODB MSC_PIN_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "pin_order: $name is not set"
  }
}
read_db $::env(MSC_PIN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Find each signal port's edge and position
# West and east pins are counted from north to south, south and north pins from west
# to east, as flow/pins.tcl places them.
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1 } {
    error "pin_order: [$bterm getName] has no single pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set key [expr { -$y }]
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set key [expr { -$y }]
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set key $x
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set key $x
  } else {
    error "pin_order: [$bterm getName] is not on the die edge"
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $edge $key [$bterm getName] $direction $x $y [[$box getTechLayer] getName]]
}

# Write one line per port, edge by edge
set file [open $::env(MSC_PIN_FILE) w]
puts $file "# Pin order of melitaea_msc, written by flow/pin_order.tcl (make pin-order) from the routed database"
puts $file "port,direction,edge,order,x_um,y_um,layer"
set count 0
foreach edge {west south east north} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name direction x y layer
    incr order
    incr count
    puts $file [format "%s,%s,%s,%d,%.3f,%.3f,%s" $name $direction $edge $order \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $layer]
  }
  puts [format "pin_order: %4d ports on the %s edge" $order $edge]
}
close $file
puts "pin_order: $count ports written to $::env(MSC_PIN_FILE)"
