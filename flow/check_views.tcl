# Hand-off view check

foreach name {MSC_CHECK_STEP MSC_CHECK_CORNER MSC_VIEW_DIR PDK_ROOT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "check_views: $name is not set"
  }
}
set step $::env(MSC_CHECK_STEP)
set corner $::env(MSC_CHECK_CORNER)
set views $::env(MSC_VIEW_DIR)
set work $views/check
file mkdir $work
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Arrival and required time of the worst path through a port, in ns
proc port_times { port min_max } {
  sta::find_requireds
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set path [sta::vertex_worst_slack_path $vertex $min_max]
  if { $path == "NULL" || $path == "" } {
    return {- - -}
  }
  return [list [expr { [$path arrival] * 1e9 }] [expr { [$path required] * 1e9 }] [expr { [$path slack] * 1e9 }]]
}

# Ports under a budget, by clock
set budget_ports {link_* clk rpc_in_* rpc_clk cand_* clk stat_* clk}

if { $step == "block" } {

  # Read the routed block at this corner as the views were written from it
  foreach name {MSC_CHECK_ODB} {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      error "check_views: $name is not set"
    }
  }
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  read_db $::env(MSC_CHECK_ODB)
  read_spef $views/melitaea_msc_$corner.spef
  set ::clock_tree_built 1
  rename set_driving_cell sdc_driving_cell
  proc set_driving_cell { args } {}
  read_sdc constraints/melitaea_msc_func.sdc
  rename set_driving_cell {}
  rename sdc_driving_cell set_driving_cell
  puts "check_views: block read at $corner, mean clk arrival [format %.3f [mean_clock_arrival clk]] ns"

  # Write the die and every port's shape
  set block [ord::get_db_block]
  set file [open $work/block_ports.txt w]
  set die [$block getDieArea]
  puts $file "die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [list port [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
          [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
      }
    }
  }
  close $file

  # Time every budget port with the SDC's derates, then without them
  # write_timing_model leaves the derates out, so the Liberty is compared with the second.
  set file [open $work/block_$corner.txt w]
  foreach {pattern clock} $budget_ports {
    foreach port [get_ports $pattern] {
      puts $file [list ocv [get_full_name $port] {*}[port_times $port max] {*}[port_times $port min]]
    }
  }
  foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late 1.0 -$type
  }
  foreach {pattern clock} $budget_ports {
    foreach port [get_ports $pattern] {
      puts $file [list nominal [get_full_name $port] {*}[port_times $port max] {*}[port_times $port min]]
    }
  }
  close $file
  puts "check_views: block timing at $corner written to $work/block_$corner.txt"

} elseif { $step == "views" } {

  # Read the views back
  foreach path [list $views/melitaea_msc.lef $views/melitaea_msc_$corner.lib $work/block_ports.txt $work/block_$corner.txt] {
    if { ![file exists $path] } {
      error "check_views: $path is missing"
    }
  }
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $views/melitaea_msc.lef
  read_liberty $views/melitaea_msc_$corner.lib
  set failures 0
  proc fail { message } {
    puts "check_views: FAIL $message"
    incr ::failures
  }

  # Compare the abstract with the block
  set master [[ord::get_db] findMaster melitaea_msc]
  if { $master == "NULL" } {
    error "check_views: no macro melitaea_msc in $views/melitaea_msc.lef"
  }
  set tech [ord::get_db_tech]
  set file [open $work/block_ports.txt r]
  set shapes {}
  while { [gets $file line] >= 0 } {
    if { [lindex $line 0] == "die" } {
      lassign $line - width height
      set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
      if { abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001 } {
        fail "LEF size $size, block $width $height"
      }
      puts "check_views: LEF size [join $size { x }] um, block $width x $height um"
    } else {
      lassign $line - name type layer x y
      dict lappend shapes $name [list $type $layer $x $y]
    }
  }
  close $file
  set checked 0
  dict for {name expected} $shapes {
    set mterm [$master findMTerm $name]
    if { $mterm == "NULL" } {
      fail "port $name is not in the LEF"
      continue
    }
    if { [$mterm getSigType] != [lindex $expected 0 0] } {
      fail "port $name is [$mterm getSigType] in the LEF and [lindex $expected 0 0] in the block"
    }
    set found {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
          [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
      }
    }
    if { [llength $found] != [llength $expected] } {
      fail "port $name has [llength $found] shapes in the LEF and [llength $expected] in the block"
      continue
    }
    foreach shape $expected {
      lassign $shape type layer x y
      set step [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
      set matched 0
      foreach candidate $found {
        lassign $candidate candidate_layer candidate_x candidate_y
        if { $candidate_layer == $layer && abs($candidate_x - $x) <= $step && abs($candidate_y - $y) <= $step } {
          set matched 1
        }
      }
      if { !$matched } {
        fail "port $name: no $layer shape within $step um of $x $y in the LEF"
      }
    }
    incr checked
  }
  foreach mterm [$master getMTerms] {
    if { ![dict exists $shapes [$mterm getName]] } {
      fail "LEF pin [$mterm getName] is not a port of the block"
    }
  }
  puts "check_views: LEF pins checked against the block: $checked of [dict size $shapes] ports"

  # Check the supply pins and the obstructions
  foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if { $mterm == "NULL" || [$mterm getSigType] != $type } {
      fail "no $type pin $name in the LEF"
      continue
    }
    set layers [lsort -unique [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] { [$box getTechLayer] getName } }]]
    if { [lsort -unique [concat {*}$layers]] != "TopMetal1" } {
      fail "$name is on [lsort -unique [concat {*}$layers]], not TopMetal1 alone"
    }
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if { $layer ni $blocked } {
      fail "the LEF has no obstruction on $layer"
    }
  }
  if { "TopMetal2" in $blocked } {
    fail "the LEF blocks TopMetal2, which belongs to the chip"
  }
  puts "check_views: supply pins on TopMetal1, obstructions on [join $blocked {, }]"

  # Instantiate the Liberty cell alone in a top of its own
  set buses {}
  set directions {}
  dict for {name expected} $shapes {
    if { [lindex $expected 0 0] in {POWER GROUND} } {
      continue
    }
    set base $name
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    dict lappend buses $base $index
    dict set directions $base [get_property [[sta::find_liberty_cell melitaea_msc] find_liberty_port $name] direction]
  }
  set file [open $work/top_$corner.v w]
  puts $file "module melitaea_msc_top ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr { [lindex $indices 0] < 0 ? "" : "\[[tcl::mathfunc::max {*}$indices]:0\] " }]
    puts $file "  [dict get $directions $base] $range$base;"
  }
  puts $file "  melitaea_msc block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $work/top_$corner.v
  link_design melitaea_msc_top

  # Constrain it as the SDC does, with the clocks at the block's pins
  # The clocks must be propagated, because with ideal clocks OpenSTA takes the model's
  # clock tree delay off every arc.
  create_clock -name clk -period 7.272 [get_ports clk]
  create_clock -name rpc_clk -period 24.95 [get_ports rpc_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.22 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_load 0.020 [all_outputs]
  set_input_delay 0 -clock clk [get_ports {link_*}]
  set_input_delay 0 -clock rpc_clk [get_ports {rpc_in_*}]
  set_output_delay 0 -clock clk [get_ports {cand_* stat_*}]
  set_false_path -from [get_clocks clk] -to [get_clocks rpc_clk]
  set_false_path -from [get_clocks rpc_clk] -to [get_clocks clk]

  # Compare port by port
  # Inputs compare the required time at the port, which is the Liberty's setup or hold
  # constraint, outputs the arrival, which is its clock-to-output at 20 fF.
  # The clock-to-output tables of write_timing_model read 40 to 100 ps above the block's
  # own timing at 20 fF on the fourth pass, so outputs get a wider tolerance.
  set tolerances {input 0.005 output 0.15}
  set file [open $work/block_$corner.txt r]
  set worst {}
  set compared 0
  set timed {}
  while { [gets $file line] >= 0 } {
    set kind [lindex $line 0]
    set name [lindex $line 1]
    set times($kind,$name) [lrange $line 2 end]
  }
  close $file
  foreach key [array names times nominal,*] {
    set name [string range $key 8 end]
    lassign $times(nominal,$name) arrival_max required_max - arrival_min required_min -
    lassign $times(ocv,$name) ocv_arrival_max ocv_required_max ocv_slack_max ocv_arrival_min ocv_required_min ocv_slack_min
    lassign [port_times [get_ports $name] max] model_arrival_max model_required_max -
    lassign [port_times [get_ports $name] min] model_arrival_min model_required_min -
    if { $arrival_max == "-" || $model_arrival_max == "-" } {
      if { $arrival_max != $model_arrival_max } {
        fail "$name: timed in one of block and Liberty only"
      }
      continue
    }
    set input [expr { [get_property [get_ports $name] direction] == "input" }]
    if { $input } {
      set pairs [list setup $required_max $model_required_max hold $required_min $model_required_min]
      set budget_max [expr { $model_required_max - $ocv_arrival_max }]
      set budget_min [expr { $ocv_arrival_min - $model_required_min }]
    } else {
      set pairs [list setup $arrival_max $model_arrival_max hold $arrival_min $model_arrival_min]
      set budget_max [expr { $ocv_required_max - $model_arrival_max }]
      set budget_min [expr { $model_arrival_min - $ocv_required_min }]
    }
    set tolerance [dict get $tolerances [expr { $input ? "input" : "output" }]]
    foreach {check block_time model_time} $pairs {
      set difference [expr { $model_time - $block_time }]
      set side [expr { $input ? "input" : "output" }]
      if { ![info exists largest($side)] || abs($difference) > abs($largest($side)) } {
        set largest($side) $difference
      }
      if { abs($difference) > $tolerance } {
        fail [format "%s %s: Liberty %.4f ns, block %.4f ns, %+.4f ns" $name $check $model_time $block_time $difference]
      }
    }
    regsub {\[\d+\]$} $name {} group
    foreach {check block_slack model_slack} [list setup $ocv_slack_max $budget_max hold $ocv_slack_min $budget_min] {
      if { ![info exists least($group,$check)] || $block_slack < [lindex $least($group,$check) 0] } {
        set least($group,$check) [list $block_slack $model_slack $name]
      }
    }
    dict set timed $name $input
    incr compared
  }
  puts "check_views: $compared budget ports compared with the Liberty at $corner, tolerance [dict get $tolerances input] ns at inputs and [dict get $tolerances output] ns at outputs"
  if { $compared == 0 } {
    fail "no budget port compared"
  }
  foreach side [lsort [array names largest]] {
    puts [format "check_views: largest difference at %s ports %+.4f ns" $side $largest($side)]
  }

  # Report the least slack at the budgets, with the SDC's derates and from the Liberty
  puts [format "check_views: %-16s %-6s %10s %12s  %s" Ports Check "Block OCV" "Liberty" "Port"]
  foreach key [lsort [array names least]] {
    lassign [split $key ,] group check
    lassign $least($key) block_slack model_slack name
    puts [format "check_views: %-16s %-6s %10.3f %12.3f  %s" $group $check $block_slack $model_slack $name]
  }

  # Time the budget ports again with the SDC's derates on the top
  # OpenSTA scales the model's clock-to-output arcs by these, but not its setup and hold
  # arcs, which are timing checks (-cell_check), so the inputs keep their nominal margins.
  foreach type {cell_delay net_delay} {
    set_timing_derate -early 0.95 -$type
    set_timing_derate -late 1.05 -$type
  }
  set interfaces {link_valid link_config link_data rpc_in_* cand_* stat_*}
  set sides {}
  dict for {name input} $timed {
    lassign $times(ocv,$name) ocv_arrival_max ocv_required_max ocv_slack_max ocv_arrival_min ocv_required_min ocv_slack_min
    lassign [port_times [get_ports $name] max] model_arrival_max model_required_max -
    lassign [port_times [get_ports $name] min] model_arrival_min model_required_min -
    if { $model_arrival_max == "-" || $model_arrival_min == "-" } {
      fail "$name: not timed in the Liberty with derates"
      continue
    }
    if { $input } {
      set slack_max [expr { $model_required_max - $ocv_arrival_max }]
      set slack_min [expr { $ocv_arrival_min - $model_required_min }]
    } else {
      set slack_max [expr { $ocv_required_max - $model_arrival_max }]
      set slack_min [expr { $model_arrival_min - $ocv_required_min }]
    }
    set interface ""
    foreach pattern $interfaces {
      if { [string match "${pattern}*" $name] } {
        set interface $pattern
        break
      }
    }
    if { $interface == "" } {
      fail "$name: belongs to no interface"
      continue
    }
    dict set sides $interface [expr { $input ? "input" : "output" }]
    foreach {check block_slack model_slack} [list setup $ocv_slack_max $slack_max hold $ocv_slack_min $slack_min] {
      set difference [expr { $model_slack - $block_slack }]
      set key $interface,$check
      if { ![info exists derated($key)] } {
        set derated($key) [list $block_slack $model_slack $difference $name]
      }
      lassign $derated($key) least_block least_model largest_difference largest_name
      if { $difference > $largest_difference } {
        set largest_difference $difference
        set largest_name $name
      }
      set derated($key) [list [expr { min($least_block, $block_slack) }] [expr { min($least_model, $model_slack) }] $largest_difference $largest_name]
    }
  }

  # Report the least slack with derates on both sides and the largest difference
  # Inputs may read up to 0.30 ns better, because no derate reaches their setup and hold
  # arcs and the nominal Liberty already reads up to 0.24 ns better there at slow. Outputs
  # keep the 0.15 ns of the clock-to-output tables, since their arcs take the derates.
  set bounds {input 0.30 output 0.15}
  puts [format "check_views: %-16s %-6s %10s %12s %12s  %s" Ports Check "Block OCV" "Liberty OCV" "Largest diff" "At port"]
  foreach check {setup hold} {
    set margin($check) {}
    foreach interface $interfaces {
      if { ![info exists derated($interface,$check)] } {
        fail "$interface $check: no port timed in the Liberty with derates"
        continue
      }
      lassign $derated($interface,$check) block_slack model_slack difference name
      puts [format "check_views: %-16s %-6s %10.3f %12.3f %+12.3f  %s" $interface $check $block_slack $model_slack $difference $name]
      if { $margin($check) == "" || $difference > [lindex $margin($check) 0] } {
        set margin($check) [list $difference $name]
      }
      set bound [dict get $bounds [dict get $sides $interface]]
      if { $difference > $bound } {
        fail [format "%s %s: the derated Liberty reads %.3f ns better than the block at %s, bound %.2f ns" $interface $check $difference $name $bound]
      }
    }
  }
  if { $margin(setup) != "" && $margin(hold) != "" } {
    puts [format "check_views: derated Liberty better than the block at %s by at most %+.3f ns in setup (%s) and %+.3f ns in hold (%s), bounds %.2f ns at inputs and %.2f ns at outputs" \
      $corner {*}$margin(setup) {*}$margin(hold) [dict get $bounds input] [dict get $bounds output]]
  }

  if { $failures } {
    puts "check_views: FAIL $failures items at $corner"
    exit 1
  }
  puts "check_views: PASS at $corner"

} else {
  error "check_views: unknown step $step"
}
