Ninth pass: clock sinks judged at typ in the repair round
=========================================================

The eighth pass signed off neither revision: one clock pin,
lanes[2].fit_lane.record_position[3]/CLK, read 151.76 ps at typ against the
specification's 150 ps (runs/route_eighth.rst).
The repair round judged clock pins only at slow, against 0.20 ns, and only on
its first extraction.

Cause
-----

The register hangs on the trunk net clknet_7_108_0_clk_regs, whose driver
sits about 600 um from its farthest load.
On such a wire the transition follows the wire's RC, which changes little
between corners, while the round's bar of 0.20 ns at slow assumed a
buffer's own ratio of about 1.54 between slow and typ.
Timed on the sign-off's parasitics of the eighth pass, the pin read
0.190 ns at slow, under the bar, and 0.156 ns at typ, over the limit.
The flow's extraction uses the same extractor, rules, cut resistances and
capacitance scale as the sign-off, so the miss lay in the corner and not in
the parasitics.
With the flow's SDC on the sign-off's typ parasitics the pin read 155.7 ps,
3.9 ps above the sign-off's 151.76 ps.

Commit 420229b, titled as a revert of the second round's clock splits, added
them instead.
The third build of the eighth pass was made with them; its record said
otherwise.

Fix
---

Commit 60d5d93 changes the repair round (flow/route_repair.tcl):

- A session of its own (flow/clock_slews.tcl) reads the typical views, the
  flow's SDC and the round's extraction, and lists clock sinks over a bar.
- The first round splits nets with a sink over 0.13 ns at typ, beside the
  nets over the slow bar.
- Before the second round's hold and setup mending, nets with a sink over
  0.13 ns at typ are split and routed in a pass of their own, so that the
  mending sees the new clock arrivals. The second round splits no other
  clock net.
- After the round's last change the result is extracted once more and every
  sink is judged against 0.14 ns at typ. Nets over it get one closing
  split, which no hold mending follows, and the round stops with an error if
  a sink stays over it. On this pass no sink was over it.

Base revision
-------------

``make final NUM_CORES=12`` restarted at the repair stage from the eighth
pass's routed database (flow/restart.sh found every earlier stage's inputs
unchanged).
The RTL is that of commit b55cace.

The first round found two sinks over the bar at typ.
It split eight clock nets: clknet_7_108_0_clk_regs for the first sink, and
seven tree nets over the slow bar, as on the eighth pass, whose splits also
mend the second sink.

.. code-block:: text

   repair: clock sink lanes[2].fit_lane.record_position[3]$_DFF_P_/CLK at 0.1504 ns at typ, 0.185 ns at slow
   repair: clock sink lanes[5].fit_lane.plane_intercept[3]$_DFF_P_/CLK at 0.2503 ns at typ, 0.302 ns at slow
   repair: clock driver clkbuf_7_108_0_clk_regs (sg13g2_buf_16) at 0.185 ns: 5 of 6 loads, 697 um to the farthest moved to clkslew_buf_0

After the first round no sink was over the bar, so the second round split
no clock net.
Its setup mending split two nets on lane 4's sum_zx[15] paths (-0.208 ns
after the first round) and padded two pins for hold.
The closing check read:

.. code-block:: text

   clock slews: 0 of 6392 clock sinks over 0.140 ns at typ; worst link_in.segment_register[7].held[47]$_DFF_P_/CLK at 0.0977 ns

The round took 18 min 19 s and ended at setup +0.142 ns and hold +0.035 ns
on its extraction.
Commit 50c8631 reduced the closing check to one split (it had allowed two) and
shortened a script header.
The repair stage rebuilt from that flow gave a 6_final.def and 6_final.v
identical to this pass's (MD5 37f2de521891179e1aac963dcf2b071f and
65f83a5e4ced9d7ca5b926736a53ec7e), so the figures here stand for it.

The base sign-off (``signoff run signoff/melitaea_msc.toml --record``):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 172 s
   SIGNOFF PASS melitaea_msc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================  ==============  ===============
Figure                     Eighth pass     Ninth pass
=========================  ==============  ===============
Sign-off                   FAIL (clocks)   PASS, 29 checks
Clock sink slew at typ     151.76 ps       97.65 ps
Setup at slow              +0.142 ns       +0.142 ns
Hold at fast               +0.041 ns       +0.041 ns
Power, workload            110.60 mW       110.63 mW
Cell area                  1,084,080 um2   1,084,142 um2
=========================  ==============  ===============

Own checks of the base (``make own-checks``): scan-sim PASS on all eight
chains, four-state PASS, targets PASS, macro-diodes PASS (2,513 diodes, SRAM
pins' diodes within 13.5 um, SRAM-driven gates' within 14.9 um, 13 of 619
port-driven gates with the nearest diode beyond 15 um, farthest 141.4 um, not
judged) and antenna-strict PASS (no item in 31 rules, none between 200 and
220).
The views were written (``make views-only``), ``make check-views`` passed,
and the pin order equals doc/pin_order.csv.

The four-state check that stopped once in its compile on the eighth pass
did not stop in this pass: it passed in the three own-check runs beside the
sign-offs (the base and both ECO builds), in three runs side by side in
folders of their own and in two side by side in one folder.
Its cause is still unknown.

ECO revision
------------

``make eco ECO_CORES=6`` on the ninth pass's routed base.
The first build missed setup at slow:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.048331 ns (at least 0), lanes[1].fit_lane.crossing_at[2]$_DFF_PN0_/Q to lanes[1].fit_lane.sum_zx[15]$_DFF_P_/D; 4 of 13387 endpoints miss, by 0.1351 ns in all

The ECO stitches close_threshold[1] into scan chain 2 after lane 1's
crossing_at[2], which stands 318 um away, since the chains are kept within
one flop of each other.
Its scan delay cell stood beside the new flop, so the wire between the two
flops hung on crossing_at[2]'s functional output, which drives lane 1's Szx
adder.
Timed on the sign-off's parasitics of each revision, the output's load rose
from 52 to 180 fF, and its transition at slow from 0.34 to 1.13 ns.
The eighth pass's ECO ended at +0.012 ns against its base's +0.142 ns; its
stitch was not read.
The delay cell now stands beside the flop before it (eco/eco.tcl), so that
the flop's output sees only the cell's input pin.

Second build (the ECO flow of this commit):

.. code-block:: text

   eco_figures: cells added 295 (15 antenna diodes, 28 buffers, 247 ECO gates, 5 flops)
   eco_figures: cells moved 0
   eco_figures: cells added or moved 295 (at most 400)
   SIGNOFF PASS melitaea_msc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=========================  ================  ================
Figure                     First build       Second build
=========================  ================  ================
Sign-off                   FAIL (slack)      PASS, 30 checks
Setup at slow              -0.048 ns         +0.138 ns
Hold at fast               +0.041 ns         +0.040 ns
Clock sink slew at typ     98.37 ps          97.66 ps
Power, workload            110.68 mW         110.68 mW
ECO cells, sign-off count  280               280
=========================  ================  ================

The frozen check found no change to ports, pins, pin order, outline, clock
tree or placement.
Own checks of the ECO revision (``make eco-own-checks``): scan-sim, four-state,
targets, macro-diodes and antenna-strict (no item, none between 200 and 220)
pass.
The ECO's views were written, ``make check-views`` passed (the clk reference
pins of the block and the view stand at most 3.0 ps apart), and the pin order
equals doc/pin_order.csv.

Not run
-------

No release (``make release``) was run, and the extra DRC rules were not run.
The layouts were made at NUM_CORES=12 and ECO_CORES=6; other thread counts
give other databases.
