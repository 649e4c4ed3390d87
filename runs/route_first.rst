First detailed route
====================

The first detailed route started from the global route of
runs/global_route.rst (0 overflow) with the router's default of 64
iterations, 8 threads.
Violations by iteration:

====================== ======= ======= ======= ===== ===== ==== ==== ==== =====
Iteration              0       1       2       3     4     5    6    7    8    9-12
====================== ======= ======= ======= ===== ===== ==== ==== ==== =====
Violations             26,465  12,474  11,651  605   122   42   23   20   20   9
====================== ======= ======= ======= ===== ===== ==== ==== ==== =====

The 13th and later iterations work on stubborn tiles only.
Each took about 4 minutes and none removed a violation, so the run was stopped
during the 13th, about 80 minutes after it started.
It wrote no database.

The router's report at the 10th iteration lists what was left:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:clknet_1_0_1_link_in.input_register\[7\].gate.gated_clk net:link_in.segment_register\[4\].held\[13\]
     bbox = (66.3400, 515.4400) - (66.6200, 515.6600) on Layer Metal2
   violation type: Metal Spacing
     srcs: net:clknet_1_1_1_link_in.input_register\[6\].gate.gated_clk net:lanes\[0\].fit_lane.word_mask\[16\]
     bbox = (61.5150, 531.0400) - (61.5800, 531.3300) on Layer Metal2

All ten are Metal2 spacing faults between a clock net of the input register's
gated clocks and a data net, 60 to 70 um from the west edge, where the input
register and the west pins are densest (west strip 47.6% at placement).
The tree's nets carry a non-default rule with double spacing, which leaves
little room there.

Fix in the next run: ``DETAILED_ROUTE_END_ITERATION = 12`` stops the router
after its guide-tile passes, so the run ends with its few spacing faults in
about 80 minutes and the faults stand in the sign-off's DRC.
Not yet tried: a lower density in the west strip around the input register's
clock gates, or the input register's leaf nets without the non-default rule.
