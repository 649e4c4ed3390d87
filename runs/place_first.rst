First placement of the full design
==================================

The first synthesis of the full RTL was taken through the floorplan and global
placement with ``make place`` (ORFS underneath, 8 threads).
Synthesis gave 102,733 cells, of which 48,731 were ABC buffers that the
floorplan step removes, 6,263 flops and 37 clock gates.
The floorplan script derived the die from that netlist:

.. code-block:: text

   Floorplan: 61547 standard cells (6263 flops) and 11 macros, 48731 synthesis buffers left out
   Floorplan: cell area 882223 um2 with scan flops, macro area 785164 um2
   Floorplan: die 0 0 1682.4 2187.12, height/width 1.3
   Floorplan: core 25.44 26.46 1656.96 2158.38
   Floorplan: core area 3478270 um2, starting utilization 47.9%

Fences
------

The first two placements failed in the global placer.
With a fence for the selector and a strip of rows for each SRAM's read
registers, every fence read a negative utilization and the placer diverged:

.. code-block:: text

   [INFO GPL-0014] Region name: selector.
   [INFO GPL-0015] Region area:                182671.120 um^2
   [INFO GPL-0017] Fixed instances area:       956831.098 um^2
   [INFO GPL-0019] Utilization:                   -15.365 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The fixed area of 956,831 um2 is that of every placement blockage in the core
(the macro halos and the channels' soft blockages), counted into each fence
whether or not it overlaps.
With all blockages removed, the same selector fence read 0 um2 fixed and 65%
utilization and converged.
With hard blockages replaced by instance halos, the soft channel blockages
alone (71,000 um2) still pushed the fence to 106% (GPL-0301).

The read registers are therefore moved in front of their DOUT pins by
``flow/read_flops.tcl`` after global placement, for detailed placement to
legalize.
The selector fence (``flow/place.tcl``) is not hooked into the flow until the
blockages are expressed in a form that the placer does not count into fences.

Result without fences
---------------------

Global placement took 8 min 10 s.
Timing was read at the slow corner with ideal clocks, 5% derates, 0.22 ns
setup uncertainty, scan flops and clock gates in, and test_mode and scan_en
held low:

.. code-block:: text

   worst slack max 0.487
   tns max 0.000
   Startpoint: link_in.crossing_at[1]$_DFF_PN0_
   Endpoint: lanes[4].fit_lane.sum_zx[15]$_DFF_P_

======================== =============== =============== ===========
Run                      Selector fence  Read strips     Outcome
======================== =============== =============== ===========
Fences                   yes             gpl region      GPL-0304
Selector fence only      yes             after gpl       GPL-0305
No fence                 no              after gpl       placed
======================== =============== =============== ===========

Density by region of the placed design (``make place_report``):

==================== ========= ========== =======
Region               Free um2  Cells um2  Density
==================== ========= ========== =======
West strip           255,830   121,772    47.6%
Band A               687,919   152,137    22.1%
Band B               690,192   376,917    54.6%
Band C               665,065   168,978    25.4%
RPC area             83,716    53,001     63.3%
==================== ========= ========== =======

Not run yet: repair_design and detailed placement, global routing (so no
overflow figure, only the placer's estimate), hold, the power grid check on
the placed design, and the clock tree.
