Scan shift simulation on planted faults
=======================================

``make scan-sim`` writes a netlist from the flow's database with OpenROAD,
traces each chain back from its ``scan_out`` through buffers to its
``scan_in``, and simulates the netlist in Icarus with cells from Yosys's
``read_liberty``.
The design is held in shift mode (``test_mode`` and ``scan_en`` high, both
resets high) while clk and rpc_clk run at 50 ns.
Every chain receives alternating bits, a walking one and pairs of bits, each
chain two cycles later than the one before, and passes when its output shows
the whole pattern delayed by exactly its traced length.

The run used the database after global placement and scan stitching
(``3_3_place_gp.odb``), and then two copies of it with one fault each, written
under ``build/``:

- cut link: the scan input of the 400th flop from the end of chain 4
  (``lanes[2].fit_lane.slope_sum[27]``) disconnected;
- stopped clock gate: the test enable of
  ``config_registers.carried_gate[0].gate.latch``, which clocks 27 flops,
  tied low.

On the cut link the trace and the simulation both failed:

.. code-block:: text

   scan_netlist: chain 4 FAIL: lanes\[2\].fit_lane.slope_sum\[27\]$_DFF_P_ has an open SCD after 400 flops
   scan_shift: chain 4 FAIL, no traced length and pattern never seen at scan_out[4]
   SCAN SHIFT FAIL

The stopped clock gate leaves every chain intact, so the trace passed and only
the simulation found it, in the two chains that hold the gated flops:

.. code-block:: text

   scan_shift: chain 1 FAIL, pattern never seen at scan_out[1]
   scan_shift: chain 2 FAIL, pattern never seen at scan_out[2]
   SCAN SHIFT FAIL

============================ ============ ============== ===========
Database                     Traced       Chains passed  Exit status
============================ ============ ============== ===========
After global placement       8 of 8       8 of 8         0
Cut link in chain 4          7 of 8       7 of 8         2
Clock gate enable tied low   8 of 8       6 of 8         2
============================ ============ ============== ===========

The chains held 793 or 794 clk flops (chains 0 to 6) and 705 rpc_clk flops
(chain 7).
A run took about one minute: 17 s to compile and 33 s to shift 857 cycles.

The same netlist with a clock tree built in a scratch session
(``clock_tree_synthesis`` on the placed database, 2,126 clk buffers and 235
rpc_clk buffers) also passed on all eight chains.
This shows that the zero-delay tree does not race the flops in this model.
The flow's own clock tree and the final netlist have not been simulated yet.
