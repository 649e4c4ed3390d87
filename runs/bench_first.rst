First bench runs and mutants
============================

The testbench was run on the full RTL with ``signoff run
signoff/melitaea_msc.toml --only lock,design,bench`` and then with coverage
and mutants.

Disagreements found by the first runs
-------------------------------------

Two runs of the bench failed before the model and the RTL agreed.
Both faults were in the model, and both were found by reading the
specification against the failing crossing.

- stat_map_miss was set at E5 by the model and at E6 by the RTL, which failed
  workload crossing 0 (tag 0x94d, E0 736).
  The specification was settled at E6, the edge after the lookup's registered
  miss, and the model changed to match.
- The model released the RPC path resets one edge too early, without the
  combining flip-flop that the specification describes.
  rpc_reset crossings 28 and 86, core_reset crossing 19 and run_enable
  crossing 0 expected a map that the RTL correctly ignored.

After both fixes all ten runs pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 18 s
   figures: bench_latency_cycles=14 bench_crossing_interval_cycles=3

Mutants
-------

The first mutant run passed its bars with two survivors:

.. code-block:: text

   note: survivor 18 (all): rtl/msc_fit_lane.sv:204: bit 7 of a constant inverted
         in 'slope_floor < -15'sd512', in the logic of lanes[3].fit_lane.fit_slope
   note: survivor 90 (control): rtl/msc_fit_lane.sv:93: lanes[1].fit_lane.enable stuck at 1

Survivor 18 moves the lower saturation bound of the slope from -512 to -384.
No coefficient entry that the geometry gives reaches either bound, so the
selector run now ends with crossings that load coefficient entries outside the
geometry: a slope above 511, a slope of -440 inside the range, a slope below
-512 and an intercept above 2047.
A first version of the test put every such crossing on pair 0, which only lane
0 fits, and the mutant in lane 3 survived again.
The test now gives each lane its own crossing, and the mutant is caught.

Survivor 90 keeps a coefficient SRAM enabled in every cycle.
The lane reads its data register only in its slot cycles, so the extra reads
change no output.
The final run set it aside by rule as a change of a RAM's idle reads.

============ ========= ========= =================================
Run          Survivors Coverage  Note
============ ========= ========= =================================
First        2         pass      survivors 18 and 90
Lane 0 only  2         not run   survivor 18 again
Every lane   0         not run   90 set aside by rule
============ ========= ========= =================================
