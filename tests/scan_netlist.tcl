# Netlist and scan chains for the shift simulation

set odb_file $::env(MSC_SCAN_ODB)
set out_dir $::env(MSC_SCAN_DIR)
set chains 8

read_db $odb_file
set block [ord::get_db_block]
puts "scan_netlist: read $odb_file"

# Write the netlist
write_verilog $out_dir/melitaea_msc.v
puts "scan_netlist: wrote $out_dir/melitaea_msc.v"

# Length of a chain, traced back from its scan_out
# Returns the flop count, or -1 and the reason when the trace breaks. Only
# buffers and delay cells may stand between two flops, because the
# simulation expects the pattern without inversion.
proc trace_chain {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list -1 "scan_out\[$chain\] is missing or open"]
  }
  set net [$port getNet]
  set length 0
  set limit [llength [$block getInsts]]
  for {set step 0} {$step <= $limit} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return [list $length ""]
      }
      return [list -1 "reaches port [$bterm getName] after $length flops"]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list -1 "net [$net getName] has no driver after $length flops"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      set input [$inst findITerm SCD]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set input [$inst findITerm A]
    } else {
      return [list -1 "passes through [$inst getName] ($master) after $length flops"]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list -1 "[$inst getName] has an open [[$input getMTerm] getName] after $length flops"]
    }
  }
  return [list -1 "loops after $length flops"]
}

# Trace every chain and pass the lengths to the testbench
# A broken chain is still simulated, with length -1, so that its output is reported.
set arguments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $block $chain] length reason
  if {$length < 0} {
    puts "scan_netlist: chain $chain FAIL: $reason"
  } else {
    puts "scan_netlist: chain $chain, $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  lappend arguments "+chain$chain=$length"
}
set file [open $out_dir/chains.args w]
puts $file [join $arguments " "]
close $file
