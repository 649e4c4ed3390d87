# Repair round on the routed database
#
# Sourced before fill cells are placed (PRE_FILLCELL_TCL), on the database that
# detailed routing and its antenna rounds wrote (5_2_route.odb), which stays on
# disk as the restart point. The router's antenna diodes load nets after the
# last repair at global route, so slew, capacitance, setup and hold are
# repaired here, and the changed nets are routed again. A second round extracts
# that result and mends the pins and nets that the first left short. The final
# report extracts the result.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source flow/macro_diodes.tcl

# Read the routed nets' parasitics, extracted from the database on disk in a
# session of its own (flow/extract.tcl)
proc repair_extract { odb spef } {
  set ::env(MSC_EXTRACT_ODB) $odb
  set ::env(MSC_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr

  # Scale capacitance by corner as the sign-off does, by the SPEF's unit
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner [sta::scenes] {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if { $count != 1 } {
      error "repair: no capacitance unit of 1 PF in $spef"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set handle [open $corner_spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $corner_spef
  }
}

proc repair_report { label } {
  puts "repair: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Clock nets whose sinks are over the clock slew bar are split
# repair_design leaves clock nets alone, and the tree's buffers are already the
# kit's largest. The loads farther than half the farthest one move to a new
# buffer halfway along the wire to them. The nets are chosen on the extracted
# parasitics, since the global route's estimate reads clock slews far worse,
# and split after the resizer's last command: with a buffer added in the
# database, the resizer stops on the global route's parasitics (EST-0104), and
# so does insert_buffer. Every clock pin is judged at the slow corner, the
# worse of the two loaded here, against MSC_REPAIR_CLOCK_SLEW. Clock sinks are
# also judged at the typical corner, where the specification limits their
# transition, in a session of their own (flow/clock_slews.tcl): on a long trunk
# wire the transition scales with the corner far less than a buffer's own, and
# one sink read 0.190 ns at slow against 0.156 at typ (runs/route_ninth.rst).
proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Of loads given as {item x y}, the ones farther from the driver at dx, dy than
# half the farthest one, the point halfway to their centre, and the farthest
# distance
proc far_loads { dx dy loads } {
  set far_distance 0
  foreach load $loads {
    lassign $load item lx ly
    set far_distance [expr { max($far_distance, abs($lx - $dx) + abs($ly - $dy)) }]
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load item lx ly
    if { abs($lx - $dx) + abs($ly - $dy) > $far_distance / 2.0 } {
      lappend far $item
      set sum_x [expr { $sum_x + $lx }]
      set sum_y [expr { $sum_y + $ly }]
    }
  }
  if { [llength $far] == 0 } {
    return [list {} 0 0 0]
  }
  set x [expr { round(($dx + $sum_x / [llength $far]) / 2.0) }]
  set y [expr { round(($dy + $sum_y / [llength $far]) / 2.0) }]
  return [list $far $x $y [format %.0f [ord::dbu_to_microns [expr { round($far_distance) }]]]]
}

# Put a new cell between a net and some of its load pins, built in the database
# The cell and its output net are named apart, since a cell and a net of one
# name break the written netlist. The output net takes the input net's type.
proc insert_cell { master prefix index net iterms x y } {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buf_$index]
  set new_net [odb::dbNet_create $block ${prefix}_net_$index]
  $new_net setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $new_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [$cell getName]
}

# Clock sinks over a bar at the typical corner, as a dict of pin name to
# transition, and the worst sink's line, on a database written to disk and the
# SPEF extracted from it
proc clock_typ_check { odb spef bar } {
  set ::env(MSC_CLOCK_ODB) $odb
  set ::env(MSC_CLOCK_SPEF) $spef
  set ::env(MSC_CLOCK_SDC) [file rootname $spef]_clock.sdc
  set ::env(MSC_CLOCK_REPORT) [file rootname $spef]_clock_typ.txt
  set ::env(MSC_CLOCK_BAR) $bar
  write_sdc $::env(MSC_CLOCK_SDC)
  exec openroad -no_init -no_splash -exit flow/clock_slews.tcl >@ stdout 2>@ stderr
  set handle [open $::env(MSC_CLOCK_REPORT)]
  set over {}
  set worst ""
  while { [gets $handle line] >= 0 } {
    if { [lindex $line 0] == "worst" } {
      set worst $line
    } else {
      dict set over [lindex $line 0] [lindex $line 2]
    }
  }
  close $handle
  if { $worst == "" } {
    error "repair: $::env(MSC_CLOCK_REPORT) has no worst clock sink"
  }
  return [list $over $worst]
}

# Drivers of the clock pins over the slow corner's bar, when one is given, and
# of the sinks given as over the bar at typ
proc clock_split_plan { limit { typ_over {} } } {
  set drivers {}
  foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */A_CLK] [get_pins -quiet */GATE] \
                 [get_pins -quiet */A]] {
    if { ![sta::is_clock $pin] } {
      continue
    }
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if { [dict exists $typ_over $name] } {
      puts "repair: clock sink $name at [dict get $typ_over $name] ns at typ, [format %.3f $slew] ns at slow"
    } elseif { $limit == "" || $slew <= $limit } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "repair: clock pin [get_full_name $pin] at [format %.3f $slew] ns has no single cell driver"
      continue
    }
    if { ![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew } {
      dict set drivers $driver $slew
    }
  }
  set plan {}
  dict for {driver slew} $drivers {
    set cell [get_cells -of_objects $driver]
    set label "[get_full_name $cell] ([get_property $cell ref_name]) at [format %.3f $slew] ns"
    lassign [inst_center [sta::sta_to_db_inst $cell]] dx dy
    # Loads are kept as cell and pin name, since the resizer may swap their cells
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      lappend loads [list [list $inst [[$iterm getMTerm] getName]] {*}[inst_center $inst]]
    }
    lassign [far_loads $dx $dy $loads] far x y distance
    if { [llength $far] == 0 } {
      puts "repair: clock driver $label has no far load to split off"
      continue
    }
    lappend plan [list [sta::sta_to_db_net [get_nets -of_objects $driver]] $far $x $y \
      "$label: [llength $far] of [llength $loads] loads, $distance um to the farthest"]
  }
  return $plan
}

proc clock_split_apply { plan { prefix clkslew } } {
  set split 0
  foreach entry $plan {
    lassign $entry net far x y label
    set iterms [lmap load $far { [lindex $load 0] findITerm [lindex $load 1] }]
    set name [insert_cell sg13g2_buf_16 $prefix $split $net $iterms $x $y]
    puts "repair: clock driver $label moved to $name"
    incr split
  }
  global_connect
  return $split
}

# Signal nets over the block's transition limit or the kit's capacitance limit
# on the extracted parasitics
# The global route's estimate misses the long detours of some nets around the
# macros, so the resizer leaves them over the limits (runs/route_second.rst).
# Each such net gets a buffer halfway to its loads farther than half the
# farthest one, or to its one load. The nets are chosen on the extracted
# parasitics and split after the resizer's last command, as the clock nets are.
proc violator_pins { check } {
  sta::redirect_string_begin
  report_check_types $check -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { [llength $pin] == 1 } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc db_load { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  return [list [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc signal_split_plan { } {
  # Judge transition at the block's own limit, then give the design back the
  # kit's, which the resizer's margin counts from
  set kit_slew 2.5074
  set_max_transition [expr { $kit_slew * (100 - $::env(MSC_REPAIR_SLEW_MARGIN)) / 100.0 }] [current_design]
  set slow_pins [violator_pins -max_slew]
  set_max_transition $kit_slew [current_design]

  set loads {}
  set drivers {}
  foreach pin [concat $slow_pins [violator_pins -max_capacitance]] {
    if { [sta::is_clock $pin] } {
      continue
    }
    if { [get_property $pin direction] == "output" } {
      lappend drivers [db_load $pin]
    } else {
      lappend loads [db_load $pin]
    }
  }
  return [list [lsort -unique $loads] [lsort -unique $drivers]]
}

proc signal_split_apply { plan { prefix sigsplit } } {
  lassign $plan loads drivers
  # The nets that the planned pins are on now, in name order, so that the new
  # cells are numbered the same in every run
  set nets {}
  foreach pin [concat $loads $drivers] {
    lassign $pin inst name
    set net [[$inst findITerm $name] getNet]
    if { $net != "NULL" } {
      dict set nets [$net getName] $net
    }
  }
  set split 0
  foreach net_name [lsort [dict keys $nets]] {
    set net [dict get $nets $net_name]
    set source ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend sinks [list $iterm {*}[inst_center [$iterm getInst]]]
      }
    }
    if { $source == "" || [llength $sinks] == 0 } {
      puts "repair: net [$net getName] has no cell driver or no load, not split"
      continue
    }
    lassign [far_loads {*}[inst_center [$source getInst]] $sinks] far x y distance
    set name [insert_cell sg13g2_buf_4 $prefix $split $net $far $x $y]
    puts "repair: net [$net getName] from [[$source getInst] getName]: [llength $far] of [llength $sinks]\
      loads moved to $name, $distance um to the farthest"
    incr split
  }
  global_connect
  return $split
}

# Drivers with a slow transition on the paths still short of setup on the
# extracted parasitics, timed in functional mode
# The first round repairs setup on the global route's estimate. A weak gate can
# still drive a long wire at the end of it, as a sg13g2_o21ai_1 at 1.0 ns of
# transition in lane 1's operand adder did (runs/route_seventh.rst). Each such
# net is split as the nets over the limits are.
proc setup_split_plan { margin slew_limit } {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set drivers {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 20 \
                      -slack_max $margin -sort_by_slack] {
    if { [sta::sta_to_db_pin [$path_end pin]] == "NULL" } {
      continue
    }
    incr ends
    set slack [format %.3f [expr { [$path_end slack] * 1e9 }]]
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] != "output" || [sta::is_clock $pin] } {
        continue
      }
      set slew [get_property $pin slew_max]
      set iterm [sta::sta_to_db_pin $pin]
      if { $slew > $slew_limit && $iterm != "NULL" && ![dict exists $drivers [get_full_name $pin]] } {
        dict set drivers [get_full_name $pin] [list [$iterm getInst] [[$iterm getMTerm] getName]]
        puts "repair: [get_full_name $pin] at [format %.3f $slew] ns on the path to\
          [get_full_name [$path_end pin]], setup $slack ns"
      }
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts "repair: $ends paths to registers short of the setup margin, extracted"
  return [list {} [dict values $drivers]]
}

# Macro input pins short of hold on the extracted parasitics get a delay cell
# at the pin. The global route's estimate reads hold at the coefficient SRAMs'
# data pins about 0.09 ns better than extraction, and a wider hold margin for the
# resizer put delay cells into setup paths of the selector (runs/route_third.rst).
# Pins with less than 1 ns of setup slack are left alone.
proc hold_pad_plan { margin } {
  set plan {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if { [llength $cell] != 1 } {
      error "repair: macro [$inst getName] is not found in the timing network"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [sta::is_clock $pin] } {
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if { $hold < $margin && $setup > 1.0 } {
        lappend plan [list $inst [[$iterm getMTerm] getName] \
          "[get_full_name $pin] hold [format %.3f $hold] ns, setup [format %.3f $setup] ns"]
      }
    }
  }
  return $plan
}

# Any endpoint short of hold on the extracted parasitics, with over 1 ns of setup
# slack, as a delay cell at the pin can mend it
proc hold_fix_plan { margin } {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $margin -format end -digits 3
  set text [sta::redirect_string_end]
  set plan {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name hold] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || [sta::is_clock $pin] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup > 1.0 } {
      lappend plan [list [$iterm getInst] [[$iterm getMTerm] getName] \
        "[get_full_name $pin] hold [format %.3f $hold] ns, setup [format %.3f $setup] ns"]
    } else {
      puts "repair: [get_full_name $pin] hold [format %.3f $hold] ns left, setup only [format %.3f $setup] ns"
    }
  }
  return $plan
}

proc hold_pad_apply { plan { prefix holdpad } } {
  set padded 0
  foreach entry $plan {
    lassign $entry inst pin label
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set name [insert_cell sg13g2_dlygate4sd1_1 $prefix $padded [$iterm getNet] [list $iterm] \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    puts "repair: $label, delay cell $name added"
    incr padded
  }
  global_connect
  return $padded
}

# Registers still short of setup on the extracted parasitics get a buffer at
# their clock pin, where the paths from the register and the hold at its
# inputs have room for the delay
# On lane 1's Szx adder the launch register's clock arrives 0.24 ns after the
# capture register's, more than the splits could win back (runs/route_seventh.rst).
# Each cell is timed in place, shortest delay first, and the one that leaves
# the best setup with room on the other paths is kept. Hold is judged with the
# test controls free, so that the scan input counts, and the new buffer's
# output net is timed at its pins only.
proc clock_pin_remove { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Setup at the data input in functional mode, setup from the output, hold at
# the data and scan inputs in either mode, and the clock pin's transition
proc register_slacks { name } {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set setup [get_property [get_pins $name/D] slack_max]
  set after [get_property [get_pins $name/Q] slack_max]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set hold [get_property [get_pins $name/D] slack_min]
  set scan [get_pins -quiet $name/SCD]
  if { [llength $scan] == 1 } {
    set hold [expr { min($hold, [get_property $scan slack_min]) }]
  }
  set slew [get_property [get_pins $name/CLK] slew_max]
  return [list $setup $after $hold $slew]
}

proc skew_repair { margin clock_slew cells } {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if { $iterm != "NULL" && [[$iterm getMTerm] getName] == "D" } {
      dict set registers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts "repair: [dict size $registers] registers short of setup, extracted"

  set kept 0
  foreach name [lsort [dict keys $registers]] {
    set inst [dict get $registers $name]
    lassign [register_slacks $name] setup after hold slew
    puts "repair: $name setup [format %.3f $setup], from its output [format %.3f $after],\
      hold [format %.3f $hold] ns"

    # Time each cell at the clock pin
    set iterm [$inst findITerm CLK]
    set box [$iterm getBBox]
    set buffer_name [insert_cell [lindex $cells 0] clkskew $kept [$iterm getNet] [list $iterm] \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set buffer [[ord::get_db_block] findInst $buffer_name]
    set best ""
    set best_setup $setup
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      lassign [register_slacks $name] new_setup new_after new_hold new_slew
      puts "repair:   with $cell setup [format %.3f $new_setup], from its output [format %.3f $new_after],\
        hold [format %.3f $new_hold], clock transition [format %.3f $new_slew] ns"
      if { $new_after < $margin || $new_hold < $margin || $new_slew > $clock_slew } {
        break
      }
      if { $new_setup > $best_setup } {
        set best $cell
        set best_setup $new_setup
      }
      if { $new_setup >= $margin } {
        break
      }
    }

    # Keep the best cell, or none
    if { $best == "" } {
      clock_pin_remove $buffer
      puts "repair: $name keeps its clock pin"
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $best]
      puts "repair: $name clocked through $buffer_name ($best)"
      incr kept
    }
  }
  global_connect
  return $kept
}

# Keep each cell's place and master and each net's pin count, to find what a
# round changed
proc repair_snapshot { } {
  set start {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set start $inst [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  set start_nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set start_nets $net [llength [$net getITerms]]
  }
  return [list $start $start_nets]
}

# Legalize the changes and route the changed nets again
# Missing macro diodes are added first. Every unchanged cell is locked, so that only new and resized cells move. Nets
# whose pins were added, removed, resized or moved lose their wires, and so do
# the nets named in the router's last violation report, if one is given.
proc repair_reroute { start start_nets report_file } {
  set block [ord::get_db_block]
  # A delay cell or split ahead of a macro pin, or behind a macro output, puts
  # the pin or gate on a new net, which gets its diode back or a new one
  # (flow/macro_diodes.tcl). A new diode is fixed at the nearest site that no
  # fixed cell and no cell of a clock net holds, so that it stays within reach
  # of its pin and moves no clock buffer, and the unchanged cells that it
  # overlaps are left free to move, with their nets routed again
  # (runs/route_eighth.rst).
  set overlapped {}
  if { [llength [msc_macro_diodes msc_diode_fix]] > 0 } {
    msc_fix_diodes 4 3 1
    msc_unlock_gates
    global_connect
    foreach target $::msc_diode_targets {
      set box [[lindex $target 0] getBBox]
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if { $inst != [lindex $target 0] && ![[$inst getMaster] isBlock]
             && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
             && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] } {
          dict set overlapped $inst 1
        }
      }
    }
    puts "repair: [dict size $overlapped] cells under the new diodes left free to move"
  }
  set resized 0
  dict for {inst place} $start {
    if { [[$inst getMaster] getName] != [lindex $place 3] } {
      incr resized
    } elseif { [lindex $place 2] != "LOCKED" && [lindex $place 2] != "FIRM"
               && ![dict exists $overlapped $inst] } {
      $inst setPlacementStatus LOCKED
    }
  }
  set legal [expr { ![catch { detailed_placement -max_displacement {200 200} } message] }]
  dict for {inst place} $start {
    if { [$inst getPlacementStatus] != [lindex $place 2] } {
      $inst setPlacementStatus [lindex $place 2]
    }
  }
  # Where hold buffers crowd a spot, let the unchanged cells there move too
  if { !$legal } {
    puts "repair: legalization with unchanged cells locked failed ($message), legalizing with them free"
    detailed_placement -max_displacement {200 200}
  }
  check_placement -verbose

  # Give every standard cell its row's orientation
  # The legalizer left a hold buffer of the resizer unflipped on a flipped row,
  # with its VDD pin on the row's VSS rail, and the final report's power grid
  # check stopped on it (PSM-0069, runs/route_seventh.rst).
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  set turned {}
  foreach inst [$block getInsts] {
    set y [lindex [$inst getLocation] 1]
    if { ![string match CORE* [[$inst getMaster] getType]] || ![dict exists $row_orients $y] } {
      continue
    }
    set orient [$inst getOrient]
    if { ($orient in {MX R180}) != ([dict get $row_orients $y] == "MX") } {
      set location [$inst getLocation]
      $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
      $inst setLocation {*}$location
      dict set turned $inst 1
    }
  }
  puts "repair: [dict size $turned] cells turned to their row's orientation"

  # Nets whose pins were added, removed, resized or moved lose their wires
  set touched {}
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $start $inst] } {
      set place [dict get $start $inst]
      set changed [expr { [[$inst getMaster] getName] != [lindex $place 3] }]
      if { [$inst getLocation] != [lrange $place 0 1] || [dict exists $turned $inst] } {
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
        if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
          lappend touched $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && (![dict exists $start_nets $net]
         || [dict get $start_nets $net] != [llength [$net getITerms]]) } {
      lappend touched $net
    }
  }

  # Nets named in the router's last violation report are routed again as well
  set faulty 0
  if { $report_file != "" && [file exists $report_file] } {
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
  } elseif { $report_file != "" } {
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
}

foreach name {RCX_RULES MSC_REPAIR_SLEW_MARGIN MSC_REPAIR_CAP_MARGIN MSC_REPAIR_SETUP_MARGIN
              MSC_REPAIR_HOLD_MARGIN MSC_REPAIR_MACRO_HOLD_MARGIN MSC_REPAIR_CLOCK_SLEW
              MSC_REPAIR_ROUTE_ITER MSC_REPAIR_FIX_HOLD_MARGIN MSC_REPAIR_FIX_SETUP_MARGIN
              MSC_REPAIR_FIX_SETUP_SLEW MSC_REPAIR_FIX_PASSES MSC_REPAIR_SKEW_MARGIN
              MSC_REPAIR_CLOCK_SINK_SLEW MSC_REPAIR_CLOCK_SINK_LIMIT TYP_LIB_FILES} {
  if { ![env_var_exists_and_non_empty $name] } {
    error "repair: $name is not set"
  }
}
repair_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_repair_start.spef
repair_report "before repair, extracted"
lassign [clock_typ_check $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_repair_start.spef \
  $::env(MSC_REPAIR_CLOCK_SINK_SLEW)] typ_over
set clock_plan [clock_split_plan $::env(MSC_REPAIR_CLOCK_SLEW) $typ_over]
puts "repair: [llength $clock_plan] clock nets over the clock slew bars, extracted"
set hold_plan [hold_pad_plan $::env(MSC_REPAIR_MACRO_HOLD_MARGIN)]
puts "repair: [llength $hold_plan] macro input pins short of the hold margin, extracted"
set signal_plan [signal_split_plan]
puts "repair: [llength [lindex $signal_plan 0]] load pins and [llength [lindex $signal_plan 1]] drivers\
  over the slew or capacitance limits, extracted"

lassign [repair_snapshot] start start_nets

# Route globally and repair on the global route's estimate
# On a routed database the resizer builds its buffer trees from the global
# routes: with none in memory it crashed (grt::GlobalRouter::getPinGridPositions),
# and with an incremental route alone it stopped on nets whose route reached only
# part of their pins (RSZ-0074). With the estimate taken from a fresh global
# route it ran. The fitted wire RC (flow/set_rc.tcl) puts that estimate close to
# extraction on long nets.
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

repair_report "after repair, global route estimate"

# Split the clock nets chosen on the extracted parasitics
set split [clock_split_apply $clock_plan]
puts "repair: $split clock nets split"
set split [signal_split_apply $signal_plan]
puts "repair: $split signal nets split"
set padded [hold_pad_apply $hold_plan]
puts "repair: $padded macro input pins padded for hold"

repair_reroute $start $start_nets $::env(REPORTS_DIR)/5_route_drc.rpt

# Extract the repaired layout and mend what the first round left
# The clock splits move some clock arrivals after the resizer's last hold repair,
# and the resizer's own buffers can leave a pin over its limit. On the fifth
# pass that left one scan input 0.074 ns short of hold behind a split clock
# net, and two SRAM write enables over their 0.595 ns limit behind a
# sg13g2_buf_1 (runs/route_fifth.rst). Pins short of hold get a delay cell and
# nets over the limits are split.
write_db $::env(RESULTS_DIR)/5_3_repair_first.odb
repair_extract $::env(RESULTS_DIR)/5_3_repair_first.odb $::env(RESULTS_DIR)/5_3_repair_first.spef
repair_report "after the first round, extracted"

# Clock sinks that the first round's reroutes and diodes left over the bar at
# typ are split first, in a pass of their own, so that the hold and setup
# mending below sees their new clock arrivals. Split in the same pass as the
# hold mending, clock nets left hold misses at fast that no later step mended
# (runs/route_eighth.rst).
lassign [clock_typ_check $::env(RESULTS_DIR)/5_3_repair_first.odb $::env(RESULTS_DIR)/5_3_repair_first.spef \
  $::env(MSC_REPAIR_CLOCK_SINK_SLEW)] typ_over
set clock_plan [clock_split_plan "" $typ_over]
puts "repair: [llength $clock_plan] clock nets with sinks over the bar at typ, extracted"
if { [llength $clock_plan] > 0 } {
  lassign [repair_snapshot] start start_nets
  global_route -start_incremental
  set split [clock_split_apply $clock_plan clksink]
  puts "repair: $split clock nets split"
  repair_reroute $start $start_nets ""
  write_db $::env(RESULTS_DIR)/5_3_repair_first.odb
  repair_extract $::env(RESULTS_DIR)/5_3_repair_first.odb $::env(RESULTS_DIR)/5_3_repair_first.spef
  repair_report "after the clock sink splits, extracted"
}

# Mend in up to MSC_REPAIR_FIX_PASSES passes, each on a new extraction
# A split on a setup path can leave the next path to the same register short,
# through the neighbouring operand bits (runs/route_seventh.rst).
for { set pass 1 } { $pass <= $::env(MSC_REPAIR_FIX_PASSES) } { incr pass } {
  if { $pass > 1 } {
    write_db $::env(RESULTS_DIR)/5_3_repair_fix.odb
    repair_extract $::env(RESULTS_DIR)/5_3_repair_fix.odb $::env(RESULTS_DIR)/5_3_repair_fix.spef
    repair_report "after pass [expr { $pass - 1 }] of the second round, extracted"
  }
  set hold_plan [hold_fix_plan $::env(MSC_REPAIR_FIX_HOLD_MARGIN)]
  puts "repair: [llength $hold_plan] pins short of the hold margin, extracted"
  set signal_plan [signal_split_plan]
  puts "repair: [llength [lindex $signal_plan 0]] load pins and [llength [lindex $signal_plan 1]] drivers\
    over the slew or capacitance limits, extracted"
  set setup_plan [setup_split_plan $::env(MSC_REPAIR_FIX_SETUP_MARGIN) $::env(MSC_REPAIR_FIX_SETUP_SLEW)]
  puts "repair: [llength [lindex $setup_plan 1]] slow drivers on paths short of the setup margin, extracted"
  if { [llength $hold_plan] == 0 && [llength [lindex $signal_plan 0]] == 0 && [llength [lindex $signal_plan 1]] == 0
       && [llength [lindex $setup_plan 1]] == 0 } {
    puts "repair: nothing left for pass $pass of the second round"
    break
  }
  set tag [expr { $pass == 1 ? "" : $pass }]
  lassign [repair_snapshot] start start_nets
  global_route -start_incremental
  set split [signal_split_apply $signal_plan sigfix$tag]
  puts "repair: $split signal nets split"
  set split [signal_split_apply $setup_plan setupfix$tag]
  puts "repair: $split signal nets on setup paths split"
  set padded [hold_pad_apply $hold_plan holdfix$tag]
  puts "repair: $padded pins padded for hold"
  repair_reroute $start $start_nets ""
}

# Delay the clock of registers still short of setup, on a new extraction
write_db $::env(RESULTS_DIR)/5_3_repair_skew.odb
repair_extract $::env(RESULTS_DIR)/5_3_repair_skew.odb $::env(RESULTS_DIR)/5_3_repair_skew.spef
repair_report "after the second round, extracted"
lassign [repair_snapshot] start start_nets
global_route -start_incremental
set delayed [skew_repair $::env(MSC_REPAIR_SKEW_MARGIN) $::env(MSC_REPAIR_CLOCK_SLEW) \
  {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}]
puts "repair: $delayed clock pins delayed"
if { $delayed > 0 } {
  repair_reroute $start $start_nets ""
} else {
  global_route -end_incremental
}

# Check every clock sink at typ after the round's last change
# Each step's reroutes and diodes can move wires of clock nets that an earlier
# step judged. Nets with a sink over MSC_REPAIR_CLOCK_SINK_LIMIT get one
# closing split, which no hold mending follows, and the round stops with an
# error if a sink stays over it.
for { set check 0 } { 1 } { incr check } {
  write_db $::env(RESULTS_DIR)/5_3_repair_clock.odb
  repair_extract $::env(RESULTS_DIR)/5_3_repair_clock.odb $::env(RESULTS_DIR)/5_3_repair_clock.spef
  lassign [clock_typ_check $::env(RESULTS_DIR)/5_3_repair_clock.odb $::env(RESULTS_DIR)/5_3_repair_clock.spef \
    $::env(MSC_REPAIR_CLOCK_SINK_LIMIT)] typ_over worst
  puts "repair: worst clock sink after the round [lindex $worst 1] at [lindex $worst 2] ns at typ,\
    [dict size $typ_over] over [format %.3f $::env(MSC_REPAIR_CLOCK_SINK_LIMIT)] ns"
  if { [dict size $typ_over] == 0 } {
    break
  }
  set clock_plan [clock_split_plan "" $typ_over]
  if { $check > 0 || [llength $clock_plan] == 0 } {
    error "repair: [dict size $typ_over] clock sinks over [format %.3f $::env(MSC_REPAIR_CLOCK_SINK_LIMIT)] ns at typ\
      that no further split mends"
  }
  lassign [repair_snapshot] start start_nets
  global_route -start_incremental
  set split [clock_split_apply $clock_plan clklast]
  puts "repair: $split clock nets split"
  repair_reroute $start $start_nets ""
}

# The repaired design is extracted and timed in the final report
