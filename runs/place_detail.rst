Detailed placement
==================

The globally placed design of the first placement (``3_3_place_gp.odb``) was
taken through ORFS's resize and detailed placement steps (8 threads).
repair_design found few faults, because the floorplan step had already
removed ABC's buffers and the placer spreads the fanout trees:

.. code-block:: text

   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0035] Found 228 fanout violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 259 buffers in 254 nets.
   Design area 1709255 um^2 49% utilization.

Legalization moved cells by 3.0 um on average and 135.1 um at most, with no
placement violations left.
The SRAM read registers, which ``flow/read_flops.tcl`` had put in front of
their DOUT pins, legalized there.
Measured from each DOUT pin to the register it drives, the mean distance is
12 to 16 um at every coefficient and window table, and the worst is 34.2 um.
At the momentum table the mean is 27.6 um and the worst 73.3 um, because
the selector's own cells crowd the row in front of it.

Timing was read with ``make place_report REPORT_ODB=3_5_place_dp.odb`` at
the slow corner, with ideal clocks, the 5% derates, 0.22 ns of setup
uncertainty, and test_mode and scan_en held low:

.. code-block:: text

   worst slack max 0.533
   tns max 0.000
   lanes[1].fit_lane.sum_zx[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.707    6.173    0.533 (MET)

The placed design therefore meets the bar of about 5% of the period
(-0.36 ns or better) with 0.53 ns to spare, and the clock tree was started.

====================== =============== ===============
Figure                 Global place    Detailed place
====================== =============== ===============
Setup WNS, slow, ns    +0.487          +0.533
Setup TNS, ns          0.000           0.000
Instances              66,567          66,826
Cell area, um2         not read        924,091
Band B density         54.6%           54.8%
====================== =============== ===============

The cell area is the design area without the 785,164 um2 of the SRAMs.
Hold was not judged here, because with ideal clocks it means little.
