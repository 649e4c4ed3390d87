# Layout pictures

# Read the database, which may lie in another build
# load_design reads from RESULTS_DIR, so that is pointed at the database's own folder.
source $::env(SCRIPTS_DIR)/load.tcl
set odb $::env(MSC_IMAGE_ODB)
if { [file dirname $odb] ne "." } {
  set ::env(RESULTS_DIR) [file dirname [file normalize $odb]]
}
load_design [file tail $odb] 2_floorplan.sdc
set block [ord::get_db_block]

set folder $::env(REPORTS_DIR)
if { [info exists ::env(MSC_IMAGE_DIR)] && $::env(MSC_IMAGE_DIR) ne "" } {
  set folder $::env(MSC_IMAGE_DIR)
}
file mkdir $folder
set prefix $folder/[file rootname [file tail $odb]]

# Save the view with a 64-color palette
# Qt writes 32-bit pixels, which makes a routed picture several times larger than needed.
proc save_picture { area file } {
  save_image -area $area -width 1500 $file
  exec magick $file -colors 64 PNG8:$file
  puts [format "Images: %s, %.0f kB" $file [expr { [file size $file] / 1024.0 }]]
}

# Name each unit's highlight group and legend color
# The selection draws the clock in yellow, so group 1 stays unused.
set groups {
  link_in          7 #8080ff "link_in"
  config_registers 6 #c040c0 "config_registers"
  window           2 #00ffff "window"
  lane_even        0 #00ff00 "lanes 0, 2, 4"
  lane_odd         5 #00a000 "lanes 1, 3, 5"
  rpc              3 #ff00ff "rpc"
  selector         4 #ff4040 "selector"
}

# Seed the units from the named cells
# Registers keep their RTL names, while synthesis leaves most gates unnamed.
set queue {}
foreach inst [$block getInsts] {
  if { ![regexp {^([a-z_]+)(?:\\\[(\d)\\\])?[./]} [$inst getName] -> name lane] } {
    continue
  }
  if { $name eq "lanes" } {
    set unit($inst) [expr { $lane % 2 ? "lane_odd" : "lane_even" }]
    lappend lanes($lane) $inst
  } elseif { [dict exists $groups $name] } {
    set unit($inst) $name
  } else {
    set unit($inst) other
  }
  lappend queue $inst
}

# Give every other cell the unit of the nearest seed
# The search follows signal nets of up to 32 pins, so reset, scan enable and clock
# nets do not carry one unit into another.
for { set i 0 } { $i < [llength $queue] } { incr i } {
  set inst [lindex $queue $i]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [info exists seen($net)] } {
      continue
    }
    set seen($net) 1
    set pins [$net getITerms]
    if { [$net getSigType] ne "SIGNAL" || [llength $pins] > 32 } {
      continue
    }
    foreach pin $pins {
      set next [$pin getInst]
      if { ![info exists unit($next)] } {
        set unit($next) $unit($inst)
        lappend queue $next
      }
    }
  }
}

# Highlight the standard cells by unit
set cells 0
foreach inst [array names unit] {
  if { $unit($inst) ne "other" && ![[$inst getMaster] isBlock] } {
    gui::highlight_inst [$inst getName] [lindex [dict get $groups $unit($inst)] 0]
    incr cells
  }
}
puts "Images: $cells of [llength [$block getInsts]] instances colored by unit"


# Name the macros and the lanes on the layout
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set text [string map {\\ "" .memory.memory "" .memory "" .fit_lane ""} [$inst getName]]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    add_label -position [list $x $y] \
      -anchor center -color white -size 14 $text
  }
}
foreach lane [array names lanes] {
  set xs {}
  set ys {}
  foreach inst $lanes($lane) {
    if { ![[$inst getMaster] isBlock] } {
      lappend xs [[$inst getBBox] xMin]
      lappend ys [[$inst getBBox] yMin]
    }
  }
  set x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -anchor center -color white -size 18 "lane $lane"
}

# Write the legend in a column east of the die
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [expr { $die_right + 520 }] $die_top]
set x [expr { $die_right + 40 }]
set y [expr { $die_top - 60 }]
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

# Select the clock nets once they are routed
# Before routing the selection draws every clock net as a fan of flight lines.
if { $routed } {
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      gui::selection_add_net [$net getName]
    }
  }
}

set legend [list [file tail $odb] white]
foreach {name group color text} $groups {
  lappend legend $text $color
}
lappend legend "other cells" #a0a0a0 "SRAM macros" white
if { $routed } {
  lappend legend "clock nets" #ffff80 "signal wiring" #707070
}
foreach {text color} $legend {
  add_label -position [list $x $y] -anchor "left center" -color $color -size 22 $text
  set y [expr { $y - 70 }]
}

# Show cells, clock and signal wiring, without the power grid
# The routing layers are drawn grey, so the unit colors and the clock stand out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    gui::set_display_controls "Layers/[$layer getName]" color #707070
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_picture $area ${prefix}_units.png

# Save the placement density, and on a routed database the routing congestion
# Both maps are drawn over the macros alone, which keeps the files small.
gui::clear_highlights -1
gui::clear_selections
gui::clear_labels
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement rebuild
save_picture $area ${prefix}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
if { $routed } {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_picture $area ${prefix}_congestion.png
}

# Save one SRAM pin edge, with the macro diodes and the tie cells of the SRAM
# pins highlighted (flow/macro_diodes.tcl)
# The edge is lane 3's coefficient SRAM's, whose pins and read registers stand
# closest together; MSC_IMAGE_PIN_EDGE may name another macro.
set edge_macro {lanes\[3\].fit_lane.memory.memory}
if { [info exists ::env(MSC_IMAGE_PIN_EDGE)] && $::env(MSC_IMAGE_PIN_EDGE) ne "" } {
  set edge_macro $::env(MSC_IMAGE_PIN_EDGE)
}
set macro [$block findInst $edge_macro]
if { $macro ne "NULL" } {
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set box [$macro getBBox]
  set pins_down [expr { [$macro getOrient] eq "R0" }]
  set x0 [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set edge [ord::dbu_to_microns [expr { $pins_down ? [$box yMin] : [$box yMax] }]]
  set edge_area [list [expr { $x0 - 240 }] [expr { $edge - 60 }] $x0 [expr { $edge + 60 }]]
  set diodes 0
  set ties 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master eq $::env(MSC_DIODE_CELL) } {
      gui::highlight_inst [$inst getName] 2
      incr diodes
    } elseif { [string match sg13g2_tie* $master] && [$inst getPlacementStatus] eq "FIRM" } {
      gui::highlight_inst [$inst getName] 3
      incr ties
    }
  }
  set lx [expr { [lindex $edge_area 0] + 4 }]
  set ly [expr { [lindex $edge_area 3] - 6 }]
  foreach {text color} [list "[file tail $odb], pin edge of $edge_macro" white \
      "antenna diodes ($diodes)" #00ffff "tie cells fixed at SRAM pins ($ties)" #ff00ff] {
    add_label -position [list $lx $ly] -anchor "left center" -color $color -size 12 $text
    set ly [expr { $ly - 6 }]
  }
  save_picture $edge_area ${prefix}_pin_edge.png
} else {
  puts "Images: no macro $edge_macro, so no pin edge picture"
}
