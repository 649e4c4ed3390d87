# Antenna diodes at the SRAM macros and the input ports
#
# The router's antenna check reads the macros' LEF, not the metal and gates
# inside them. Measured on the GDS with the macros' own layout, an address
# net of a fit lane SRAM reached 254 on Metal2 and another 237 on Metal4
# against the limit of 200, summed up the layers, with repair_antennas run.
# A driver or diode protects a gate only from the metal level that joins it,
# and a macro's driver may join its output pin only through the macro's own
# upper metal. So every macro input pin gets a diode beside it, and every
# gate that a macro output drives gets one beside that gate. The block's
# input ports reach wiring of the chip that no check of the block sees, so
# every gate that an input port drives gets one too, as near as the rows at
# the block's edge allow: on the eighth pass five port nets reached ratios of
# 200.0 to 205.0 without. A pin whose net
# a tie cell drives within reach needs none: the tie cell's drain is that
# diode. A diode already on the net within reach counts.
#
# msc_macro_diodes adds the missing diodes, placed but not legalized, and
# returns them. msc_macro_diode_misses lists what still lacks one, for the
# own check of the final database (flow/check_macro_diodes.tcl).

# Reach in um, Manhattan distance from the pin's centre to the diode's centre
proc msc_diode_settings { } {
  foreach name {MSC_DIODE_CELL MSC_DIODE_PIN_REACH MSC_DIODE_GATE_REACH MSC_MACRO_HALO} {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      error "macro diodes: $name is not set"
    }
  }
  set master [[ord::get_db] findMaster $::env(MSC_DIODE_CELL)]
  if { $master == "NULL" } {
    error "macro diodes: no master $::env(MSC_DIODE_CELL)"
  }
  return [list $master [ord::microns_to_dbu $::env(MSC_DIODE_PIN_REACH)] \
    [ord::microns_to_dbu $::env(MSC_DIODE_GATE_REACH)] [ord::microns_to_dbu $::env(MSC_MACRO_HALO)]]
}

proc msc_box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Distance from a point to the nearest diode on the net, or -1 without one
proc msc_nearest_diode { net x y } {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] != "CORE_ANTENNACELL" } {
      continue
    }
    lassign [msc_box_center [$inst getBBox]] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Distance from a site's pin to its nearest protection: a diode on the net,
# or the tie cell that drives it, or -1 without either
proc msc_site_protection { site } {
  lassign $site kind net x y iterm sx sy reach tie
  set best [msc_nearest_diode $net $x $y]
  if { $tie != "NULL" } {
    lassign [msc_box_center [$tie getBBox]] tx ty
    set distance [expr { abs($tx - $x) + abs($ty - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Driver of a net, as an instance term, or NULL
proc msc_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Every pin that needs a diode: kind, net, pin centre, the instance term and
# the spot just outside the macro for a macro pin
# Kinds: macro_input (a macro's input pin), macro_load (a gate driven by a
# macro output), tie (a macro input driven by a tie cell, which needs no diode)
proc msc_diode_sites { } {
  lassign [msc_diode_settings] master pin_reach gate_reach halo
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      lassign [msc_box_center [$iterm getBBox]] x y
      if { [$iterm isInputSignal] } {
        set driver [msc_net_driver $net]
        set kind macro_input
        set tie NULL
        if { $driver != "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]] } {
          set kind tie
          set tie [$driver getInst]
        }
        # Spot just outside the macro's edge nearest the pin, centred on the pin
        # The pin edges face the logic without a halo (flow/macros.tcl); a closed
        # side has the halo.
        set width [$master getWidth]
        set height [$master getHeight]
        set edges [list [list [expr { $x - [$macro xMin] }] [expr { [$macro xMin] - $halo - $width }] \
                              [expr { $y - $height / 2 }]] \
                        [list [expr { [$macro xMax] - $x }] [expr { [$macro xMax] + $halo }] \
                              [expr { $y - $height / 2 }]] \
                        [list [expr { $y - [$macro yMin] }] [expr { $x - $width / 2 }] \
                              [expr { [$macro yMin] - $height }]] \
                        [list [expr { [$macro yMax] - $y }] [expr { $x - $width / 2 }] [$macro yMax]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - sx sy
        lappend sites [list $kind $net $x $y $iterm $sx $sy $pin_reach $tie]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if { $load_inst == $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]
               || [[$load_inst getMaster] getType] == "CORE_ANTENNACELL" } {
            continue
          }
          lassign [msc_box_center [$load getBBox]] lx ly
          lassign [$load_inst getLocation] sx sy
          lappend sites [list macro_load $net $lx $ly $load $sx $sy $gate_reach NULL]
        }
      }
    }
  }
  # Gates driven by the block's input ports, which reach the chip's wiring,
  # unless MSC_DIODE_PORTS is 0
  if { [info exists ::env(MSC_DIODE_PORTS)] && $::env(MSC_DIODE_PORTS) == 0 } {
    return $sites
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { ![$load isInputSignal] || [[$load_inst getMaster] isBlock]
           || [[$load_inst getMaster] getType] == "CORE_ANTENNACELL" } {
        continue
      }
      lassign [msc_box_center [$load getBBox]] lx ly
      lassign [$load_inst getLocation] sx sy
      lappend sites [list port_load $net $lx $ly $load $sx $sy $gate_reach NULL]
    }
  }
  return $sites
}

# Add the missing diodes and return them, placed at their spots
# A diode that a repair left on the driver's side of a new buffer, within reach,
# joins its pin's new net instead; a tie cell out of reach moves to its pin's
# spot. Both are returned too, as cells whose nets changed. The nets that a
# moved diode left and joined are added to ::msc_diode_nets, and each new
# diode's pin to ::msc_diode_targets, for msc_fix_diodes.
# The caller legalizes them and connects their supplies.
proc msc_macro_diodes { prefix } {
  lassign [msc_diode_settings] master pin_reach gate_reach halo
  if { ![info exists ::msc_diode_nets] } {
    set ::msc_diode_nets {}
  }
  set ::msc_diode_targets {}
  set block [ord::get_db_block]
  set added {}
  set moved {}
  set counts [dict create macro_input 0 macro_load 0 tie 0 port_load 0]
  # Diodes of this procedure left on a net without a macro pin or a gate that
  # needs one, where a repair buffered the net between the diode and its pin
  # The router's own antenna diodes stay on their nets.
  set sites [msc_diode_sites]
  set served {}
  foreach site $sites {
    dict set served [lindex $site 1] 1
  }
  set orphans {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master || ![string match msc_diode* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" || ![dict exists $served $net] } {
      lappend orphans $inst
    }
  }
  set rehomed 0
  foreach site $sites {
    lassign $site kind net x y iterm sx sy reach tie
    dict incr counts $kind
    set distance [msc_site_protection $site]
    if { $distance >= 0 && $distance <= $reach } {
      continue
    }
    # The nearest orphan diode within reach joins the pin's net
    set best {}
    set index 0
    foreach orphan $orphans {
      lassign [msc_box_center [$orphan getBBox]] ox oy
      set gap [expr { abs($ox - $x) + abs($oy - $y) }]
      if { $gap <= $reach && ($best == {} || $gap < [lindex $best 0]) } {
        set best [list $gap $index]
      }
      incr index
    }
    if { $best != {} } {
      set orphan [lindex $orphans [lindex $best 1]]
      set orphans [lreplace $orphans [lindex $best 1] [lindex $best 1]]
      lappend ::msc_diode_nets [[$orphan findITerm A] getNet] $net
      [$orphan findITerm A] disconnect
      [$orphan findITerm A] connect $net
      lappend moved $orphan
      incr rehomed
      continue
    }
    if { $kind == "tie" } {
      $tie setLocation $sx $sy
      $tie setPlacementStatus PLACED
      lappend moved $tie
      continue
    }
    set diode [msc_new_diode $prefix $net]
    $diode setLocation $sx $sy
    $diode setPlacementStatus PLACED
    lappend added $diode
    lappend ::msc_diode_targets [list $diode $kind $x $y $iterm]
  }
  puts "macro diodes: [dict get $counts macro_input] macro input pins driven by logic,\
    [dict get $counts tie] by tie cells, [dict get $counts macro_load] gates driven by macro outputs,\
    [dict get $counts port_load] gates driven by input ports;\
    [llength $added] diodes added, $rehomed left by a repair moved to their pins' new nets,\
    [expr { [llength $moved] - $rehomed }] tie cells moved to their pins"
  return [concat $added $moved]
}

# Pins still without a diode or tie cell within reach, with the nearest distance in um
# A gate that an input port drives is counted (port_far) but not listed: near
# the block's edge the input cells fill the rows, and some diodes stand farther
# off; the strict antenna check measures those nets.
proc msc_macro_diode_misses { } {
  set misses {}
  set worst [dict create macro_input 0 macro_load 0 tie 0 port_load 0]
  set counts [dict create macro_input 0 macro_load 0 tie 0 port_load 0 port_far 0]
  foreach site [msc_diode_sites] {
    lassign $site kind net x y iterm sx sy reach tie
    dict incr counts $kind
    set distance [msc_site_protection $site]
    if { $distance >= 0 && $distance > [dict get $worst $kind] } {
      dict set worst $kind $distance
    }
    if { $distance < 0 || $distance > $reach } {
      if { $kind == "port_load" } {
        dict incr counts port_far
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend misses [list $kind $name [$net getName] \
        [expr { $distance < 0 ? "none" : [format %.1f [ord::dbu_to_microns $distance]] }]]
    }
  }
  return [list $counts $worst $misses]
}

# Mark the sites of a row from x0 to x1 (dbu) as taken
proc msc_mark { taken_name row x0 x1 } {
  upvar $taken_name taken
  set box [$row getBBox]
  set origin [$box xMin]
  set width [[$row getSite] getWidth]
  set first [expr { max(0, ($x0 - $origin) / $width) }]
  set last [expr { min([$row getSiteCount] - 1, ($x1 - $origin + $width - 1) / $width - 1) }]
  set used [dict get $taken $row]
  for { set i $first } { $i <= $last } { incr i } {
    dict set used $i 1
  }
  dict set taken $row $used
}

# Macro input pins in a clock network, as a dict of instance terms
# The clock tree builder stops on a diode among a clock net's sinks (a crash in
# its latency balancing, after ODB-0047 on the diode), so these pins get their
# diodes only once the tree is built. Stops when no macro has a clock pin,
# which means that no clock is defined.
proc msc_macro_clock_iterms { } {
  set clock_iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
      if { [sta::is_clock $pin] } {
        dict set clock_iterms [sta::sta_to_db_pin $pin] 1
      }
    }
  }
  if { [dict size $clock_iterms] == 0 } {
    error "macro diodes: no macro clock pin found, so no clock is defined"
  }
  return $clock_iterms
}

# Before global placement: a diode for each macro input pin driven by logic,
# clock pins aside, and the tie cell of each tied one, fixed in the rows against the macro's pin
# edge, each at the free site nearest its pin
# The read registers are pulled to the same edge after global placement
# (flow/read_flops.tcl), and legalizing the diodes after them left some 85 um
# from their pins. Fixed first, they keep their sites, and the placer and the
# legalizer place the rest around them. Returns the cells placed.
proc msc_macro_pin_cells { prefix rows_deep } {
  lassign [msc_diode_settings] master pin_reach gate_reach halo
  set block [ord::get_db_block]
  set taken [msc_taken_sites]

  # Requests: the pin, its cell, and the rows against the macro's nearest edge
  set clock_iterms [msc_macro_clock_iterms]
  set placed {}
  set diodes 0
  set ties 0
  foreach site [msc_diode_sites] {
    lassign $site kind net x y iterm sx sy reach tie
    if { $kind == "port_load" || [dict exists $clock_iterms $iterm] } {
      continue
    }
    # A register that a macro output drives directly is moved in front of its
    # pin after global placement (flow/read_flops.tcl), so its diode is fixed
    # at that pin. Other gates get theirs once placed (msc_macro_diodes).
    if { $kind == "macro_load" } {
      if { ![[[$iterm getInst] getMaster] isSequential] } {
        continue
      }
      set iterm [msc_net_driver $net]
      lassign [msc_box_center [$iterm getBBox]] x y
    }
    set rows [msc_edge_rows [[$iterm getInst] getBBox] $y $rows_deep]
    set cell_master [expr { $kind == "tie" ? [$tie getMaster] : $master }]
    set slot [msc_nearest_slot taken $rows $x $y $cell_master]
    if { $slot == {} } {
      puts "macro diodes: no free site beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if { $kind == "tie" } {
      set cell $tie
      incr ties
    } else {
      set cell [msc_new_diode $prefix $net]
      incr diodes
    }
    msc_fix_cell taken $cell {*}[lrange $slot 1 2]
    lappend placed $cell
  }
  puts "macro diodes: $diodes diodes and $ties tie cells fixed beside their macro pins,\
    [dict size $clock_iterms] clock pins left for after the clock tree"
  return $placed
}

# Sites taken, as a dict of rows to dicts of site indexes, by the fixed cells
# (FIRM, LOCKED or COVER) and the hard blockages, and with clock_cells set by
# every cell with a pin on a clock net too
proc msc_taken_sites { { clock_cells 0 } } {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set taken {}
  foreach row $rows {
    dict set taken $row {}
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      lappend obstacles [$inst getBBox]
    } elseif { $clock_cells } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
          lappend obstacles [$inst getBBox]
          break
        }
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach box $obstacles {
    foreach row $rows {
      set rbox [$row getBBox]
      if { [$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]
           && [$box xMin] < [$rbox xMax] && [$box xMax] > [$rbox xMin] } {
        msc_mark taken $row [$box xMin] [$box xMax]
      }
    }
  }
  return $taken
}

# The rows_deep rows against the edge of a macro nearest a pin at height y,
# overlapping the macro in x, nearest first
proc msc_edge_rows { macro y rows_deep } {
  set below [expr { $y - [$macro yMin] < [$macro yMax] - $y }]
  set near {}
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if { [$rbox xMax] <= [$macro xMin] || [$rbox xMin] >= [$macro xMax] } {
      continue
    }
    if { $below && [$rbox yMax] <= [$macro yMin] } {
      lappend near [list [expr { [$macro yMin] - [$rbox yMax] }] $row]
    } elseif { !$below && [$rbox yMin] >= [$macro yMax] } {
      lappend near [list [expr { [$rbox yMin] - [$macro yMax] }] $row]
    }
  }
  set rows {}
  foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr { $rows_deep - 1 }]] {
    lappend rows [lindex $entry 1]
  }
  return $rows
}

# The rows whose middle lies within rows_deep row heights of y, nearest first
proc msc_near_rows { x y rows_deep } {
  set near {}
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    set dy [expr { abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y) }]
    if { $dy <= $rows_deep * ([$rbox yMax] - [$rbox yMin]) } {
      lappend near [list $dy $row]
    }
  }
  set rows {}
  foreach entry [lsort -integer -index 0 $near] {
    lappend rows [lindex $entry 1]
  }
  return $rows
}

# Nearest free run of sites for a master in the given rows, by Manhattan
# distance from (x, y) to the cell's centre: {cost row first_site}, or {}
proc msc_nearest_slot { taken_name rows x y cell_master } {
  upvar $taken_name taken
  set best {}
  foreach row $rows {
    set rbox [$row getBBox]
    set origin [$rbox xMin]
    set site_width [[$row getSite] getWidth]
    set count [expr { ([$cell_master getWidth] + $site_width - 1) / $site_width }]
    set used [dict get $taken $row]
    set dy [expr { abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y) }]
    if { $best != {} && $dy >= [lindex $best 0] } {
      continue
    }
    set centre [expr { ($x - $origin) / $site_width - $count / 2 }]
    for { set step 0 } { $step < 400 } { incr step } {
      if { $best != {} && $dy + ($step - 1) * $site_width > [lindex $best 0] } {
        break
      }
      foreach first [list [expr { $centre - $step }] [expr { $centre + $step }]] {
        if { $first < 0 || $first + $count > [$row getSiteCount] } {
          continue
        }
        set free 1
        for { set i $first } { $i < $first + $count } { incr i } {
          if { [dict exists $used $i] } {
            set free 0
            break
          }
        }
        if { $free } {
          set cx [expr { $origin + $first * $site_width + $count * $site_width / 2 }]
          set cost [expr { abs($cx - $x) + $dy }]
          if { $best == {} || $cost < [lindex $best 0] } {
            set best [list $cost $row $first]
          }
        }
      }
    }
  }
  return $best
}

# Fix a cell at a row's site, in the row's orientation, and mark its sites taken
proc msc_fix_cell { taken_name cell row first } {
  upvar $taken_name taken
  set rbox [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x0 [expr { [$rbox xMin] + $first * $site_width }]
  msc_mark taken $row $x0 [expr { $x0 + [[$cell getMaster] getWidth] }]
  $cell setOrient [$row getOrient]
  $cell setLocation $x0 [$rbox yMin]
  $cell setPlacementStatus FIRM
}

# A new diode on a net, with a name not yet taken
proc msc_new_diode { prefix net } {
  lassign [msc_diode_settings] master
  set block [ord::get_db_block]
  set index 0
  if { [info exists ::msc_diode_index($prefix)] } {
    set index $::msc_diode_index($prefix)
  }
  while { [$block findInst ${prefix}_$index] != "NULL" } {
    incr index
  }
  set ::msc_diode_index($prefix) [expr { $index + 1 }]
  set diode [odb::dbInst_create $block $master ${prefix}_$index]
  [$diode findITerm A] connect $net
  return $diode
}

# Fix the diodes that msc_macro_diodes added at the free sites nearest their
# pins, in the edge_rows rows against a macro's pin edge or, for a gate, in the
# rows within near_rows row heights of it
# The sites are free of fixed cells only: the detailed placement that follows
# moves the placed cells that they overlap, so each diode keeps its site. The
# gates are locked first, so that they keep theirs too. With clock_cells set,
# no diode is put on a cell of a clock net, which then stays where it is.
proc msc_fix_diodes { edge_rows near_rows { clock_cells 0 } } {
  # The gates keep their sites while their diodes are placed beside them
  set ::msc_locked_gates {}
  foreach target $::msc_diode_targets {
    lassign $target diode kind x y iterm
    set gate [$iterm getInst]
    if { $kind in {macro_load port_load} && [$gate getPlacementStatus] == "PLACED" } {
      $gate setPlacementStatus LOCKED
      lappend ::msc_locked_gates $gate
    }
  }
  set taken [msc_taken_sites $clock_cells]
  set fixed 0
  foreach target $::msc_diode_targets {
    lassign $target diode kind x y iterm
    if { $kind == "macro_input" } {
      set rows [msc_edge_rows [[$iterm getInst] getBBox] $y $edge_rows]
    } else {
      set rows [msc_near_rows $x $y $near_rows]
    }
    set slot [msc_nearest_slot taken $rows $x $y [$diode getMaster]]
    if { $slot == {} } {
      puts "macro diodes: no free site for [$diode getName], left to the legalizer"
      continue
    }
    msc_fix_cell taken $diode {*}[lrange $slot 1 2]
    incr fixed
  }
  puts "macro diodes: $fixed diodes fixed at the sites nearest their pins,\
    [llength $::msc_locked_gates] gates locked until msc_unlock_gates"
  return $fixed
}

# Release the gates that msc_fix_diodes locked, after the detailed placement
proc msc_unlock_gates { } {
  foreach gate $::msc_locked_gates {
    $gate setPlacementStatus PLACED
  }
  set ::msc_locked_gates {}
}
