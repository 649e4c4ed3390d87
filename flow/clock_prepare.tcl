# SRAM clock pins before the tree

# Take every SRAM clock pin off its net until the register tree is built
# The tree builder gives macro clock pins a tree of their own, which clocks the
# SRAMs well ahead of the registers at their pins. flow/clock_leaves.tcl hangs
# each pin on a register leaf afterwards.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 910 "SRAM [$inst getName] has no clock net"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "Clock prepare: [dict size $::sram_clock_nets] SRAM clock pins taken off the tree"
