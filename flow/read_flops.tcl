# SRAM read registers

# Move each read register in front of its DOUT pin, for detailed placement to legalize
# Clock-to-output at the slow corner leaves about 1.3 ns for the wire to these flops, which
# are found at DOUT or up to three gates behind it. Flops in a fence stay where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

proc flops_behind { net depth } {
  set flops {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if { ![$load isInputSignal] } {
      continue
    }
    if { [[$inst getMaster] isSequential] } {
      lappend flops $inst
    } elseif { $depth > 0 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend flops {*}[flops_behind [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $flops
}

foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  if { [$macro getOrient] == "R0" } {
    set y [expr { [$box yMin] - [$site getHeight] }]
  } else {
    set y [$box yMax]
  }
  set moved {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x
    foreach flop [flops_behind [$iterm getNet] 3] {
      if { [$flop getGroup] != "NULL" || [dict exists $moved $flop] } {
        continue
      }
      set x [expr { $pin_x - [[$flop getMaster] getWidth] / 2 }]
      set x [expr { max([$box xMin], min([$box xMax] - [[$flop getMaster] getWidth], $x)) }]
      set x [expr { [$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth] }]
      $flop setLocation $x $y
      dict set moved $flop 1
    }
  }
  puts [format "Read flops: %3d moved to the pins of %s" [dict size $moved] [$macro getName]]
}

# Stitch the scan chains by location once the flops have their places
if { [file exists flow/scan_stitch.tcl] } {
  source flow/scan_stitch.tcl
}
