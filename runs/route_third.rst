Third pass: repair round with signal splits and a hold margin of 0.12 ns
=======================================================================

The repair round of runs/route_second.rst ran again on the same routed
database (``5_2_route.odb``) with the flow at commit e54db08
(``build/closure2``, 8 threads): buffers and nets named apart, split clock
nets rerouted, signal nets over the limits on the extracted parasitics split,
and a hold margin of 0.12 ns for the resizer.

.. code-block:: text

   repair: 16 clock nets over the clock slew bar, extracted
   repair: 27 load pins and 8 drivers over the slew or capacitance limits, extracted
   repair: 16 clock nets split
   repair: 32 signal nets split
   repair: legalization with unchanged cells locked failed (DPL-0036), legalizing with them free
   repair: cells added 899, resized 7, moved 151, nets rerouted 1961 (of them 13 named by the router's violation report)

The resizer's hold repair added most of the 899 cells, and five of its hold
buffers found no site within 200 um while the other cells were locked, so the
round legalized again with them free.
The incremental route reached 0 violations; the antenna rounds inserted 72,
then 1 diode, and each routed again to 0.
The whole round took 63 minutes, the final report read WNS -0.72 ns and TNS
-1.43 ns.

Sign-off
--------

``signoff run signoff/melitaea_msc.toml -D work=build/closure2 -j 10``
(20 minutes).
Every check passed except these, and drc, routing and clocks failed only
because their pending rows had nothing left under them:

.. code-block:: text

   OPEN  electrical: slow: 22 slew pins (worst _107157_/B 2.824 ns against 2.507) and
         35 capacitance pins (worst fanout24107/X 439.2 fF against 300);
         typ and fast: lanes[4].fit_lane.memory.memory/A_DIN[16] over its slew limit
   OPEN  slack: setup/func/slow_1p08V_125C: -1.0986 ns, selector/valid[10]$_DFF_PN0_/Q
         to selector/pick_position[4]$_DFF_PN0_/D; 49 of 13213 endpoints miss, by 9.97 ns in all
   OPEN  slack: hold/func/fast_1p32V_m40C: -0.033247 ns, link_in.segment_register[1].held[35]$_DFF_P_/Q
         to lanes[0].fit_lane.memory.memory/A_DIN[35]; 2 of 13195 endpoints miss

rtl, structure, crossings, equiv, gatesim, power (108.43 mW), ir, parasitics,
lvs and DRC with the kit's main rules passed.

What it showed
--------------

- The worst setup path now runs through three sg13g2_dlygate4sd3_1 hold cells
  (0.7 to 0.9 ns each at the slow corner) that the wider hold margin put on
  side branches of the selector's pick logic. The nand2_1 path of the second
  pass is gone.
- The hold miss at the coefficient SRAM's A_DIN[35] stayed: the global route's
  estimate, which the resizer works on, already read it as met.
- New buffers from the repair, which are only timed once routed, carry most
  of the capacitance misses.

Next: the resizer's hold margin goes back to 0.06 ns, and macro input pins
short of hold on the extracted parasitics get a delay cell of their own
(runs/route_fourth.rst).
