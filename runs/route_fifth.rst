Fifth pass: clean rebuild with fitted wire RC and per-unit stage markers
=======================================================================

The flow ran from an empty build folder in a clean clone at commit ae365cb
(``make final NUM_CORES=8``, work folder ``build/flow``), with the per-unit
stage markers, the fitted wire RC, the block's electrical limits and the
stage margins (runs/rc_correlation.rst, runs/global_route_rc.rst).
The clone took commit 3b8bc4b before the repair round started, so the round
judged signal nets at the block's transition limit of 1.5 ns.
The whole flow took 2 h 15 min, of which detailed routing took 79 min and
the repair round 27 min.

Detailed routing ended its 12 iterations at 0 violations (27,957 after the
first pass, 19 after the sixth, 0 after the twelfth), and each of its three
antenna rounds (77, 4 and 1 diodes) routed again to 0.
The repair round's incremental route and its antenna rounds ended at 0 too.

.. code-block:: text

   repair: before repair, extracted        worst slack max -0.521 (scan-enable pins), min -0.033
   repair: 15 clock nets over the clock slew bar, extracted
   repair: 159 macro input pins short of the hold margin, extracted
   repair: 20 load pins and 11 drivers over the slew or capacitance limits, extracted
   repair: after repair, global route estimate   worst slack max 0.061, min 0.060
   repair: cells added 503, resized 12, moved 9, nets rerouted 995

Sign-off
--------

``signoff run signoff/melitaea_msc.toml -D work=build/flow -j 10 --record``:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.073943 ns (at least 0), selector/g_row[0].g_column[5].g_stored.stored$_DFF_P_/Q
        to lanes[3].fit_lane.coefficient[21]$_DFF_P_/SCD; 1 of 13347 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst window.tables[0].memory.memory/A_WEN 0.9294 ns (at most 0.5952)
   fail pending/setup/*: nothing fails under the pending row melitaea_msc:slack:setup/*: remove the row
   SIGNOFF FAIL melitaea_msc (not signed off): 27 passed; failed: slack; open: electrical

Setup is met at every corner for the first time: +0.013 ns at the slow
corner, on lanes[1].fit_lane.crossing_at[1] to lanes[1].fit_lane.sum_zx[13],
which now starts at the lane's own marker.
The capacitance limits and the kit's 2.507 ns transition limit are met on
every data pin.
Every other check passes, DRC with the kit's main rules and LVS among them.

Two misses are left, and both come from the round's own order.
The capture clock of the hold miss runs through clkslew_buf_3 and
clkslew_buf_7, two of the clock splits that the round applies after the
resizer's last hold repair, and they delay it by about 0.25 ns.
The two SRAM write enables are driven over a long net by a sg13g2_buf_1
(fanout25900) that the resizer's repair_design added in the same round, with
0.86 ns of transition on its own estimate.
The round now extracts its result once more and puts a delay cell at every
pin short of hold and a buffer into every net over a limit (commit b3a7889,
runs/route_sixth.rst).

============================== =============== ===============
Figure                         fourth pass     fifth pass
============================== =============== ===============
Setup WNS, slow (ns)           -0.262          +0.013
Setup endpoints missing        16              0
Hold WNS, fast (ns)            +0.006          -0.074
Slew pins over, slow           9               2 (SRAM pins)
Capacitance pins over          26 + 2          0
Power, workload (mW)           108.06          111.63
Placed cells                                   72,753
Router violations              0               0
============================== =============== ===============

Selector and band density
-------------------------

An own STA run on this database with the sign-off's slow SPEF and the
functional SDC (scan_en and test_mode at 0) gives the selector's worst
register-to-register setup slack as +1.513 ns, selector/valid[0] to
selector/pick_position[2].
flow/report_regions.tcl on the same database:

.. code-block:: text

   Region                                       Box (um)     Free um2    Cells um2  Density
   west strip                             25 26 145 2158       255830       148951    58.2%
   band A                             145 1576 1657 2037       687919       180629    26.3%
   band B                              145 854 1657 1315       690192       437269    63.4%
   band C                               145 147 1657 593       665065       191521    28.8%
   RPC area                              145 736 872 854        83716        56696    67.7%
   selector area                        504 880 940 1315       188605       134684    71.4%
   Selector: 5800 cells of 123305 um2, 19.7% of that area inside the selector area

The selector loop has over 1.5 ns to spare without a fence, so the fence is
closed as not needed (specification, Floorplan).
The worst setup path lies in lane 1 (band A), the hold miss behind the clock
splits in lane 3, global routing had no overflow and detailed routing reached
0 violations, so band B's density is not the cause of any miss and the tiers
keep equal heights.
