# Clock leaves

set block [ord::get_db_block]
set ::leaf_limit 8
set ::selector_limit 6

# Driver of a net: {port NAME}, {inst ITERM} or nothing
proc clock_net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst $iterm]
    }
  }
  return {}
}

# Clock port or clock gate at the top of the tree buffers above a net
proc clock_net_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    lassign [clock_net_driver $net] kind object
    if { $kind == "port" } {
      return $object
    }
    if { $kind != "inst" } {
      return ""
    }
    set inst [$object getInst]
    if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc clock_net_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_register_clock { iterm } {
  return [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]
}

proc is_selector_sink { iterm } {
  return [expr { [is_register_clock $iterm] && [string match selector/* [[$iterm getInst] getName]] }]
}

# Collect the nets of both trees, from the ports through buffers and clock gates
proc clock_tree_nets { block } {
  set nets {}
  set queue {}
  foreach port {clk rpc_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $nets $net] } {
      continue
    }
    dict set nets $net 1
    foreach iterm [clock_net_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|slgcp)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

proc leaf_limit_of { net } {
  foreach iterm [clock_net_sinks $net] {
    if { [is_selector_sink $iterm] } {
      return $::selector_limit
    }
  }
  return $::leaf_limit
}

# Split a tree net into parts of at most its limit
# Each part gets a copy of the net's buffer beside the old one, driven from the same
# parent net, so the depth of the tree does not change. A parent that the copies take
# over the kit's limit is split the same way.
set ::split_serial 0
proc split_clock_net { block net } {
  set sinks [clock_net_sinks $net]
  set limit [leaf_limit_of $net]
  if { [llength $sinks] <= $limit } {
    return
  }
  lassign [clock_net_driver $net] kind driver
  if { $kind != "inst" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 911 "Clock net [$net getName] of [llength $sinks] sinks has no tree buffer to copy"
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]

  # Order the sinks along the longer side of their box and cut them into equal parts
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set points [lsort -integer -index $axis $points]
  set parts [expr { ([llength $sinks] + $limit - 1) / $limit }]
  for { set part 1 } { $part < $parts } { incr part } {
    set first [expr { $part * [llength $points] / $parts }]
    set last [expr { ($part + 1) * [llength $points] / $parts - 1 }]
    set moved [lrange $points $first $last]
    incr ::split_serial
    set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$::split_serial"]
    set copy_net [odb::dbNet_create $block "clknet_split_$::split_serial"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $copy_net
    set x_sum 0
    set y_sum 0
    foreach point $moved {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr { $x_sum / [llength $moved] }] [expr { $y_sum / [llength $moved] }]
    $copy setPlacementStatus PLACED
  }
  split_clock_net $block $parent
}

# Split each selector leaf of more than six sinks, and any net over the kit's limit
# The close-pair change adds four flops to the selector's leaves, and the kit's fanout
# limit of 8 holds on clock nets too. The tree builder leaves a few nets above it.
set crowded {}
foreach net [clock_tree_nets $block] {
  if { [llength [clock_net_sinks $net]] > [leaf_limit_of $net] } {
    lappend crowded $net
  }
}
foreach net $crowded {
  split_clock_net $block $net
}
puts "Clock leaves: [llength $crowded] nets split, $::split_serial buffers added"

# Hang each SRAM clock pin on the nearest leaf of its own clock that has room
# A leaf with SRAM pins but no selector flop keeps the kit's limit of 8.
set leaves {}
foreach net [clock_tree_nets $block] {
  set registers 0
  foreach iterm [clock_net_sinks $net] {
    incr registers [is_register_clock $iterm]
  }
  if { $registers } {
    lappend leaves $net
  }
}
dict for {name source} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    if { [clock_net_root $net] != $source
         || [llength [clock_net_sinks $net]] >= [leaf_limit_of $net] } {
      continue
    }
    lassign [clock_net_driver $net] kind driver
    if { $kind != "inst" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 913 "No leaf of $source has room for the clock pin of $name"
  }
  $pin connect $best
  puts [format "Clock leaves: %s clocked from %s, %.1f um from its driver" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Check every tree net against the fanout limit
set histogram {}
set over 0
foreach net [clock_tree_nets $block] {
  set fanout [llength [clock_net_sinks $net]]
  dict incr histogram $fanout
  if { $fanout > [leaf_limit_of $net] } {
    puts "Clock leaves: [$net getName] drives $fanout sinks, over its limit of [leaf_limit_of $net]"
    incr over
  }
}
puts "Clock leaves: tree nets by fanout:"
foreach fanout [lsort -integer [dict keys $histogram]] {
  puts [format "Clock leaves:   %2d sinks  %5d nets" $fanout [dict get $histogram $fanout]]
}
if { $over } {
  utl::error FLW 914 "$over clock nets drive more sinks than their limit"
}

# Write the selector's leaves for the close-pair change
set report [open $::env(REPORTS_DIR)/eco_leaves.txt w]
puts $report [format "%-44s %-44s %-40s %5s %8s %9s %9s" Leaf Buffer Root Sinks Selector "X um" "Y um"]
set selector_leaves 0
set named [lsort -dictionary -index 0 [lmap net $leaves { list [$net getName] $net }]]
foreach entry $named {
  set net [lindex $entry 1]
  set sinks [clock_net_sinks $net]
  set selector 0
  foreach iterm $sinks {
    incr selector [is_selector_sink $iterm]
  }
  if { !$selector } {
    continue
  }
  lassign [clock_net_driver $net] kind driver
  set buffer [expr { $kind == "inst" ? [[$driver getInst] getName] : $driver }]
  lassign [expr { $kind == "inst" ? [[$driver getInst] getLocation] : {0 0} }] x y
  puts $report [format "%-44s %-44s %-40s %5d %8d %9.1f %9.1f" [$net getName] $buffer \
    [clock_net_root $net] [llength $sinks] $selector [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr selector_leaves
}
close $report
puts "Clock leaves: $selector_leaves selector leaves written to $::env(REPORTS_DIR)/eco_leaves.txt"
