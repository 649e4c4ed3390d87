Fourth pass: resizer hold margin 0.06 ns and delay cells at macro pins
=====================================================================

The repair round ran again on the routed database of runs/route_second.rst
(``5_2_route.odb``) with the flow at commit be31f23 (``build/closure3``,
8 threads).
The resizer's hold margin is back at 0.06 ns, and every macro input pin with
less than 0.15 ns of hold slack and over 1 ns of setup slack on the extracted
parasitics gets a sg13g2_dlygate4sd1_1 at the pin after the resizer's last
command.

.. code-block:: text

   repair: 16 clock nets over the clock slew bar, extracted
   repair: 54 macro input pins short of the hold margin, extracted
   repair: 27 load pins and 8 drivers over the slew or capacitance limits, extracted
   repair: 16 clock nets split
   repair: 32 signal nets split
   repair: lanes[0].fit_lane.memory.memory/A_DIN[35] hold 0.008 ns, setup 6.214 ns, delay cell holdpad_buf_0 added
   repair: 54 macro input pins padded for hold
   repair: cells added 279, resized 7, moved 28, nets rerouted 584 (of them 13 named by the router's violation report)

The 0.15 ns margin at macro pins comes from the second pass's database: the
flow's extraction read hold at lanes[0].fit_lane.memory.memory/A_DIN[35] as
+0.008 ns where the sign-off of runs/route_second.rst read -0.033 ns, a
difference of 0.041 ns.

Locked legalization succeeded.
The incremental route reached 0 violations, and five antenna rounds (43, 4,
3, 1 and 1 diodes) each routed again to 0.
The round took 55 minutes (3,317 s).
The flow's final report read WNS +0.10 ns and TNS 0.

Sign-off
--------

``signoff run signoff/melitaea_msc.toml -D work=build/closure3 -j 12 --record``
wrote runs/signoff.csv.
Hold is met at every corner, and the pending row for it had nothing left
under it.
Open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.26183 ns (at least 0), link_in.crossing_at[1]$_DFF_PN0_/Q
        to lanes[5].fit_lane.sum_zx[6]$_DFF_P_/D; 16 of 13213 endpoints miss, by 1.434 ns in all
   fail slew/func/slow_1p08V_125C: 9 pins over; worst lanes[1].fit_lane.sum_x[4]$_DFF_P_/D 2.726 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 26 pins over; worst lanes[5].fit_lane.fit_intercept[3]$_SDFF_PN1_/Q 336.4 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 2 pins over; worst window.outer_window[74]$_DFF_P_/Q 302.8 fF (at most 300)

The worst setup path ends in a sg13g2_xor2_1 that drives 150 fF to a single
sg13g2_buf_1, 1.61 ns for that stage: another long net that the global
route's estimate reads light, first seen on this pass's extraction.
The figures of every other check are in the sign-off summary of the README.

Next
----

The round judges the long nets once, on the extraction before it, and the
nets that its own buffers and the antenna diodes create are only seen at
sign-off. A second round on the repaired database (extract, split the nets
over the limits, reroute) is the next step; the setup paths left here are of
that kind.

Sign-off summary: 27 checks passed, among them rtl, structure, crossings,
equiv, gatesim, parasitics, power (108.06 mW), ir, clocks, routing, lvs and
DRC with the kit's main rules; hold slack +0.0057 ns at the fast corner;
setup open and the electrical limits open, as above. The own checks
(``make own-checks``) passed on the same database: all eight scan chains
shifted, the four-state simulation, and the targets script (utilization
47.94%, outline 1.300, clk skew 0.352 ns at slow).
