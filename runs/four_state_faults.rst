Four-state start-up simulation
==============================

``make four-state`` runs ``tests/four_state_tb.sv`` on the RTL in Icarus 13
(``iverilog -g2012``), with the kit's SRAM models under ``FUNCTIONAL`` and the
kit's cell model for ``sg13g2_slgcp_1``.
The testbench resets both domains with both clocks running and releases the
resets.
It then sends 19 crossings and one word dropped for spacing before any table
is loaded, loads all 256 entries of every table, sets ``strip_window`` and
``run_enable``, and sends 18 more crossings.
Last, it asserts ``rst_n`` alone while crossings are in flight and sends 6
crossings after the release.
From the first release on, every control output (``cand_valid``,
``cand_found``, ``cand_rank`` and the four ``stat_`` outputs) and every
candidate field is sampled at each falling clk edge and must be 0 or 1.
``cand_found`` must stay 0 while ``run_enable`` is clear, which is before the
packet that sets it and after the second reset.

Committed RTL
-------------

Icarus cannot elaborate the RTL as committed, so the check fails:

.. code-block:: text

   rtl/msc_window.sv:46: error: A reference to a net or variable (`pair') is not allowed in a constant expression.
   rtl/msc_window.sv:46: error: Array index expressions must be constant here.
   four-state: FAIL iverilog stopped

Icarus does not accept a bit select after a variable index into a packed
array (``slope[4 + pair % 4][7]``) in that sign extension.
The same line written with casts compiles and means the same:

.. code-block:: systemverilog

   slope_difference[pair] <= 9'(signed'(slope[4 + pair % 4])) - 9'(signed'(slope[pair / 4]));

That change to ``rtl/msc_window.sv`` has not been made.
The runs below used a copy of the RTL under ``build/`` with only that line
replaced.

Added on 2026-12-21: the change was made on 2026-12-20 (commit 72ff7fe), so
the committed RTL now holds the line above, and ``make four-state`` reads it
without a copy.

Results
-------

On the copy the check passed in 10 s:

.. code-block:: text

   four_state: 24433.9 ns: crossings with run_enable set done, 47 cycles with cand_found
   four_state: 129 cycles with cand_valid, 47 with cand_found
   four_state: 0 unknown output samples, 0 found while run_enable was clear
   FOUR STATE PASS

Two further copies each had one fault planted.
With the reset of ``stat_overrun`` removed in ``msc_config``, the flag stayed
unknown until the first dropped word:

.. code-block:: text

   four_state: FAIL at 152.7 ns: stat_overrun unknown (reset)
   four_state: 230 unknown output samples, 0 found while run_enable was clear
   FOUR STATE FAIL

With ``run_enable`` taken out of the pass bit in ``msc_window``, the empty
tables reached the outputs, and candidates were found after the core reset:

.. code-block:: text

   four_state: FAIL at 727.2 ns: cand_found unknown (crossings with empty tables)
   four_state: FAIL at 27350.0 ns: cand_found is 1 while run_enable is clear (core reset in mid-traffic)
   four_state: 108 unknown output samples, 17 found while run_enable was clear
   FOUR STATE FAIL

=============================== ================ ==================== ===========
RTL                             Unknown samples  Found while disabled Exit status
=============================== ================ ==================== ===========
Committed                       not run          not run              2
Line 46 cast                    0                0                    0
Line 46 cast, no overrun reset  230              0                    2
Line 46 cast, no run_enable     108              17                   2
=============================== ================ ==================== ===========

Icarus takes the else branch of an ``if`` on an unknown condition, so an
unknown that passes through such a branch can be hidden.
The check covers the start-up and reset sequence above and no other traffic.

SRAM enables while idle
-----------------------

The sign-off's mutant draw (signoff 1.6d, ``--only mutants``) left one
survivor:

.. code-block:: text

   note: survivor 90 (control): rtl/msc_fit_lane.sv:93: lanes[1].fit_lane.enable stuck at 1

The coefficient SRAM then reads on every edge, but its data are only taken
on the edge after a scheduled read, so the ports show nothing and the
port-level bench cannot catch it.
The change costs power, which the specification now rules out (Pipeline: an
SRAM is enabled only on the edges at which a word in flight reads or writes
it).
The four-state testbench now also requires every SRAM enable to be low once
the link has been idle for more than 16 cycles.
It passes on the committed RTL (0 cycles).
On a copy of the RTL with the coefficient SRAM enable of every lane tied to
1, it fails from the first idle stretch after reset:

.. code-block:: text

   four_state: FAIL at 149.1 ns: SRAM enables 00000111111 with the link idle for 20 cycles (reset)
   four_state: 421 cycles with an SRAM enabled while the link was idle
   FOUR STATE FAIL

The mutant still survives the sign-off's own draw, because that draw is
judged by the port-level bench only.

Added on 2026-12-21: whether the draw counts mutant 90 as a survivor or sets
it aside depends on the machine's load, not on the design.
The sign-off sets a survivor aside when a proof shows that it changes only a
RAM's pins while idle, and it stops that proof after about 19 s of CPU time.
The proof takes the same steps every time and needs about that long, so it
finishes on a quiet machine and not on a busy one.
Three runs of the committed RTL (signoff 1.6d, ``--only mutants`` among
others), made while an OpenROAD build ran on 8 threads beside them, gave:

=================================== ============ ============ ========= =======
Run                                 Mutant 90    Lane marker  All       Control
=================================== ============ ============ ========= =======
Base, ``-j 4``                      survivor     18 survivor  29 of 30  19 of 20
ECO, ``-j 4``                       survivor     19 survivor  29 of 30  19 of 20
Base, ``-j 2``                      set aside    18 survivor  29 of 30  20 of 20
=================================== ============ ============ ========= =======

At ``-j 2`` the proof of mutant 90 ended "Property proved" after 13.66 s; at
``-j 4`` the same step had taken 13.92 s instead of 10.63 s and the proof
stopped undecided.
The bench cannot be given a check for it, because the sign-off's design
check forbids a bench to reach inside the design (item ``bench/inside``),
and the mutant shows at no port.
The four-state check stays the test that kills it.
A draw can therefore leave mutant 90 in the control draw and the lane
marker (18 in the base, 19 in the ECO) in the whole draw, which gives 29 or
30 of 30 and 19 or 20 of 20 against the bars of 26 and 14.

Fit lane marker without reset
-----------------------------

The sign-off's mutant draw (signoff 1.6d, ``--only mutants``, RTL at commit
b3a7889) left this survivor:

.. code-block:: text

   note: survivor 18 (all): rtl/msc_fit_lane.sv:100: lanes[3].fit_lane.crossing_at is never reset

It survives the same draw with the test-mode run of the testbench added
(all: 29 of 30 caught, control: 20 of 20).
The mutant is equivalent at the ports under the reset rule of the
specification (Resets), so no test can kill it.
The lane's marker has 7 stages and shifts in the accept term at every edge.
Accept is low at every edge from the one after L2 to H3, because stat_ready
is low (interface, Resets).
For a pulse that N clk edges sample low, that is N + 1 edges, and the marker is
fully known after the first accepted word at H4 once 6 of them have passed, so
N = 5 is enough.
The rule asks for at least 75 ns with both clocks running, which is at least
10 clk edges at 7.272 ns, so at least 11 edges shift zeros in.
Test mode follows the same rule, and there stat_ready is low for the whole
pulse.
A crossing in flight when the reset comes was accepted at L1 or earlier, so its
marker bits leave lane 3 by L1 + 7, while H4 is at L1 + 13 or later.
Until then they only steer lane 3's own pipeline registers, which load at every
edge, and the selector, whose own marker is cleared, never loads their
records.

You can see the flush in a copy of ``tests/four_state_tb.sv`` under
``build/`` (not committed) that holds link_valid high with a crossing word from
power-up until the word at H4 is accepted, takes the power-up pulse length
from a plusarg, and prints ``lanes[3].fit_lane.crossing_at`` before each edge.
With the link idle the accept term is 0 from the first edge, and the marker is
zero after seven edges whatever the reset, so the copy keeps the link busy.
The copy was run on the committed RTL and on a copy of the RTL in which lane 3
alone has the marker without its reset:

=========================== ============== ======================= =============== ======
RTL                         Power-up pulse Lane 3 marker before H4 Unknown samples Result
=========================== ============== ======================= =============== ======
Committed                   20 cycles      (make four-state)       0               PASS
Lane 3 marker without reset 20 cycles      (committed testbench)   0               PASS
Lane 3 marker without reset 11 cycles      ``0000000``             0               PASS
Lane 3 marker without reset 5 cycles       ``x000000``             0               PASS
Lane 3 marker without reset 4 cycles       ``xx00000``             0               PASS
Lane 3 marker without reset 3 cycles       ``xxx0000``             0               PASS
Lane 3 marker without reset 2 cycles       ``xxxx000``             54              FAIL
Committed                   2 cycles       ``0000000``             54              FAIL
=========================== ============== ======================= =============== ======

Pulses of 4 cycles or less leave unknown marker bits past release, and at 3
cycles the lane's SRAM enable is unknown for one edge while stat_ready is
still low:

.. code-block:: text

   probe 25.6 ns: rst_n 1 stat_ready 0 accept 0 lane3 crossing_at xxxxx00 lane2 crossing_at 0000000 lane3 enable x record_valid x cand_valid 0 cand_found 0

No output became unknown from the marker, because a crossing's own slots read
only marker bits that were shifted in at H2 and later.
The 2-cycle pulse fails on the committed RTL as well, with ``stat_map_miss``
unknown from 87.3 ns, because so short a pulse does not reset the RPC path.
Both are outside the rule, which the testbenches keep.
