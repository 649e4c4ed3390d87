# Layout targets outside signoff

set target_odb $::env(MSC_TARGET_ODB)
set floorplan_odb $::env(MSC_FLOORPLAN_ODB)
set eco_leaves $::env(MSC_ECO_LEAVES)
set script_dir [file dirname [info script]]
set openroad {openroad -no_init -no_splash -threads 4 -exit}
set clocks {clk rpc_clk}
set corners {slow typ fast}
# The ECO revision's own targets allow its new flops up to the kit's fanout limit
set eco_leaf_limit 6
if {[info exists ::env(MSC_ECO_LEAF_LIMIT)]} {
  set eco_leaf_limit $::env(MSC_ECO_LEAF_LIMIT)
}
set leaf_limit 32

set rows {}
set failures 0
proc add_row {item corner measured target result} {
  global rows failures
  lappend rows [list $item $corner $measured $target $result]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts "targets: $item[expr {$corner eq "-" ? "" : " at $corner"}]: $measured, $result"
}

# Run an OpenROAD script in a session of its own, with extra environment
# Returns the exit status and the output.
proc run_session {script environment} {
  global openroad
  set settings [lmap {name value} $environment {string cat $name = $value}]
  set status [catch {exec env {*}$settings {*}$openroad $script 2>@1} output]
  return [list $status $output]
}

foreach {label file} [list database $target_odb floorplan $floorplan_odb] {
  if {![file exists $file]} {
    add_row "Input $label" - "$file is missing" exists FAIL
  }
}

# Utilization, outline and the other floorplan targets
# flow/check_floorplan.tcl judges them, and its figures are taken into the table.
if {[file exists $target_odb] && [file exists $floorplan_odb]} {
  puts "targets: running flow/check_floorplan.tcl"
  lassign [run_session flow/check_floorplan.tcl [list MSC_FLOORPLAN_ODB $floorplan_odb \
    MSC_PLACED_ODB $target_odb MSC_FLOW_CONFIG $::env(MSC_FLOW_CONFIG)]] status output
  set check_failures [regexp -all -line {^check_floorplan: FAIL (.*)$} $output]
  foreach line [split $output \n] {
    if {[string match "check_floorplan: FAIL*" $line]} {
      puts "targets:   $line"
    }
  }
  if {[regexp -line {^check_floorplan: utilization at the floorplan ([0-9.]+)%} $output -> utilization]} {
    set result [expr {[regexp -line {^check_floorplan: FAIL utilization} $output] ? "FAIL" : "PASS"}]
    add_row "Utilization at the floorplan" - "$utilization%" "48% within 1 point" $result
  } else {
    add_row "Utilization at the floorplan" - "not reported" "48% within 1 point" FAIL
  }
  if {[regexp -line {^check_floorplan: die ([0-9.]+) x ([0-9.]+) um, height/width ([0-9.]+)} $output \
         -> width height ratio]} {
    set result [expr {[regexp -line {^check_floorplan: FAIL die height/width} $output] ? "FAIL" : "PASS"}]
    add_row "Die height/width" - "$ratio ($width x $height um)" "exactly 1.3" $result
  } else {
    add_row "Die height/width" - "not reported" "exactly 1.3" FAIL
  }
  set result [expr {$status == 0 && [regexp -line {^check_floorplan: PASS$} $output] ? "PASS" : "FAIL"}]
  add_row "Floorplan and scan check" - "$check_failures failures" "no failure" $result
}

# Read the database for the clock structure and the ECO leaves
if {![file exists $target_odb]} {
  add_row "Clock tree and arrivals" - "no database" "measured" FAIL
  add_row "ECO leaves" - "no database" "at most $eco_leaf_limit sinks" FAIL
} else {
  read_db $target_odb
  set block [ord::get_db_block]

  # Trace each clock from its port through buffers, inverters and clock gates
  # Before clock tree synthesis one net drives nearly every register, so a
  # clock counts as built when no net drives more than leaf_limit clock pins.
  set built 1
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      add_row "Clock tree $clock" - "no port" built FAIL
      set built 0
      continue
    }
    set nets [list [list [$port getNet] 0]]
    set seen {}
    set buffers 0
    set sinks 0
    set levels 0
    set widest 0
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set net_sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1")} {
          incr net_sinks
          continue
        }
        set next_depth $depth
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [$master getName]]} {
          incr buffers
          incr next_depth
        }
        set levels [expr {max($levels, $next_depth)}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $next_depth]
          }
        }
      }
      incr sinks $net_sinks
      set widest [expr {max($widest, $net_sinks)}]
    }
    set result [expr {$buffers > 0 && $widest <= $leaf_limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      set built 0
    }
    add_row "Clock tree $clock" - "$buffers buffers, $levels levels, $sinks sinks, widest net $widest" \
      "built, no net over $leaf_limit sinks" $result
  }

  # Insertion delay and skew at every corner, in one session per corner
  # Each corner is loaded alone, as signoff loads it. The figures are reported
  # here, and signoff holds the clocks to its own limits.
  if {!$built} {
    add_row "Clock arrivals" - "not measured before the clock tree" "measured" FAIL
  } else {
    foreach corner $corners {
      puts "targets: measuring clock arrivals at $corner"
      lassign [run_session $script_dir/clock_arrivals.tcl [list MSC_TARGET_ODB $target_odb MSC_CORNER $corner \
        MSC_PDK_ROOT $::env(MSC_PDK_ROOT) MSC_PLATFORM_DIR $::env(MSC_PLATFORM_DIR) \
        MSC_SDC $::env(MSC_SDC)]] status output
      foreach clock $clocks {
        set pattern "^clock_arrivals: clock $clock corner $corner sinks (\\d+) without (\\d+) parasitics (\\S+)\
          min (\\S+) mean (\\S+) max (\\S+) skew (\\S+)$"
        if {$status == 0 && [regexp -line $pattern $output -> sinks missing parasitics low mean high skew]} {
          set result [expr {$missing == 0 ? "REPORTED" : "FAIL"}]
          add_row "Insertion delay $clock" $corner \
            [format "%.3f to %.3f ns, mean %.3f, %d sinks, %s" $low $high $mean $sinks $parasitics] \
            "judged by signoff" $result
          add_row "Skew $clock" $corner [format "%.3f ns" $skew] "judged by signoff" $result
          if {$missing} {
            puts "targets:   $missing clock pins of $clock have no arrival at $corner"
          }
        } else {
          puts [join [lrange [split $output \n] end-10 end] \n]
          add_row "Clock arrivals $clock" $corner "not measured (status $status)" "measured" FAIL
        }
      }
    }
  }

  # Fanout of the leaves named for the ECO flops
  # The file names one leaf a line in its first column, by its clock net or by
  # the buffer that drives it. Its header line (Leaf) and # comments are skipped.
  if {![file exists $eco_leaves]} {
    add_row "ECO leaves" - "$eco_leaves is missing" "at most $eco_leaf_limit sinks" FAIL
  } else {
    set file [open $eco_leaves]
    set names {}
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*([^#\s]+)} $line -> name] && $name ne "Leaf"} {
        lappend names $name
      }
    }
    close $file
    if {[llength $names] == 0} {
      add_row "ECO leaves" - "$eco_leaves names no leaf" "at most $eco_leaf_limit sinks" FAIL
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getFirstOutput] ne "NULL"} {
          set net [[$inst getFirstOutput] getNet]
        }
      }
      if {$net eq "NULL"} {
        add_row "ECO leaf $name" - "not found" "at most $eco_leaf_limit sinks" FAIL
        continue
      }
      set fanout 0
      foreach iterm [$net getITerms] {
        incr fanout [$iterm isInputSignal]
      }
      set result [expr {$fanout <= $eco_leaf_limit ? "PASS" : "FAIL"}]
      add_row "ECO leaf $name" - "$fanout sinks" "at most $eco_leaf_limit sinks" $result
    }
  }
}

# Print the table
set widths {0 0 0 0 0}
set header {Item Corner Measured Target Result}
foreach row [linsert $rows 0 $header] {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set format [join [lmap width $widths {string cat "%-" $width "s"}] "  "]
puts ""
puts "targets: [file tail $target_odb]"
puts [format $format {*}$header]
puts [format $format {*}[lmap width $widths {string repeat - $width}]]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
if {$failures} {
  puts "targets: FAIL, $failures items"
  exit 1
}
puts "targets: PASS"
