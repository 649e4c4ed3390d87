Clock trees
===========

Both trees were built by ORFS's clock tree step on the detailed placement,
with leaves of up to 8 sinks (``CTS_CLUSTER_SIZE = 8``), a buffer every
100 um on the trunks (``CTS_BUF_DISTANCE = 100``) and sg13g2_buf_16
throughout.
Before the tree is built, ``flow/clock_prepare.tcl`` takes the eleven SRAM
clock pins off the clk net.
After it, ``flow/clock_leaves.tcl`` splits crowded nets, hangs each SRAM
clock pin on the nearest register leaf of clk that has room, and writes the
selector's leaves to ``eco_leaves.txt`` (copied to ``runs/eco_leaves.txt``).
``flow/cts.tcl`` then reads the SDC again with the tree built, repairs setup
at the slow corner and hold at the fast one in one session, and legalizes.

Attempts
--------

The first attempt stopped in the hook when it tried to split a selector
leaf of 8 sinks by a copy of its buffer on the same parent net:

.. code-block:: text

   [ERROR FLW-0912] Splitting clknet_leaf_47_selector\/g_slot\[1\].slot_clk would give
   clknet_3_4_0_selector\/g_slot\[1\].slot_clk a fanout of 9

The tree builder fills the level above the leaves to 8 as well, so a copy
has no room there.
The split was made recursive: a parent that the copies take over 8 is split
the same way, and the depth of the tree does not change.

The second attempt stopped at the hook's own fanout check, on two nets that
the tree builder had left at 16 sinks:

.. code-block:: text

   Clock leaves: clknet_0_link_in.input_register\[3\].gate.gated_clk drives 16 sinks, over its limit of 8
   Clock leaves: clknet_0_link_in.input_register\[2\].gate.gated_clk drives 16 sinks, over its limit of 8
   [ERROR FLW-0914] 2 clock nets drive more sinks than their limit

The hook now splits every tree net over its limit, not only the selector's.
The third attempt passed:

.. code-block:: text

   Clock leaves: 125 nets split, 144 buffers added
   Clock leaves: selector/momentum_table.memory clocked from clknet_leaf_72_clk_regs, 39.1 um from its driver
   Clock leaves: 375 selector leaves written to .../eco_leaves.txt
   [INFO RSZ-0051] Resized 36 instances: 36 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 460 hold buffers.

Every SRAM joined a leaf within 34 to 62 um of its pin.
Tree nets by fanout after the hook:

====== ==== ==== ==== ==== ==== ==== ==== ====
Sinks  1    2    3    4    5    6    7    8
Nets   103  375  105  543  493  149  72   204
====== ==== ==== ==== ==== ==== ==== ==== ====

Of the 375 leaves that clock selector flops, 44 have 3 sinks, 229 have 4,
80 have 5 and 22 have 6, so each can take at least two of the close-pair
change's four flops.

Insertion delay and skew
------------------------

From ``report_clock_latency`` on the placed tree, before timing repair (rise
edges; only the slow and fast corners are loaded in the flow):

========= ====== =============== ========
Clock     Corner Latency, ns     Skew, ns
========= ====== =============== ========
clk       slow   2.171 to 2.980  0.810
clk       fast   1.171 to 1.745  0.574
rpc_clk   slow   1.144 to 1.444  0.300
rpc_clk   fast   0.512 to 0.724  0.212
========= ====== =============== ========

The skew of clk comes from the clock gates.
The tree builder puts the 28 gates on a tree of their own with 4 buffers in
each path, and gives every gated net its own tree of 4 to 7 buffers below
the gate, while the ungated registers sit 13 to 14 buffers deep.
The earliest register is behind a selector gate and the latest an ungated
flop of lane 5.

Timing after repair
-------------------

================================ ========== ==========
Figure                           Before     After
================================ ========== ==========
Setup WNS, all groups, ns        -0.572     -0.206
Setup WNS, clk group, ns         n/a        -0.011
Setup TNS, all groups, ns        n/a        -7.779
Hold WNS, ns                     -0.614     +0.007
Hold buffers                     0          460
Cell area, um2                   1,015,544  1,029,683
================================ ========== ==========

The cell area leaves out the SRAMs.
The worst setup paths after repair (-0.206 ns, and all of the TNS but 0.011 ns) run from scan_en to the scan
enables of the RPC input register, which are clocked by rpc_clk.
The flow leaves scan_en free and times it against clk, so the path is bound
by the crossing's 7.272 ns maximum delay with the mean clk arrival in the
input delay.
Sign-off holds scan_en at 0 in the functional mode and gives it 10 ns in the
shift mode at 50 ns, so this path is the flow's alone.
The worst clk path is the clock gating check of an RPC map entry's gate,
at -0.011 ns.

Not checked here: the typical corner, and the skew of the registers on port
paths, which sign-off judges on the routed design.
