# Hand-off SDC check

foreach name {MSC_CHECK_STEP MSC_CHECK_MODE MSC_CHECK_CORNER MSC_VIEW_DIR PDK_ROOT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "check_views_sdc: $name is not set"
  }
}
set step $::env(MSC_CHECK_STEP)
set mode $::env(MSC_CHECK_MODE)
set corner $::env(MSC_CHECK_CORNER)
set views $::env(MSC_VIEW_DIR)
set view_sdc $views/melitaea_msc_$mode.sdc
set work $views/check
file mkdir $work
set block_file $work/sdc_block_${mode}_$corner.txt
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Interfaces under a budget, by the clock their budget counts from
set interfaces {
  link_*            {link_valid link_config link_data[*]}
  rpc_in_*          {rpc_in_*}
  cand_*            {cand_*}
  stat_*            {stat_*}
  test_mode/scan_en {test_mode scan_en}
  scan_in[0:6]      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  scan_in[7]        {scan_in[7]}
  scan_out[0:6]     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_out[7]       {scan_out[7]}
  rst_n/rpc_rst_n   {rst_n rpc_rst_n}
}

# Largest gap between the two sessions' reference pins, in ps
# The block times each corner against its own nearest register and the view against one
# register for all three, so their slacks differ by the arrival gap of the two reference
# pins. Each slack may differ by that gap, with 10% and 0.5 ps for the early and late
# arrivals around the mean, and a gap over 10 ps means that the view's pin is not at the mean.
set largest_gap 10.0

# Worst setup and hold slack through a port in ns, or "-" where it is not timed
# Recovery counts as setup and removal as hold. A port held by case analysis counts as
# untimed, because report_checks finds no path from it although its vertex keeps a slack.
proc port_slacks { port } {
  sta::find_requireds
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  if { $vertex == "" || [sta::pin_sim_logic_value $pin] in {0 1} } {
    return {- -}
  }
  set slacks {}
  foreach min_max {max min} {
    set path [sta::vertex_worst_slack_path $vertex $min_max]
    if { $path == "NULL" || $path == "" || abs([$path slack]) > 1e-3 } {
      lappend slacks -
    } else {
      lappend slacks [expr { [$path slack] * 1e9 }]
    }
  }
  return $slacks
}

proc read_corner { corner } {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $::cell_corners $corner].lib
  foreach macro $::macros {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $::sram_corners $corner].lib
  }
}

if { $step == "block" } {

  # Time the routed block as the sign-off does, one mode and one corner
  foreach name {MSC_CHECK_ODB} {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      error "check_views_sdc: $name is not set"
    }
  }
  read_corner $corner
  read_db $::env(MSC_CHECK_ODB)
  read_spef $views/melitaea_msc_$corner.spef
  unset -nocomplain ::env(MSC_TEST_FREE)
  set ::clock_tree_built 1
  read_sdc constraints/melitaea_msc_$mode.sdc
  puts "check_views_sdc: block read in $mode mode at $corner"

  # Find the view's reference pins in its SDC
  if { ![file exists $view_sdc] } {
    error "check_views_sdc: $view_sdc is missing"
  }
  set file [open $view_sdc r]
  set view_references {}
  foreach {- clock name} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
    dict set view_references $clock $name
  }
  close $file

  # Measure both sessions' reference pins against this corner's mean arrival
  set file [open $block_file w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.+)$} $key -> clock block_name
    if { ![dict exists $view_references $clock] } {
      error "check_views_sdc: $view_sdc has no reference pin for $clock"
    }
    set view_name [dict get $view_references $clock]
    set mean [lindex [::clock_arrival::measure $clock] 2]
    if { [dict size $mean] != 1 } {
      error "check_views_sdc: $clock has a mean arrival at [dict size $mean] corners"
    }
    set loaded [lindex [dict keys $mean] 0]
    set offsets {}
    foreach name [list $block_name $view_name] {
      set pin [get_pins $name]
      if { [llength $pin] != 1 } {
        error "check_views_sdc: $name finds [llength $pin] pins in the block"
      }
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend offsets [expr { ([dict get $rising $clock $loaded] - [dict get $mean $loaded]) * 1e12 }]
    }
    lassign $offsets block_offset view_offset
    puts $file [list reference $clock $block_name $block_offset $view_name $view_offset]
    puts [format "check_views_sdc: %s reference, block %s at %+.1f ps, view %s at %+.1f ps from the mean" \
      $clock $block_name $block_offset $view_name $view_offset]
  }

  # Write the slack of every port
  foreach port [get_ports *] {
    puts $file [list port [get_full_name $port] {*}[port_slacks $port]]
  }
  close $file
  puts "check_views_sdc: block slacks in $mode mode at $corner written to $block_file"

} elseif { $step == "view" } {

  # Make sure that no helper is loaded
  if { [info commands at_mean_arrival] != "" || [info commands mean_clock_arrival] != "" || [namespace exists ::clock_arrival] } {
    puts "check_views_sdc: FAIL the clock arrival helper is loaded before the view SDC is read"
    exit 1
  }
  foreach path [list $view_sdc $views/melitaea_msc.v $views/melitaea_msc_$corner.spef $block_file] {
    if { ![file exists $path] } {
      error "check_views_sdc: $path is missing"
    }
  }

  # Read the views alone
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  }
  read_corner $corner
  read_verilog $views/melitaea_msc.v
  link_design melitaea_msc
  read_spef $views/melitaea_msc_$corner.spef
  set failures {}
  proc fail { message } {
    lappend ::failures $message
  }

  # Read the view SDC and refuse any message it gives
  sta::redirect_string_begin
  set status [catch { read_sdc $view_sdc } message]
  set log [sta::redirect_string_end]
  set messages [regexp -all -line {^.*(WARNING|ERROR|Warning|Error).*$} $log]
  puts -nonewline $log
  if { $status } {
    fail "$view_sdc stops with: $message"
  }
  if { $messages } {
    fail "$view_sdc gives $messages warning or error lines"
  }
  if { [info commands at_mean_arrival] != "" || [namespace exists ::clock_arrival] } {
    fail "$view_sdc loads the clock arrival helper"
  }
  puts "check_views_sdc: $view_sdc read in $mode mode at $corner, $messages messages"

  # Check that each reference pin name finds exactly one pin in the netlist
  set file [open $view_sdc r]
  set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
  close $file
  if { [llength $names] == 0 } {
    fail "$view_sdc names no reference pin"
  }
  foreach words $names {
    regexp {\{([^\}]+)\}} $words -> name
    set found [get_pins -quiet $name]
    if { [llength $found] != 1 } {
      fail "reference pin $name finds [llength $found] pins in the netlist"
    } else {
      puts "check_views_sdc: reference pin $name found in the netlist"
    }
  }

  # Read the block's slacks
  set file [open $block_file r]
  set block_slacks {}
  while { [gets $file line] >= 0 } {
    if { [lindex $line 0] == "port" } {
      dict set block_slacks [lindex $line 1] [lrange $line 2 3]
    } elseif { [lindex $line 0] == "reference" } {
      lassign $line - clock block_name block_offset view_name view_offset
      set apart [expr { abs($view_offset - $block_offset) }]
      if { ![info exists gap] || $apart > $gap } {
        set gap $apart
      }
      puts [format "check_views_sdc: %s reference pins %.1f ps apart (block %+.1f, view %+.1f ps from the mean at %s)" \
        $clock [expr { $view_offset - $block_offset }] $block_offset $view_offset $corner]
    }
  }
  close $file
  if { [dict size $block_slacks] == 0 } {
    error "check_views_sdc: no port in $block_file"
  }
  if { ![info exists gap] } {
    error "check_views_sdc: no reference pin in $block_file"
  }
  if { $gap > $largest_gap } {
    fail [format "the reference pins are %.1f ps apart at %s, more than %.1f ps" $gap $corner $largest_gap]
  }
  set tolerance [expr { ($gap * 1.1 + 0.5) * 1e-3 }]

  # Compare every port of every interface
  set grouped {}
  set misses {}
  set rows {}
  dict for {interface patterns} $interfaces {
    set worst [dict create setup,block {} setup,view {} hold,block {} hold,view {}]
    set counts [dict create setup 0 hold 0]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      dict set grouped $name $interface
      if { ![dict exists $block_slacks $name] } {
        fail "$name is not a port of the block"
        continue
      }
      foreach check {setup hold} block_slack [dict get $block_slacks $name] view_slack [port_slacks $port] {
        if { ($block_slack == "-") != ($view_slack == "-") } {
          dict lappend misses "$interface $check timed in the [expr { $block_slack == "-" ? "view" : "block" }] only" $name
          continue
        }
        if { $block_slack == "-" } {
          continue
        }
        dict incr counts $check
        if { abs($view_slack - $block_slack) > $tolerance } {
          dict lappend misses [format "%s %s slack off by more than %.1f ps" $interface $check [expr { $tolerance * 1e3 }]] \
            [format "%s (view %.4f, block %.4f ns)" $name $view_slack $block_slack]
        }
        foreach side {block view} slack [list $block_slack $view_slack] {
          set least [dict get $worst $check,$side]
          if { $least == "" || $slack < $least } {
            dict set worst $check,$side $slack
          }
        }
      }
    }
    foreach check {setup hold} {
      set block_slack [dict get $worst $check,block]
      set view_slack [dict get $worst $check,view]
      if { $block_slack == "" } {
        lappend rows [list $interface $check - - - 0]
        continue
      }
      set difference [expr { $view_slack - $block_slack }]
      if { abs($difference) > $tolerance } {
        fail [format "%s %s: worst slack %.4f ns in the view, %.4f ns in the block" $interface $check $view_slack $block_slack]
      }
      lappend rows [list $interface $check [format %.4f $block_slack] [format %.4f $view_slack] \
        [format %+.1f [expr { $difference * 1e3 }]] [dict get $counts $check]]
    }
  }

  # Report the ports that differ, a few of each kind
  dict for {kind names} $misses {
    set count [llength $names]
    set more [expr { $count > 3 ? ", ..." : "" }]
    fail "$kind ($count [expr { $count == 1 ? "port" : "ports" }]: [join [lrange $names 0 2] {, }]$more)"
  }

  # Every port other than the clocks must belong to an interface
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name ni {clk rpc_clk} && ![dict exists $grouped $name] && [[sta::get_port_pin $port] vertices] != "" } {
      fail "$name belongs to no interface"
    }
  }
  dict for {name slacks} $block_slacks {
    if { $name ni {clk rpc_clk} && ![dict exists $grouped $name] && $slacks != {- -} } {
      fail "$name is timed in the block and missing from the view netlist"
    }
  }

  # Print the comparison
  puts [format "check_views_sdc: %-18s %-6s %10s %10s %14s %6s" Interface Check "Block ns" "View ns" "View-block ps" Ports]
  foreach row $rows {
    puts [format "check_views_sdc: %-18s %-6s %10s %10s %14s %6s" {*}$row]
  }
  foreach message $failures {
    puts "check_views_sdc: FAIL $message"
  }
  if { [llength $failures] } {
    puts [format "check_views_sdc: FAIL %s at %s, %d items, tolerance %.1f ps" $mode $corner [llength $failures] [expr { $tolerance * 1e3 }]]
    exit 1
  }
  puts [format "check_views_sdc: PASS %s at %s, every port within %.1f ps of the block" $mode $corner [expr { $tolerance * 1e3 }]]

} else {
  error "check_views_sdc: unknown step $step"
}
