Floorplan check on a moved pin
==============================

flow/check_floorplan.tcl holds the placed design to the floorplan and scan
targets in CI.
To show that it fails on a bad input, it was run on the flow's own database
after global placement and scan stitching (``3_3_place_gp.odb`` of a
``make ci`` run from a copy of the tree), and then on a copy of that database
in which ``cand_valid`` had been moved from the east edge to the west edge
with ``place_pin``.

On the copy the check printed:

.. code-block:: text

   check_floorplan: FAIL pin cand_valid is on the west edge, not the east
   check_floorplan: pins by edge: west 606 east 66 south 20 north 0
   check_floorplan: FAIL 1 pins in all are on the wrong edge
   check_floorplan: 2 failures

and exited with status 1.

======================== ============ ============
Item                     Original     Moved pin
======================== ============ ============
Pins west, east, south   605, 67, 20  606, 66, 20
Pins on the wrong edge   0            1
Other failures           0            0
Exit status              0            1
======================== ============ ============

Both runs passed every other item: a starting utilization of 47.94% against
48%, a die of 1682.4 x 2187.12 um (height over width exactly 1.3), six macro
rows alternating R0 and MX with their pins towards the bands, the keep-out
blockages, channels of at least 150.1 um west of the coefficient SRAMs, the
routing layers (Metal2 to Metal5) and eight scan chains.
Chains 0 to 6 held 793 or 794 clk flops each and chain 7 held the 705
rpc_clk flops, and none ended on a synchronizer's first stage.

A second copy, in which the scan input of the last flop of chain 4 had been
disconnected, failed with ``chain 4 ends at a fork or an open end of 0 scan
sinks`` and ``1 scan flops are on no chain``.
Other faults, such as a wrong macro orientation, were not planted.

The cells whose centers lie in a keep-out (20 at global placement) are
reported but not failed, because global placement does not legalize.
On a private run through detailed placement the same count was 0.
