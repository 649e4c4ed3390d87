Close-pair ECO on the signed-off base
=====================================

``make eco ECO_CORES=6`` ran eco/eco.tcl on the sixth pass's routed base
(runs/route_sixth.rst) in the same clone, at commit 2cd4dbc, with the RTL
patch rebased on the per-unit stage markers.
It took 67 minutes to the filled database, most of them in its two detailed
routes (the second after the antenna diodes).
Floorplan, SRAM placement and clock tree are those of the base; the five new
flops joined leaves of runs/eco_leaves.txt (renewed from this base) and the
shortest clk chains (806, 805, 806, 805, 805, 806 and 805 flops).

.. code-block:: text

   eco: 232 gates from close_pair_gates.v
   eco: 72770 base cells and 72809 nets held, 230 new nets open to the repair
   eco: before repair, worst max slack through the ECO 1.176 ns
   eco: after repair, worst max slack through the ECO 2.188 ns
   eco: cells added 270, base cells resized 0, base cells moved 0
   eco_figures: cells added 276 (6 antenna diodes, 21 buffers, 244 ECO gates, 5 flops)
   eco_figures: cells moved 0, resized 0, removed 0
   eco_figures: base nets rerouted 545, new nets 270
   eco_figures: cells added or moved 276 (at most 400)

============================== ======================= =======================
Figure                         first ECO (first base)  this ECO (sixth base)
============================== ======================= =======================
Cells added                    268                     276
Cells moved or resized         0                       0
Base nets rerouted                                     545
============================== ======================= =======================

Detailed routing did not converge.
The first route fell to 66 violations by its 12th iteration and ended its 24
at 106; after six antenna diodes the second ended at 188, and the database was
written with them.
The report (eco_route_drc.rpt) holds 93 shorts, 12 metal spacing and one cut
spacing violation, most of them on Metal4 at about x = 475 to 480 um,
y = 1,526 to 1,576 um, beside window.tables[1], between the supply nets and
the base nets that the ECO reads (config_registers.momentum_data[0], [2], [3]
and target_e9[1]).
The script takes the guides of its touched nets from a full global route run
with -allow_congestion before the resizer (the resizer needs a global route's
estimate on this database), which is the likely cause, though no run has
shown it.
The script of commit c73c804, which used an incremental global route and a
per-net repair, routed clean on the fourth pass's base (its sign-off passed routing,
DRC and LVS), while this script left 28 router violations on that base.
The next step is to take the guides from an incremental route after the
resizer's last command, or to reroute the nets of the violation report with
their neighbours.

Sign-off
--------

``signoff run signoff/melitaea_msc_eco.toml -D work=build/flow -j 12 --record``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  goals        6 of 6 items passed
   FAIL  routing      4 of 9 items passed
   fail shorts: 4 shorts: VDD to config_registers.target_e9[1] on Via4 at 434.400 1519.980 um, VSS to
        config_registers.target_e9[1] on Metal4 at 451.200 1489.740 um, VDD to config_registers.momentum_data[3]
        on Via4 at 500.780 1520.400 um, VSS to config_registers.momentum_data[3] on Via4 at 505.002 1499.820 um
   FAIL  lvs          11 of 12 items passed
   FAIL  drc          3 of 6 items passed (M4.b 3, M4.e 1, M5.b 3)
   SIGNOFF FAIL melitaea_msc_eco (not signed off): 27 passed; failed: routing, drc, lvs

Setup is +0.013 ns and hold +0.028 ns, latency 14 cycles for every crossing,
power 111.67 mW and IR drop 0.19%; the sign-off counts eco_cells as 270.
runs/signoff.csv holds the run's figures.
The misses stand in signoff/pending.

On the ECO's database ``make eco-own-checks`` passed (all eight chains
shifted, the clk chains with the new flops included; four-state simulation
on the patched RTL; targets), ``make views-only VIEWS_VARIANT=eco`` and
``make check-views VIEWS_VARIANT=eco`` passed at every corner, and the pin
order written from it is identical to doc/pin_order.csv.
