# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set port_buffer [$db findMaster sg13g2_buf_2]

# Driver of a net: {port NAME}, {inst ITERM} or nothing
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [scan_driver $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst"} {
      return ""
    }
    set inst [$object getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Whether a flop is a synchronizer's first stage
# msc_sync names that register meta. Any other flop whose D fan-in, followed
# through a few gates, reaches a flop of the other clock or a reset port also
# counts, such as a map buffer entry behind the FIFO. That only keeps it off
# a chain end.
proc scan_first_stage {inst domain domains} {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL" && [string match *meta [$q_net getName]]} {
    return 1
  }
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $nets] && [dict size $seen] < 256} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      lassign [scan_driver $net] kind object
      if {$kind eq "port"} {
        if {$object in {rst_n rpc_rst_n}} {
          return 1
        }
        continue
      }
      if {$kind ne "inst"} continue
      set source [$object getInst]
      if {[dict exists $domains $source]} {
        if {[dict get $domains $source] ne $domain} {
          return 1
        }
        continue
      }
      foreach term [$source getITerms] {
        if {[$term isInputSignal]} {
          lappend next [$term getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Serpentine order over vertical strips, starting and ending at the south side
proc scan_order {placed} {
  set count [llength $placed]
  set xs [lmap item $placed {lindex $item 0}]
  set ys [lmap item $placed {lindex $item 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {2.0 * sqrt(double($width) * $height / $count)}]
  set strips [expr {max(2, int(round($width / $pitch)))}]
  if {$strips % 2} {
    incr strips
  }
  set keyed {}
  foreach item $placed {
    lassign $item x y inst
    set strip [expr {min($strips - 1, int(double($x - $x_low) * $strips / $width))}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Net on a flop's output, created if the output is open
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Buffer placed at a port
proc scan_port_buffer {block master port name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Collect the scan flops and their clock domains
set domains {}
set placed {clk {} rpc_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed; run this after global placement"
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root ni {clk rpc_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$root', not from clk or rpc_clk"
  }
  dict set domains $inst $root
  lassign [$inst getLocation] x y
  dict lappend placed $root [list $x $y $inst]
}
set core_count [llength [dict get $placed clk]]
set rpc_count [llength [dict get $placed rpc_clk]]
puts "scan_stitch: $core_count clk flops, $rpc_count rpc_clk flops"
if {$core_count < $core_chains || $rpc_count < 1} {
  error "scan_stitch: too few flops for $core_chains clk chains and one rpc_clk chain"
}

# Cut the clk flops into columns of equal count for chains 0 to 6
# Chain 7 takes the rpc_clk flops, so that no chain crosses a domain.
set by_x [lsort -integer -index 0 [dict get $placed clk]]
set groups {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend groups [lrange $by_x $first $last]
}
lappend groups [dict get $placed rpc_clk]

# Order each chain and keep synchronizer first stages off its end
set chains {}
set chain 0
foreach group $groups {
  set order [scan_order $group]
  set domain [expr {$chain < $core_chains ? "clk" : "rpc_clk"}]
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [scan_first_stage [lindex $order $index] $domain $domains]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$index < [llength $order] - 1} {
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
  }
  lappend chains $order
  incr chain
}

# Stitch each chain from its scan_in to its scan_out
# The RTL's own scan ports are used, so that the netlist keeps its ports.
set chain 0
foreach order $chains {
  # Find the head net, behind the port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    error "scan_stitch: the design has no port scan_in\[$chain\]"
  }
  set head [$in_port getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $head
  }
  set loads {}
  foreach term [$head getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  set load_master ""
  if {[llength $loads] == 1} {
    set load_inst [[lindex $loads 0] getInst]
    set load_master [[$load_inst getMaster] getName]
  }
  if {[string match sg13g2_buf_* $load_master]} {
    set head [scan_output_net $block $load_inst X]
  } elseif {[llength $loads] == 0} {
    set buffer [scan_port_buffer $block $port_buffer $in_port "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $head
    set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $head
  } else {
    error "scan_stitch: scan_in\[$chain\] already drives logic"
  }

  # Chain the flops
  set previous $head
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is already stitched"
    }
    $scan_data connect $previous
    set previous [scan_output_net $block $inst Q]
  }

  # Drive scan_out from the last flop, replacing the RTL's constant
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: the design has no port scan_out\[$chain\]"
  }
  set tail_net [$out_port getNet]
  set kind ""
  set driver_master ""
  if {$tail_net ne "NULL"} {
    lassign [scan_driver $tail_net] kind driver
  }
  if {$kind eq "inst"} {
    set driver_master [[[$driver getInst] getMaster] getName]
  }
  if {[string match sg13g2_buf_* $driver_master]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } elseif {$kind eq "" || [string match sg13g2_tie* $driver_master]} {
    set tie_net $tail_net
    if {$tail_net ne "NULL"} {
      $out_port disconnect
    }
    set tail_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $out_port connect $tail_net
    set buffer [scan_port_buffer $block $port_buffer $out_port "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $tail_net
  } else {
    error "scan_stitch: scan_out\[$chain\] is driven by $driver_master, not by a constant"
  }

  # Remove the constant left without loads
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set sinks 0
    foreach term [$tie_net getITerms] {
      incr sinks [$term isInputSignal]
    }
    if {$sinks == 0} {
      foreach term [$tie_net getITerms] {
        set tie [$term getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set last [lindex $order end]
  puts [format "scan_stitch: chain %d, %d flops on %s, ends on %s" $chain [llength $order] \
    [dict get $domains $last] [$last getName]]
  incr chain
}
