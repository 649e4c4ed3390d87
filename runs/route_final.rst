Routed pass and first full sign-off
===================================

The second detailed route started again from the global route, with
``DETAILED_ROUTE_END_ITERATION = 12`` (runs/route_first.rst), 8 threads.
It repeated the first run's counts up to the 12th iteration and ended with 9
violations.
The flow then repaired antennas twice and routed again after each repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9.
   [INFO GRT-0012] Found 40 antenna violations.
   [INFO GRT-0015] Inserted 58 diodes.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO GRT-0012] Found 3 antenna violations.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO DRT-0199]   Number of violations = 13.

Fill, the final report and the GDS followed.
The whole run took 2 h 26 min.

=================================== ==========
Cell type (final report)            Count
=================================== ==========
Sequential                          6,262
Clock gates                         37
Combinational                       49,670
Inverters                           5,569
Timing repair buffers               6,314
Clock buffers and inverters         2,381
Antenna diodes                      447
=================================== ==========

Sign-off
--------

``signoff run signoff/melitaea_msc.toml -D work=build/closure -j 8`` was run
on this database.
It passed lock, design, size, bench, coverage, mutants, structure,
crossings, equiv, rtl, gatesim, placement, parasitics, corners, grid,
antenna, macros, power, ir, constrained, exceptions, sdc and lvs.
These failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.5187 ns (at least 0), link_in.lookup_tag[6]$_DFF_P_/Q
        to rpc.map_band_a[39]$_DFF_PN0_/D; 17 of 13213 endpoints miss, by 7.408 ns in all
   fail hold/func/fast_1p32V_m40C: -0.03309 ns (at least 0), link_in.segment_register[1].held[35]$_DFF_P_/Q
        to lanes[0].fit_lane.memory.memory/A_DIN[35]; 3 of 13195 endpoints miss
   fail slew/func/slow_1p08V_125C: 42 pins over; worst rpc.map_band_a[39]$_DFF_PN0_/D 3.643 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 33 pins over; worst place19732/X 375.6 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 232.1 ps (at most 150), lanes[4].fit_lane.intercept_sum[12]$_DFF_P_/CLK
   fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: clknet_1_0_1_link_in.input_register[7].gate.gated_clk
        and net19243 at 65.880 516.317 um

The worst setup path ends in one nand4_1 that drives the three band map
registers, one in each tier, through 0.18 pF with a slew of 3.3 ns.
Its load grew after the last timing repair: the router's antenna diodes count
as capacitance and no repair round ran after them.
The capacitance and slew misses are on the same kind of long nets.
The three hold misses at the coefficient SRAMs' A_DIN pins are 33 ps or less.
The two Metal2 spacing faults are the router's, at the input register's clock
net in the west strip (runs/route_first.rst).
The static IR check fed VDD and VSS over their 23 and 24 TopMetal1 pin shapes
as ideal supplies, so its result leaves out the chip's own share of the drop.

Fix for the next pass: a scripted repair round on the routed database
(repair_design, then repair_timing for setup and hold, then an incremental
detailed route), and a buffer stage between the buffer lookup and the three
band registers so that one gate no longer drives all three tiers.
