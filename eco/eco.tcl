# Close-pair ECO on the base database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set max_fanout 8
set flop_master [$db findMaster sg13g2_sdfrbpq_1]

# Index the flops by register name
# Instance names carry escaped brackets and the Yosys cell suffix ($_DFF_PN0_), which are dropped here.
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
    dict set registers $name $inst
  }
}
puts "eco: [dict size $registers] flops in [file tail $::env(RESULTS_DIR)]/eco_start.odb"

proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "eco: register $name is not in the base database"
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc sink_count { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    incr sinks [$iterm isInputSignal]
  }
  return $sinks
}

# Connect a pin to the nearest of the candidates' nets that still has room
# Nets that keep a spare sink are preferred, so that the new flops spread over several leaves.
# A net that is already over the fanout limit has not been buffered yet, so it is taken
# when no candidate has room, with a warning.
proc attach { inst pin candidates } {
  lassign [$inst getLocation] x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net cx cy
    lappend ranked [list [expr { abs($cx - $x) + abs($cy - $y) }] $net]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set chosen ""
  foreach limit [list [expr { $::max_fanout - 1 }] $::max_fanout] {
    foreach entry $ranked {
      if { $chosen == "" && [sink_count [lindex $entry 1]] < $limit } {
        set chosen [lindex $entry 1]
      }
    }
  }
  if { $chosen == "" } {
    set chosen [lindex $ranked 0 1]
    puts "eco: warning, no candidate net for [$inst getName]/$pin has room, using [$chosen getName]"
  }
  [$inst findITerm $pin] connect $chosen
  lappend ::touched $chosen
  puts "eco: [$inst getName]/$pin on [$chosen getName], now [sink_count $chosen] sinks"
  return $chosen
}

proc pin_candidates { flops pin } {
  set candidates {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend candidates [list [pin_net $flop $pin] $x $y]
  }
  return $candidates
}

# Check what the base has been through
set valid_zero [register {selector/valid[0]}]
set routed [expr { [[pin_net $valid_zero Q] getWire] != "NULL" }]
set clock_net [pin_net $valid_zero CLK]
set clock_tree [expr { [llength [$clock_net getBTerms]] == 0 }]
puts [format "eco: base is %s, %s a clock tree" [expr { $routed ? "routed" : "not routed" }] \
  [expr { $clock_tree ? "with" : "without" }]]

# Remember where every cell of the base stands
set start_places {}
set fill_count 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill* [[$inst getMaster] getName]] } {
    incr fill_count
    continue
  }
  dict set start_places $inst [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set base_legal [expr { ![catch { check_placement }] }]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets $net 1
}

# Take out the fill so that the new cells find free sites
if { $fill_count } {
  remove_fillers
  puts "eco: $fill_count fill cells removed"
}

# Find the base signals that the ECO logic reads
set selector_flops {}
set ports {}
dict set ports packet_e10 ""
for { set bit 0 } { $bit < 3 } { incr bit } {
  dict set ports "target_e9\[$bit\]" [pin_net [register "config_registers.target_e9\[$bit\]"] Q]
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set ports "momentum_addr\[$bit\]" [pin_net [register "config_registers.momentum_addr\[$bit\]"] Q]
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  dict set ports "momentum_data\[$bit\]" [pin_net [register "config_registers.momentum_data\[$bit\]"] Q]
}
for { set bit 0 } { $bit < 64 } { incr bit } {
  dict set ports "copy_quality\[$bit\]" [pin_net [register "selector/copy_quality\[$bit\]"] Q]
}
dict set ports win_found [pin_net [register selector/pick_found] D]
for { set bit 0 } { $bit < 4 } { incr bit } {
  dict set ports "win_pair\[$bit\]" [pin_net [register "selector/pick_pair\[$bit\]"] D]
}
dict set ports load [pin_net [register selector/load] Q]
dict set ports phase0 [pin_net [register {selector/phase[0]}] Q]
dict set ports phase1 [pin_net [register {selector/phase[1]}] Q]
for { set pair 0 } { $pair < 16 } { incr pair } {
  set flop [register "selector/valid\[$pair\]"]
  lappend selector_flops $flop
  dict set ports "valid\[$pair\]" [pin_net $flop Q]
  dict set ports "base_next\[$pair\]" [pin_net $flop D]
}
foreach name {selector/load {selector/phase[0]} {selector/phase[1]} selector/pick_found} {
  lappend selector_flops [register $name]
}

set added {}
set touched {}

# Rebuild the E10 packet flag if the base flow swept it away
# The base RTL keeps it for this ECO, but a flag that nothing reads can be removed as dead logic.
set packet_before [register {config_registers.packet_at[9]}]
if { [dict exists $registers {config_registers.packet_at[10]}] } {
  dict set ports packet_e10 [pin_net [register {config_registers.packet_at[10]}] Q]
} else {
  set packet_flop [odb::dbInst_create $block $flop_master {config_registers.packet_at\[10\]$_DFF_PN0_}]
  $packet_flop setLocation {*}[$packet_before getLocation]
  set packet_net [odb::dbNet_create $block {config_registers.packet_e10}]
  [$packet_flop findITerm Q] connect $packet_net
  [$packet_flop findITerm D] connect [pin_net $packet_before Q]
  lappend touched $packet_net [pin_net $packet_before Q]
  dict set ports packet_e10 $packet_net
  lappend added $packet_flop
  puts "eco: config_registers.packet_at\[10\] is missing from the base and is added"
}

# Add the threshold flops beside the selector's valid bits
set x_sum 0
set y_sum 0
foreach flop $selector_flops {
  lassign [$flop getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set selector_x [expr { $x_sum / [llength $selector_flops] }]
set selector_y [expr { $y_sum / [llength $selector_flops] }]
set threshold_flops {}
for { set bit 0 } { $bit < 4 } { incr bit } {
  set flop [odb::dbInst_create $block $flop_master "config_registers.close_threshold\\\[$bit\\\]\$_DFFE_PN1P_"]
  $flop setLocation $selector_x $selector_y
  set net [odb::dbNet_create $block "close_pair_threshold_n\[$bit\]"]
  [$flop findITerm Q] connect $net
  dict set ports "threshold_n\[$bit\]" $net
  lappend threshold_flops $flop
  lappend added $flop
}

# Instantiate the mapped ECO gates
set handle [open $::env(MSC_ECO_GATES)]
set netlist [read $handle]
close $handle
if { [regexp {\n\s*assign } $netlist] } {
  error "eco: $::env(MSC_ECO_GATES) holds assign statements, which this script does not read"
}
set outputs {}
set gates {}
foreach {match master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  regsub -all {[^A-Za-z0-9]+} $name _ name
  set gate [odb::dbInst_create $block [$db findMaster $master] "close_pair_[string trim $name _]"]
  foreach {match pin signal} [regexp -all -inline {\.(\w+)\(\s*([^)\s]+)\s*\)} $body] {
    if { [dict exists $ports $signal] } {
      set net [dict get $ports $signal]
    } else {
      regsub -all {[^A-Za-z0-9]+} $signal _ net_name
      set net_name "close_pair_[string trim $net_name _]"
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $net_name]
        dict set outputs $signal $net
      }
    }
    [$gate findITerm $pin] connect $net
    lappend touched $net
  }
  lappend gates $gate
  lappend added $gate
}
puts "eco: [llength $gates] gates from [file tail $::env(MSC_ECO_GATES)]"

# Feed the flops from the ECO gates
for { set bit 0 } { $bit < 4 } { incr bit } {
  [[lindex $threshold_flops $bit] findITerm D] connect [dict get $outputs "threshold_n_next\[$bit\]"]
}
for { set pair 0 } { $pair < 16 } { incr pair } {
  set data [[register "selector/valid\[$pair\]"] findITerm D]
  $data disconnect
  $data connect [dict get $outputs "valid_next\[$pair\]"]
}

# Clock, reset and scan enable of the new flops
# The flops join the selector leaves that the clock tree left with room for them, and only
# leaves of the free-running clk, because the others are gated.
set leaf_candidates {}
if { $clock_tree } {
  set handle [open $::env(MSC_ECO_LEAVES)]
  gets $handle
  while { [gets $handle line] >= 0 } {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] < 7 || [lindex $fields 2] != "clk" } {
      continue
    }
    set net [$block findNet [lindex $fields 0]]
    if { $net == "NULL" } {
      error "eco: leaf [lindex $fields 0] of $::env(MSC_ECO_LEAVES) is not in the base database"
    }
    lappend leaf_candidates [list $net [ord::microns_to_dbu [lindex $fields 5]] [ord::microns_to_dbu [lindex $fields 6]]]
  }
  close $handle
  puts "eco: [llength $leaf_candidates] selector leaves read from $::env(MSC_ECO_LEAVES)"
} else {
  lappend leaf_candidates [list $clock_net $selector_x $selector_y]
}
foreach flop $threshold_flops {
  attach $flop CLK $leaf_candidates
  attach $flop RESET_B [pin_candidates $selector_flops RESET_B]
  attach $flop SCE [pin_candidates $selector_flops SCE]
}
if { [info exists packet_flop] } {
  set config_flops {}
  dict for {name flop} $registers {
    if { [regexp {^config_registers\.(packet_at|momentum_write|run_enable|strip_window|stat_overrun)} $name] } {
      lappend config_flops $flop
    }
  }
  attach $packet_flop CLK [concat [pin_candidates [list $packet_before] CLK] $leaf_candidates]
  attach $packet_flop RESET_B [pin_candidates $config_flops RESET_B]
  attach $packet_flop SCE [pin_candidates $config_flops SCE]
}
global_connect

# Place the gates at the centre of their drivers and loads
# An input pin counts only its net's driver and an output pin the net's loads, so a gate
# on a wide base net (load, win_found) is not drawn to that net's far loads. The gates
# start at the selector's centre, and 30 rounds let each bit's early, kept and next
# gates settle between the valid flop and the pick decoders.
proc pin_points { gate } {
  set points {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst == $gate } {
        continue
      }
      if { ([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal]) } {
        lappend points [$inst getLocation]
      }
    }
  }
  return $points
}
foreach gate $gates {
  $gate setLocation $selector_x $selector_y
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach gate $gates {
    set points [pin_points $gate]
    if { [llength $points] } {
      set x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])) }]
      $gate setLocation $x $y
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Give the ECO's loads on the pick nets a buffer of their own beside the base driver
# The pick number settles late in the selector loop. With the decoders hung on it
# directly, its sg13g2_nand4_1 driver took 1.67 ns and the loop missed setup by 0.36 ns
# at sign-off.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
# Any other base net that the ECO's loads take over the kit's fanout limit of 8
# gets the same buffer, which also takes enough of the base loads to bring the
# base net back to 8 (selector/valid[*] reached 9 loads without it).
set buffered_ports {win_found {win_pair[0]} {win_pair[1]} {win_pair[2]} {win_pair[3]}}
dict for {port net} $ports {
  if { $net == "" || [lsearch -exact $buffered_ports $port] >= 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 8 } {
    lappend buffered_ports $port
  }
}
set buffer_master [$db findMaster sg13g2_buf_2]
foreach port $buffered_ports {
  set net [dict get $ports $port]
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    error "eco: the base net [$net getName] of $port has no driver"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $gates [$iterm getInst]] >= 0 } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }

  # Move base loads behind the buffer as well until the base net is back at 8
  set base_loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $loads $iterm] < 0 } {
      lappend base_loads $iterm
    }
  }
  set excess [expr { [llength $base_loads] + 1 - 8 }]
  if { $excess > 0 } {
    lappend loads {*}[lrange $base_loads 0 [expr { $excess - 1 }]]
  }
  regsub -all {[^A-Za-z0-9]+} $port _ name
  set name [string trim $name _]
  set buffer [odb::dbInst_create $block $buffer_master "close_pair_${name}_buffer"]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block "close_pair_${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  lappend added $buffer
  lappend touched $net $buffered_net
  puts "eco: [llength $loads] loads of [$net getName] moved behind [$buffer getName]"
}

# Legalize the new cells with every base cell locked
# A base cell that changed its master may need a new site too.
proc legalize { } {
  dict for {inst place} $::start_places {
    if { [[$inst getMaster] getName] == [lindex $place 3] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {300 300}
  dict for {inst place} $::start_places {
    $inst setPlacementStatus [lindex $place 2]
  }
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
legalize

# Hold every base cell and every base net, clock nets included
# The resizer then sizes and buffers the ECO's own cells and nets alone. A net that
# reaches a pin of a base cell is held too, because a buffer on it would have to
# reconnect that held pin (RSZ-3006). For the same reason the new flops join the scan
# chains only after the repair. The flags are set and cleared outside the resizer's
# commands, since the resizer stops on database edits made between them (EST-0104).
proc reaches_base { net } {
  foreach iterm [$net getITerms] {
    if { [dict exists $::start_places [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}
set held_nets {}
set free_nets 0
foreach net [$block getNets] {
  if { [dict exists $start_nets $net] || [reaches_base $net] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  } else {
    incr free_nets
  }
}
dict for {inst place} $start_places {
  $inst setDoNotTouch 1
}
puts "eco: [dict size $start_places] base cells and [llength $held_nets] nets held,\
  $free_nets new nets open to the repair"

proc report_eco_slack { label } {
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -through [get_nets close_pair_*]]
    puts [format "eco: %s, worst %s slack through the ECO %.3f ns at %s" $label $delay \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Route globally, then repair the ECO's nets and paths on the global route's estimate
# The resizer takes its parasitics from global routes, so a whole global route is
# made after the last edit above. The global router leaves out nets that have wires,
# so this route covers the ECO's new nets alone; the base nets keep their wires and
# get no route from it. The touched nets get new guides before detailed routing
# (below).
if { $clock_tree } {
  set_propagated_clock [all_clocks]
}
if { $routed } {
  # The route stage's layer resources, without its diode step, which would
  # legalize every cell (flow/route_pre.tcl)
  source $::env(FASTROUTE_TCL)
  source flow/route.tcl
  global_route -congestion_iterations 30 -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_eco_slack "before repair"

# Repair with the margins of the flow's repair on the same kind of estimate
repair_design -slew_margin $::env(MSC_REPAIR_SLEW_MARGIN) -cap_margin $::env(MSC_REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(MSC_REPAIR_HOLD_MARGIN)
report_eco_slack "after repair"
report_checks -path_delay max -through [get_nets close_pair_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_nets close_pair_*] -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Release the held cells and nets
foreach net $held_nets {
  $net setDoNotTouch 0
}
dict for {inst place} $start_places {
  $inst setDoNotTouch 0
}

# Trace the clk chains back from their scan outputs
# Chains 0 to 6 hold the clk flops and chain 7 the rpc_clk flops.
set clk_chains 7
set chain_of {}
set chain_length {}
for { set chain 0 } { $chain < $clk_chains } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "eco: scan_out\[$chain\] is missing or open"
  }
  set net [$port getNet]
  set length 0
  while { [set driver [net_driver $net]] != "NULL" } {
    set inst [$driver getInst]
    set input [$inst findITerm [expr { [[$inst getMaster] isSequential] ? "SCD" : "A" }]]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      error "eco: chain $chain breaks at [$inst getName] after $length flops"
    }
    if { [[$inst getMaster] isSequential] } {
      dict set chain_of $inst $chain
      incr length
    }
    set net [$input getNet]
  }
  dict set chain_length $chain $length
}
puts "eco: clk chain lengths [dict values $chain_length]"

# Stitch each new flop after the nearest flop of a shortest clk chain, before its successor
# Taking the shortest chain each time keeps the clk chains within one flop of each other.
# A flop whose output reaches the next scan input through a hold buffer is passed over.
proc scan_insert { flop } {
  set shortest [tcl::mathfunc::min {*}[dict values $::chain_length]]
  lassign [$flop getLocation] x y
  set ranked {}
  dict for {candidate chain} $::chain_of {
    if { [dict get $::chain_length $chain] == $shortest } {
      lassign [$candidate getLocation] cx cy
      lappend ranked [list [expr { abs($cx - $x) + abs($cy - $y) }] $candidate]
    }
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set before [lindex $entry 1]
    set chain_net [[$before findITerm Q] getNet]
    foreach iterm [$chain_net getITerms] {
      if { [[$iterm getMTerm] getName] == "SCD" } {
        set output [[$flop findITerm Q] getNet]
        $iterm disconnect
        $iterm connect $output

        # Reach the new flop's scan input through a delay cell beside the flop before it
        # The resizer's hold repair has run by now. Without the cell,
        # close_threshold[0] missed hold at the fast corner by 0.057 ns
        # (runs/route_seventh.rst). Beside the new flop instead, the cell left
        # the wire between the two flops on the functional output of the flop
        # before, and lane 1's crossing_at[2], 318 um from close_threshold[1],
        # then missed setup at slow by 0.048 ns (runs/route_ninth.rst).
        set index [llength $::scan_delays]
        set delay [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] eco_scanhold_buf_$index]
        set delay_net [odb::dbNet_create $::block eco_scanhold_net_$index]
        $delay_net setSigType SIGNAL
        [$delay findITerm A] connect $chain_net
        [$delay findITerm X] connect $delay_net
        [$flop findITerm SCD] connect $delay_net
        $delay setLocation {*}[$before getLocation]
        $delay setPlacementStatus PLACED
        lappend ::scan_delays $delay
        lappend ::touched $chain_net $output $delay_net
        set chain [dict get $::chain_of $before]
        dict set ::chain_of $flop $chain
        dict incr ::chain_length $chain
        puts "eco: [$flop getName] stitched into chain $chain after [$before getName],\
          before [[$iterm getInst] getName]"
        return
      }
    }
  }
  error "eco: no chain flop found for [$flop getName]"
}
set scan_delays {}
foreach flop $threshold_flops {
  scan_insert $flop
}
if { [info exists packet_flop] } {
  scan_insert $packet_flop
}
puts "eco: clk chain lengths [dict values $chain_length]"
global_connect

# Collect the repair's buffers and the nets of every new cell
set buffered 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_places $inst] && [lsearch -exact $added $inst] < 0 } {
    lappend added $inst
    incr buffered
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend touched $net
    }
  }
}
puts "eco: $buffered cells added by the repair"

# Antenna diodes for macro pins and macro-driven gates that the patch put on
# new nets (flow/macro_diodes.tcl)
source flow/macro_diodes.tcl
set ::msc_diode_nets {}
foreach cell [msc_macro_diodes msc_diode_eco] {
  if { ![dict exists $start_places $cell] } {
    lappend added $cell
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend touched $net
    }
  }
}
lappend touched {*}$::msc_diode_nets
global_connect

# Legalize the repaired cells
set resized {}
dict for {inst place} $start_places {
  if { [[$inst getMaster] getName] != [lindex $place 3] } {
    lappend resized $inst
    puts "eco: [$inst getName] resized from [lindex $place 3] to [[$inst getMaster] getName]"
  }
}
legalize

# Check the placement where the base was legal
if { $base_legal } {
  check_placement -verbose
} else {
  puts "eco: base is not legalized, so the placement is not checked"
}

# Count the cells added and moved
# A base cell that moved or changed its master loses the wires of its nets as well.
set moved 0
dict for {inst place} $start_places {
  set changed [expr { [lsearch -exact $resized $inst] >= 0 }]
  if { [$inst getLocation] != [lrange $place 0 1] } {
    incr moved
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
puts "eco: cells added [llength $added], base cells resized [llength $resized], base cells moved $moved"

# Stop here on a base that has no routing yet
if { !$routed } {
  orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb
  puts "eco: base not routed, ECO placed and written to eco_placed.odb without routing or fill"
  exit
}

# Reroute the touched nets
# The global router leaves out every net that still has wires, so the whole
# route above gave guides to the ECO's new nets alone, and the incremental
# route reroutes only the nets that the resizer changed after it started. The
# base nets that the ECO connected to before the whole route, such as
# config_registers.momentum_data[3] and target_e9[1], kept guides that reach
# none of their new loads; on the sixth pass's base the detailed router took
# them straight across window.tables[1] and left them shorted to its supply
# pins (runs/eco_sixth.rst). So the incremental session is closed, the
# touched nets lose their wires, and a new whole route gives guides to every
# net without wires, which are now exactly the touched ones.
global_route -end_incremental
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [lsort -unique $touched]] nets touched"
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Count the touched nets with a pin outside their guides
set margin [ord::microns_to_dbu 1]
set uncovered {}
foreach net [lsort -unique $touched] {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      lappend uncovered [$net getName]
      break
    }
  }
}
puts "eco: [llength $uncovered] touched nets with a pin outside their guides [lrange $uncovered 0 9]"
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(MSC_REPAIR_ROUTE_ITER)]
detailed_route {*}$route_args

# Repair antennas that the longer nets broke
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets after the ECO route"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
set final_added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_places $inst] && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
    incr final_added
  }
}
puts "eco: cells added after routing $final_added"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: written 6_1_fill.odb"
