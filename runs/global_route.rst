Global routing
==============

Global routing runs on the clock tree database with the layer adjustments of
``flow/route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``), which apply to routing only.
The placer keeps the flat 0.3 of ``flow/fastroute.tcl``.

First attempt
-------------

The first attempt reserved 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4
and Metal5, to keep pin access on Metal2 clear for detailed routing:

.. code-block:: text

   Layer     Direction    Original      Derated      Resource
   Metal2     Vertical       769071        250809          67.39%
   Metal3     Horizontal     933931        447071          52.13%
   Metal4     Vertical       779858        625481          19.80%
   Metal5     Horizontal     836716        686285          17.98%

The overflow did not converge in the extra iterations, and the run was
stopped after 25 of them:

=============== ============ ========== ========== ==========
Report          Congested    Overflow   Vertical   Horizontal
=============== ============ ========== ========== ==========
iteration 5     1,194        1,334      1,142      52
iteration 10    624          679        581        43
iteration 15    397          537        369        28
iteration 20    493          557        445        48
iteration 25    663          677        637        26
=============== ============ ========== ========== ==========

The congestion reports put almost all of it in one place, over window
table 2 (outer window A, the top macro row of tier C at x = 305 to 722 um,
y = 593 to 712 um).
Most of the reported cells there have a capacity of 0 and a usage of 1 to 4,
in columns such as x = 496.8 um that run from the macro's pin edge to its
top, so single nets were crossing the macro, where Metal2 and Metal4 are
blocked.
The nets were the band C map registers, layer sums and hit sums
(``lanes[*].fit_lane.map``, ``layer_sum``, ``hit_sum``) between the RPC area
above the row and lanes 4 and 5 below it.
Signals between tiers can only pass a macro row in the channel east of the
window table and in the free area west of it, on Metal2 and Metal4.
With 0.65 on Metal2, a gcell there had about 17 vertical tracks, and the
detours around the 417 um wide macro did not fit.

Fix and result
--------------

Metal2 and Metal3 were set to 0.4, which gives a gcell about 21 vertical
tracks, close to what the placer had planned with.
Metal4 and Metal5 stay at 0.15.
Global routing then converged in 11 extra iterations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          457438        168114           36.75%             0 /  0 /  0
   Metal3          541998        175416           32.36%             0 /  0 /  0
   Metal4          625481         98403           15.73%             0 /  0 /  0
   Metal5          686285         60990            8.89%             0 /  0 /  0
   Total          2311202        502923           21.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4727628 um

======================== ============= =============
Figure                   Metal2 0.65   Metal2 0.4
======================== ============= =============
Overflow at iteration 5  1,334         131
Overflow at iteration 10 679           4
Final overflow           not reached   0
======================== ============= =============

Repair at global route
----------------------

ORFS's global route step then repaired slew, setup and hold with the global
routes' parasitics, and antennas with diodes:

.. code-block:: text

   [INFO RSZ-0034] Found 67 slew violations.
   [INFO RSZ-0038] Inserted 65 buffers in 67 nets.
   [INFO RSZ-0094] Found 107 endpoints with setup violations.
       0* | ... |   -0.612 |       -8.4 |      -33.8 |    107 | lanes\[4\].fit_lane.fit_intercept\[1\]$_SDFF_PN1_/D
    final | ... |    0.012 |        0.0 |        0.0 |      0 | rpc.fifo.g_word\[4\].word_data\[45\]$_DFF_P_/SCE
   [INFO RSZ-0046] Found 524 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 480 hold buffers.
   [INFO GRT-0012] Found 362 antenna violations.
   ...
   [INFO ANT-0002] Found 0 net violations.

Setup at the slow corner read 0.6 ns worse here than after the tree, as
expected from global-route parasitics.
The report after the step, which includes the incremental reroutes and the
diodes, still shows -0.54 ns on the recovery check from test_mode, which
the flow leaves free and sign-off holds at 0, and -0.22 ns on the worst clk
path (``link_in.lookup_tag[6]`` to ``rpc.map_band_a[39]``).
The design area rose to 1,826,831 um2 (1,041,667 um2 of cells), 53% of the
core.
Repair took 576 s for slew and 183 s for timing, and pin access 290 s.
