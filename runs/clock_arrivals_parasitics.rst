Clock arrivals of the targets script, with parasitics read back
===============================================================

The targets script (``make targets``, signoff/scripts/targets.tcl) reports
each clock's insertion delay and skew from signoff/scripts/clock_arrivals.tcl.
On a routed database that script ran extract_parasitics in its own session
and labelled the figures "extracted", but never wrote the SPEF and read it
back.
In the installed OpenROAD extract_parasitics alone leaves the timer without
parasitics, so every clock arrival it reported was timed on a tree without
wires.
The figures quoted before this record (clk skew 0.561, 0.350 and 0.249 ns at
slow, typ and fast, insertion 1.40 to 1.96 ns at slow, and 0.110, 0.070 and
0.048 ns over the rpc_clk registers, in runs/route_sixth.rst,
runs/release_1_0_1.rst, the README and the integration notes) were taken
without parasitics.
The script also used the platform's rule file without the cut-layer
resistances and the 1.12 and 0.88 capacitance scaling that the sign-off and
the views use.
The sign-off's own clock checks extract for themselves and were not affected.

Repair
------

The script now runs flow/extract.tcl on the routed database in a session of
its own (the kit's rules and the cut resistances), scales the SPEF's
capacitance unit to the corner (1.12 slow, 1 typ, 0.88 fast) and reads it
back with read_spef.
Before it measures, it sums the wire capacitance of every clock net of each
clock, and it fails when a clock has no clock net or any clock net has no
wire capacitance.
A placed database still uses the flow's wire estimate and passes the same
check.

The check fails on the old method
---------------------------------

The check was first run on ORFS's gcd design routed in a folder of its own,
then on the base database of the seventh pass's second repair round
(runs/route_seventh.rst) with the old method, that is the present script with its read_spef replaced by
extract_parasitics in the same session (a driver kept outside the
repository):

.. code-block:: text

   old_method: read_spef /tmp/clock_arrivals_GXZdoh.spef replaced by extract_parasitics in this session
   clock_arrivals: clock clk corner slow nets 1844 wire capacitance 0.0000 pF, 1844 nets without
   clock_arrivals: FAIL clock clk corner slow: 1844 of 1844 clock nets have no wire capacitance (extracted)
   clock_arrivals: clock rpc_clk corner slow nets 281 wire capacitance 0.0000 pF, 281 nets without
   clock_arrivals: FAIL clock rpc_clk corner slow: 281 of 281 clock nets have no wire capacitance (extracted)

The driver exited with status 1.
On gcd the old method read 0.237 ns of mean insertion at slow with no clock
wire capacitance, and the new one 0.279 ns with 0.0865 pF.

Figures
-------

The targets script (``make own-checks``) on the seventh pass's final base
database, with the SPEF read back, gave:

.. code-block:: text

   targets: Insertion delay clk at slow: 1.997 to 2.811 ns, mean 2.308, 5650 sinks, extracted, REPORTED
   targets: Skew clk at slow: 0.814 ns, REPORTED
   targets: Insertion delay rpc_clk at slow: 1.355 to 1.498 ns, mean 1.448, 705 sinks, extracted, REPORTED
   targets: Skew rpc_clk at slow: 0.142 ns, REPORTED

=================== =========================== ===========================
Figure              Sixth pass, no parasitics   Seventh pass, read back
=================== =========================== ===========================
clk skew, slow      0.561 ns                    0.814 ns
clk skew, typ       0.350 ns                    0.561 ns
clk skew, fast      0.249 ns                    0.427 ns
clk insertion, slow 1.40 to 1.96 ns             1.997 to 2.811 ns
rpc_clk skew, slow  0.110 ns                    0.142 ns
rpc_clk skew, typ   0.070 ns                    0.118 ns
rpc_clk skew, fast  0.048 ns                    0.091 ns
=================== =========================== ===========================

The two columns come from different databases, so the difference is not
the parasitics alone.
The sign-off's own figures on the final base are 0.776 ns of clock skew and
0.480 ns of skew at the port registers (runs/route_seventh.rst).
