Second pass: first repair round on the routed database
======================================================

``make final`` rebuilt the block from the synthesized netlist to GDS with the
flow at commit bedd5ef (``build/closure``, 8 threads).
Synthesis, floorplan, placement, clock tree, global route and detailed route
repeated the first pass's figures (clock tree stage WNS -0.206 ns, global
route WNS -0.54 ns, 9 router violations after 12 iterations, then two antenna
rounds of 58 and 4 diodes).
New in this pass is the repair round of ``flow/route_repair.tcl``, which runs
before fill on ``5_2_route.odb``.

The repair round
----------------

Extracted timing of the routed database before the round (flow corners,
OpenRCX, one SPEF for both corners):

.. code-block:: text

   worst slack max -0.918
   worst slack min 0.007
   rpc.map_band_a[39]$_DFF_PN0_/D          2.507    3.273   -0.765 (VIOLATED)
   lanes[2].fit_lane.memory.memory/A_DIN[23]    0.595    0.945   -0.350 (VIOLATED)
   lanes[1].fit_lane.fit_intercept[2]$_SDFF_PN1_/D    2.507    2.755   -0.248 (VIOLATED)
   lanes[4].fit_lane.memory.memory/A_REN    0.595    0.783   -0.188 (VIOLATED)

On the estimate of a fresh global route the round read WNS -0.541 ns and hold
-0.061 ns, and repaired them to +0.056 and +0.055 ns (margins 0.05 and 0.06):
49 buffers in 52 nets for slew, capacitance and fanout, then 7 buffers, 9
resized cells and 3 pin swaps for setup.
16 clock nets were over the 0.20 ns clock slew bar on the extracted
parasitics and were split, most of them trunk nets whose sg13g2_buf_16 reaches
its loads over 400 to 900 um.

.. code-block:: text

   repair: clock driver clkbuf_7_33_0_clk_regs (sg13g2_buf_16) at 0.257 ns: 4 of 5 loads, 719 um to the farthest moved to clkslew_0
   repair: 16 clock nets split
   repair: cells added 193, resized 7, moved 28, nets rerouted 399 (of them 13 named by the router's violation report)

The incremental detailed route reached 0 violations; three antenna rounds
(23, 1 and 4 diodes) each routed again to 0.
The final report read WNS -0.42 ns and TNS -0.47 ns on its own extraction.

How the round was built
-----------------------

Each step was tried on the kit's small example design before this run:

- OpenRCX rewrites the wires it extracts so that the detailed router then
  stops on them (DRT-1010, non-orthogonal wire). Extraction runs in a session
  of its own (``flow/extract.tcl``) and the round reads its SPEF.
- On a routed database the resizer builds buffer trees from the global routes.
  With no global route in memory it crashed in
  ``grt::GlobalRouter::getPinGridPositions``; after ``global_route
  -start_incremental`` alone it stopped on RSZ-0074. After a fresh global route
  and ``estimate_parasitics -global_routing`` it ran.
- A buffer added in the database, ``insert_buffer`` and a master swap in the
  database each left the resizer's parasitics inconsistent (EST-0104), so
  clock nets are split after the resizer's last command.
- On the global route's estimate 26 clock nets read over the bar, the clock
  root's input at 0.87 ns; on the extracted parasitics 16 did. The plan is now
  made on the extracted parasitics.

Sign-off
--------

``signoff run signoff/melitaea_msc.toml -D work=build/closure -j 8 --record``
took 19 minutes and wrote runs/signoff.csv.
It passed lock, design, size, bench, coverage, mutants, placement, corners,
grid, antenna, macros, constrained, exceptions, sdc, lvs, goals and record.
DRC with the kit's main rules found no marker, the router's check found no
fault, and the clock checks passed, so the pending rows for drc, routing and
clock slew had nothing left under them.
It failed:

.. code-block:: text

   ERROR rtl, structure, crossings, equiv, power, ir, gatesim:
         final.v:218294: ERROR: Cannot add cell `\clkslew_0' because a signal with the same name was already created
   FAIL  parasitics: 15 of 71061 loaded nets have no or partial parasitics (unrouted or open?): clkslew_15, clkslew_14, ...
   OPEN  slack: setup/func/slow_1p08V_125C: -0.83531 ns, lanes[1].fit_lane.intercept_sum[4]$_DFF_P_/Q
         to lanes[1].fit_lane.fit_intercept[2]$_SDFF_PN1_/D; 12 of 13213 endpoints miss, by 2.177 ns in all
   OPEN  slack: hold/func/fast_1p32V_m40C: -0.033419 ns, link_in.segment_register[1].held[35]$_DFF_P_/Q
         to lanes[0].fit_lane.memory.memory/A_DIN[35]; 3 of 13195 endpoints miss
   OPEN  electrical: slow: 21 slew pins (worst 3.08 ns against 2.507) and 31 capacitance pins
         (worst 373.4 fF against 300); typ and fast: lanes[4].fit_lane.memory.memory/A_REN over its slew limit

Causes and fixes for the next run
---------------------------------

- Each split buffer and its new net had the same name (``clkslew_0``), which
  the netlist readers reject. Buffers and nets are now named apart
  (``clkslew_buf_N``, ``clkslew_net_N``).
- Only nets of the signal type were put on the reroute list, so the split
  clock nets kept their old wires; the parasitics check found them open.
  Clock nets are now rerouted too.
- The worst setup path is a sg13g2_nand2_1 driving 0.30 pF to a flop 355 um
  away across a coefficient SRAM's row, and the SRAM write data and read enable
  nets detour around the macros. The global route's estimate, on which the
  resizer works, reads those nets far lighter than extraction does, so the
  resizer left them. The round now also lists every load pin and driver over
  the slew or capacitance limits on the extracted parasitics and gives each
  such net a sg13g2_buf_4 halfway to its far loads, after the resizer's last
  command.
- The global route's estimate read hold at the coefficient SRAMs' data pins
  about 0.09 ns better than the sign-off's extraction: the hold margin goes
  from 0.06 to 0.12 ns.
