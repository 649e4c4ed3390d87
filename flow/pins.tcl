# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the macro rows and the bands between them
# The coefficient tables stand in all six rows, so their boxes give every row's height.
set rows {}
set bottom_west {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_1P_256x64_* $master] } {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin]]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
proc band_of { rows upper lower } {
  return [list [lindex $rows $lower 1] [lindex $rows $upper 0]]
}
set band_a [band_of $rows 0 1]
set band_b [band_of $rows 2 3]
set band_c [band_of $rows 4 5]
set rpc_rows [lrange [lindex $rows 3] 0 1]

# Find the channel and the west strip along the south edge
set bottom_row [lindex $rows 5]
set channel_left [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box yMin] == [lindex $bottom_row 0]
    && [$box xMax] < [lindex $bottom_row 2] } {
    set channel_left [$box xMax]
    set strip_right [$box xMin]
  }
}
set channel [list $channel_left [lindex $bottom_row 2]]
set strip [list [$core xMin] $strip_right]

# Collect the ports by name, bus bits in index order
proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend names [list $index $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }]
}
proc bits { names first last } {
  return [lmap name $names {
    regexp {\[(\d+)\]$} $name -> index
    if { $index < $first || $index > $last } continue
    set name
  }]
}

# Spread pins evenly along one edge over a range, in the order given
# West and east pins run from north to south, south pins from west to east.
proc spread { names edge layer range } {
  set die [[ord::get_db_block] getDieArea]
  lassign $range low high
  set count [llength $names]
  set step [expr { double($high - $low) / ($count + 1) }]
  set position 0
  foreach name $names {
    incr position
    switch $edge {
      west {
        set x [$die xMin]
        set y [expr { round($high - $position * $step) }]
      }
      east {
        set x [$die xMax]
        set y [expr { round($high - $position * $step) }]
      }
      south {
        set x [expr { round($low + $position * $step) }]
        set y [$die yMin]
      }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary -pin_size {0.3 1.0} \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts [format "Pins: %4d on the %s edge on %s from %.1f to %.1f um" $count $edge $layer \
    [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# Place the link inputs by segment next to the band that uses them
# Inner segments feed tier A, outer segments tier C, and the tag and controls band B.
set link_data [ports link_data*]
spread [bits $link_data 0 255] west Metal3 $band_a
spread [concat [ports link_valid] [ports link_config] [bits $link_data 512 523]] west Metal3 $band_b
spread [bits $link_data 256 511] west Metal3 $band_c

# Place the resistive-plate inputs and the resets at the RPC stage
spread [concat [ports rst_n] [ports rpc_rst_n] [ports rpc_in_valid] [ports rpc_in_tag*] \
  [ports rpc_in_hits*]] west Metal3 $rpc_rows

# Place the candidate and status outputs at band B
set outputs {}
foreach field {valid found rank tag inner outer quality confirm position slope bend momentum} {
  lappend outputs {*}[ports cand_$field*]
}
foreach field {ready rpc_ready overrun map_miss} {
  lappend outputs {*}[ports stat_$field]
}
spread $outputs east Metal3 $band_b

# Place the clocks and scan ports on the south edge clear of the macros
# clk enters the channel at its middle, where its trunk runs north. The RPC clock and the
# RPC chain go to the west strip below the RPC stage.
set core_scan {}
foreach chain {0 1 2 3 4 5 6} {
  lappend core_scan [lindex [ports scan_in*] $chain] [lindex [ports scan_out*] $chain]
}
set channel_middle [expr { ([lindex $channel 0] + [lindex $channel 1]) / 2 }]
spread [concat [ports test_mode] [ports scan_en] [lrange $core_scan 0 6]] south Metal4 \
  [list [lindex $channel 0] $channel_middle]
spread [ports clk] south Metal4 [list [expr { $channel_middle - 2000 }] [expr { $channel_middle + 2000 }]]
spread [lrange $core_scan 7 end] south Metal4 [list $channel_middle [lindex $channel 1]]
spread [concat [ports rpc_clk] [lindex [ports scan_in*] 7] [lindex [ports scan_out*] 7]] south Metal4 $strip

# Check that every port has a place
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIXED FIRM LOCKED} } {
    utl::error FLW 902 "Port [$bterm getName] has no place"
  }
}
