# Clock tree report

# Report insertion delay and skew of each clock at each loaded corner
foreach corner $::env(CORNERS) {
  foreach clock {clk rpc_clk} {
    puts "Clocks: $clock at the $corner corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 3
  }
}
