ECO on the routed base
======================

``make eco-layout`` ran eco/eco.tcl on the routed base database of
runs/route_final.rst (6_final.odb), 4 threads.

The first attempt stopped while stitching the packet flag back into a chain:

.. code-block:: text

   Error: eco.tcl, 342 eco: no chain flop found for config_registers.packet_at\[10\]$_DFF_PN0_

On the routed base a hold buffer sits between packet_at[9] and its successor
in the chain, so no scan input hangs directly on packet_at[9]'s output.
The script now falls back on the selector's flops, and the second attempt went
on:

.. code-block:: text

   eco: config_registers.packet_at\[10\]$_DFF_PN0_ stitched after selector/pick_found$_DFF_PN0_, ...
   eco: 365 nets repaired, 31 buffers added
   eco: cells added 268, base cells resized 0, base cells moved 0
   eco: 399 nets touched

The incremental detailed route of the touched nets went from 1,945 violations
to 0 in nine iterations, which also cleared the base's residual spacing faults
in the area it rerouted.
The router's antenna check then found 5 violations, inserted 7 diodes and
started another incremental route, which was still running when this record
was written.
The ECO's final report, GDS and sign-off have not run.

=================== ==========
Item                ECO
=================== ==========
Cells added         268 (limit 400 added or moved)
Base cells moved    0
Base cells resized  0
Nets touched        399
Route violations    0 before the antenna round
=================== ==========
