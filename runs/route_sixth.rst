Sixth pass: the repair round's second pass, signed off
=====================================================

The repair stage ran again on the fifth pass's routed database
(runs/route_fifth.rst), in the same clone, after the repair round gained its
second pass (commit b3a7889).
flow/restart.sh found every stage up to detailed routing unchanged by content
and kept it, so synthesis, placement, the clock tree and detailed routing are
those of the clean rebuild at ae365cb; only the repair stage and the final
report were redone (``make final NUM_CORES=8``, 38 min and 6 min).
The first pass of the round did as on the fifth pass.
The second pass extracted its result and found what the sign-off had found:

.. code-block:: text

   repair: after the first round, extracted     worst slack min -0.074
   repair: 5 pins short of the hold margin, extracted
   repair: 2 load pins and 0 drivers over the slew or capacitance limits, extracted
   repair: net net25898 from fanout25900: 5 of 8 loads moved to sigfix_buf_0, 512 um to the farthest
   repair: lanes[3].fit_lane.coefficient[21]$_DFF_P_/SCD hold -0.074 ns, setup 6.034 ns, delay cell holdfix_buf_0 added
   repair: cells added 6, resized 0, moved 0, nets rerouted 12

The 12 nets routed again to 0 violations, with one antenna diode.
The flow's extraction read the hold miss at -0.074 ns, as the sign-off did,
so the two now agree.

Sign-off
--------

``signoff run signoff/melitaea_msc.toml -D work=build/flow -j 10 --record``
(figures in runs/signoff.csv):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          (the kit's main rules)
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS melitaea_msc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make own-checks`` on the same database passed: all eight scan chains
shifted (804 and 805 cycles for the clk chains, 705 for rpc_clk), the
four-state simulation passed, and the targets script passed (utilization
48.25% at the floorplan, outline 1.300, clk skew 0.561, 0.350 and 0.249 ns at
slow, typ and fast). The targets script failed first on the ECO leaves of
runs/eco_leaves.txt, which still named the fourth pass's tree; the list was
renewed from this build's report and the script then passed.
``make views-only`` and ``make check-views`` passed at all three corners
(inputs within 0.001 ns, outputs within 0.106 ns of the block's timing).

============================== =========== =========== ===========
Figure                         fourth      fifth       sixth
============================== =========== =========== ===========
Setup WNS, slow (ns)           -0.262      +0.013      +0.013
Hold WNS, fast (ns)            +0.006      -0.074      +0.026
Slew pins over                 9           2           0
Capacitance pins over          28          0           0
Power, workload (mW)           108.06      111.63      111.63
IR drop                                    0.19%       0.19%
Placed cells                               72,753      72,759
Router and DRC violations      0           0           0
Sign-off verdict               OPEN        FAIL        PASS
============================== =========== =========== ===========

The picture of this database is runs/routed_sixth.png (cells by unit, clock
nets in yellow, signal wiring in grey) with its routing congestion in
runs/routed_sixth_congestion.png.

``signoff run signoff/melitaea_msc.toml -D work=build/flow -j 8 --release``
on the same database, after runs/signoff.csv was recorded, gave
``SIGNOFF PASS melitaea_msc: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, the record check comparing its figures with that file.
