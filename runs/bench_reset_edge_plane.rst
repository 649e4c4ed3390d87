Table writes at the reset edge and tracks beyond the RPC plane
==============================================================

Two faults of the RTL were repaired together, and the testbench now has
crossings that show each of them.

Packets at the edge at which the core reset takes effect
---------------------------------------------------------

A word presented at L2, the second clk edge that samples ``rst_n`` low, must
be lost.
stat_ready is still high before that edge, so the link input register takes
the word at L2.
The SRAM enable and write pin flops of the window tables (``msc_window``) and
of the coefficient tables (``msc_fit_lane``) had no reset.
They loaded the packet at L2, and the macro wrote the entry at the next edge,
after the reset had cleared everything else.
A momentum or register packet at L2 was already lost, because those writes
come at E4 or later.
The core reset now clears the enable and write pin flops of both kinds of
table.

The reference model used to refuse a stimulus with a word at L2.
It now drops the word, and the unit test ``test_packet_at_reset_edge_lost``
holds it to that.
On the model of the previous commit the test stops with
``ModelError: link word at edge 44 meets the reset's assertion``, and on a
model that accepts the word it fails on the repeated crossing's records.

Tracks that cross the RPC plane outside strips 0 to 63
------------------------------------------------------

The lane took x = intercept + 4 slope as inside the plane only for 0 to 1023,
so a track just outside was never confirmed, even with a hit in the edge
strip within W strips.
The rule is now s = floor(x / 16) for every x, with strips s - W to s + W
clipped to 0..63.
The lane computes x + 48 in 14 bits and pads the map with six empty strips on
either side, which covers s = -3 to 66 at the largest W of 3.

Stimulus
--------

The sign-off's design check allows at most twelve bench runs.
The base bench had eleven and the ECO bench twelve, so two new runs failed
that check on the first try:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 13 runs (at most 12)

The crossings were therefore added to the end of two existing runs, after
all of their earlier stimulus, which is unchanged.
Both revisions get them, because every ECO run except eco_threshold is a copy
of a base run.

core_reset ends with six more core resets, each 12 cycles (87 ns) long with
nothing at L1.
The tables are opened for inner slope code 5 and outer slope code 7, and each
reset is bracketed by the same crossing of 16 candidates on those entries.
The word at L2 is, in turn, a closed window {10, -10, 0, 0} for inner entry 5,
the same for outer entry 7, coefficient entry 0xFF with base 0, a new momentum
entry, a run_enable write, and a crossing.
Before each case's repeated crossing run_enable is set again, and after it the
entry is written back, so that on the previous RTL each case fails on its own.
In the run_enable case one more crossing comes before that write and must
find nothing.

selector ends with 23 crossings of one pair each, all eight hits set and the
least-squares coefficients for pattern 0xFF (a = 440, b = 412, c = 321, base
7).
Inner hits 3, 3, 3, 3 over outer hits 2, 2, 2, 2 fit slope -1 and intercept
3, so x = -1 and s = -1, and a map with only strip 0 set confirms the track at
W = 1.
The other crossings cover x = -16, 1024, 1039 and the inside edges 0 and 1023
at W = 1, then the last strip in reach and the first out of reach at each end
for W = 0, 2 and 3 (x = -32 and -33, 1055 and 1056, -48 and -49, 1071 and
1072), and two tracks far outside.
The generator checks each crossing's intended outcome against the model.

Results
-------

The bench was run with ``signoff run ... --only design,bench`` on the
repaired RTL and on a copy of the previous commit's tree that holds the new
model, generator and case files.
The ECO revision was built from each tree with ``make eco-rtl`` and run with
the ECO configuration.

============ =============== ============== ================ ===============
Run          Previous RTL    Repaired RTL   Previous, ECO    Repaired, ECO
============ =============== ============== ================ ===============
core_reset   FAIL, 30 errors PASS           FAIL, 30 errors  PASS
selector     FAIL, 16 errors PASS           FAIL, 16 errors  PASS
run_enable   FAIL, 12 errors PASS           FAIL, 15 errors  PASS
Other runs   PASS (8)        PASS (8)       PASS (9)         PASS (9)
Bench check  12 of 15 items  15 of 15 items 13 of 16 items   16 of 16 items
============ =============== ============== ================ ===============

On the previous RTL the core_reset run stops printing at its limit of 30
errors, inside the first two cases.
The first line of each shows the repeated crossing with no candidate:

.. code-block:: text

   BENCH FAIL edge 1110 crossing 85 (tag 0x2ba, E0 1098) rank 0 field cand_found: got 0x0, expected 0x1
   BENCH FAIL edge 1187 crossing 87 (tag 0x2bc, E0 1175) rank 0 field cand_found: got 0x0, expected 0x1

Six copies of the core_reset stimulus, each keeping only one of the six words
at L2, were run on both builds.
The expected file is the same for all of them, because the model loses every
such word.
The inner window, outer window and coefficient copies failed on the previous
RTL with 25 errors each, the last with
``BENCH FAIL edge 1264 crossing 89 (tag 0x2be, E0 1252) rank 0 field
cand_found: got 0x0, expected 0x1``.
The momentum, register and crossing copies passed on both, and all six passed
on the repaired RTL.

In selector the eight crossings that must be confirmed outside the plane came
out unconfirmed on the previous RTL.
The eleven that must stay unconfirmed and the four at the inside edges
passed on both:

.. code-block:: text

   BENCH FAIL edge 704 crossing 91 (tag 0xb18, E0 692) rank 0 field cand_quality: got 0x7, expected 0xf
   BENCH FAIL edge 704 crossing 91 (tag 0xb18, E0 692) rank 0 field cand_confirm: got 0x0, expected 0x1
   BENCH FAIL test selector: 16 errors

run_enable failed on the previous RTL without any new stimulus.
In its crossing 18 (tag 0x35e) pair 1 reaches x = -1 with strip 0 set in the
map, so under the new rule it is confirmed and picked first:

.. code-block:: text

   BENCH FAIL edge 607 crossing 18 (tag 0x35e, E0 595) rank 0 field cand_inner: got 0x1, expected 0x0
   BENCH FAIL test run_enable: 12 errors

On the repaired RTL every run passed, and core_reset ended with its own
count:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 21 s
   figures: bench_latency_cycles=14 bench_crossing_interval_cycles=3
   BENCH 97 crossings, 220 packets and 0 dropped words by the port rule, 261 candidates and 72 flag pairs checked
   BENCH PASS

Coverage and mutants of the base revision passed on the repaired RTL
(``--only coverage,mutants``):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 83 s

The report gives 408 of 408 lines and 115 of 115 branches covered, and 30 of
30 mutants caught over all modules and 20 of 20 in control logic.

Not checked
-----------

Coverage and mutants of the ECO revision, gate-level simulation, equivalence
and the flow were not run on the repaired RTL, so the routed databases still
hold the previous RTL.
The four-state simulation was not repeated.
The layout of both revisions from this RTL, with their sign-off and own
checks, is recorded in runs/route_seventh.rst.
