Release 1.0.1: stand-alone SDC views
====================================

Release run
-----------

A clean clone of commit ae7df2d, with its build folder linked to an empty
folder, ran ``make release NUM_CORES=8 ECO_CORES=6`` from 16:27:43 to
23:40:46 UTC on 2026-12-21 (7 h 13 min), alone on the machine, and ended
with ``release: all parts passed``.
The checkout had the locked limits beside it, so the sign-off's lock check
applied (30 checks in the base, 31 in the ECO).
The code of every flow stage, of the ECO, of the RTL and of the bench is
that of release 1.0 (e594ef0); commit 442e9fd holds the last code change,
in the view check, and later commits change only records and documents.
The times are those of the "release:" lines that the target prints, of the
flow's stage logs and of the sign-off's own report.

=============================== ===============================================
Part                            Outcome
=============================== ===============================================
Base flow to GDS                built, 16:27:43 to 20:58:27 UTC; 16,169 s in
                                the flow's stage logs (detailed route 8,689 s;
                                the stage with the repair round and fill
                                4,587 s)
make final inside make signoff  ran the report stage and the GDS merge again
                                from the same fill database (514 s)
Base sign-off (--release)       SIGNOFF PASS, 30 checks, 2,045 s
Base own checks                 PASS (scan shift through eight chains,
                                four-state, targets)
ECO revision (make eco)         built beside the base's sign-off and own
                                checks, 21:07 to 22:31:56 UTC; 272 cells added
                                (270 counted by the sign-off), 0 moved
ECO sign-off (--release)        SIGNOFF PASS, 31 checks, 2,162 s
ECO own checks                  PASS (scan shift with the new flops,
                                four-state on the patched RTL, targets), ended
                                23:13:58 UTC
Views and check-views, base     written 23:13:58 to 23:26:46 UTC;
                                check-views PASS (LEF, Liberty nominal and
                                derated, each mode's SDC at slow, typ, fast)
Views and check-views, ECO      written 23:26:46 to 23:40:46 UTC;
                                check-views PASS, the same parts
Pin order, base and ECO         identical to doc/pin_order.csv
=============================== ===============================================

Each sign-off ended as follows:

.. code-block:: text

   figures: bench_latency_cycles=14 bench_crossing_interval_cycles=3 synth_cells=1.0429e+05 ... cell_area_um2=1.0724e+06 wire_length_um=3.9788e+06 power_mw=111.63 period_ns=7.272 setup_slack_ns=0.013016 hold_slack_ns=0.025514 timed_endpoints=27877 ...
   SIGNOFF PASS melitaea_msc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_latency_cycles=14 bench_crossing_interval_cycles=3 synth_cells=1.0402e+05 ... cell_area_um2=1.0751e+06 wire_length_um=4.0119e+06 power_mw=111.67 period_ns=7.272 setup_slack_ns=0.017917 hold_slack_ns=0.0273 timed_endpoints=27907 ... eco_cells=270
   SIGNOFF PASS melitaea_msc_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's targets script gave the figures of release 1.0: utilization
48.25% at the floorplan, die 1682.4 x 2187.12 um (1.300), clk 2,271
buffers in 19 levels for 5,644 sinks, skew 0.561, 0.350 and 0.249 ns at
slow, typ and fast (insertion 1.395 to 1.957 ns at slow).

The MD5 sums that the target printed equal those of the release 1.0
rebuild and of the development builds below:

.. code-block:: text

   3cf7a5fb5b623cac589d7307d6e74cc1  base 6_final.v     (expected 3cf7a5fb5b623cac589d7307d6e74cc1)
   89f95b9ddaa5d4ed4a095acd76bb7e47  base 6_final.def   (expected 89f95b9ddaa5d4ed4a095acd76bb7e47)
   07453dc7ae6f76f1f134c19cf99b8552  base 6_final.sdc   (expected 07453dc7ae6f76f1f134c19cf99b8552)
   50296fdaffc08551bef64df96fa990b6  ECO 6_final.v      (expected 50296fdaffc08551bef64df96fa990b6)
   3af8bd57edd017e32847b98ff4e503d4  ECO 6_final.def    (expected 3af8bd57edd017e32847b98ff4e503d4)
   07453dc7ae6f76f1f134c19cf99b8552  ECO 6_final.sdc    (expected 07453dc7ae6f76f1f134c19cf99b8552)

The mutant draws left survivor 18 in the base and 19 in the ECO
(lanes[3].fit_lane.crossing_at is never reset) and survivor 90 in both
control draws (lanes[1].fit_lane.enable stuck at 1): 29 of 30 and 19 of 20
in each revision, the survivors that Mutants (below) lists.

The views repeated the figures of the development builds (below).
The reference pins, with their offsets from the mean at slow, typ and fast,
were lanes[0].fit_lane.record_position[0] (+1.8, -2.5, +2.7 ps) in the base
and lanes[1].fit_lane.plane_intercept[0] (+2.3, -2.5, +2.4 ps) in the ECO
for clk, and rpc.fifo.g_word[5].word_data[9] for rpc_clk (-0.6, -0.9,
-1.7 ps in the base; -0.5, -0.9, -1.7 ps in the ECO).
The SDC check agreed within these amounts, in both modes:

.. code-block:: text

   base  check_views_sdc: PASS func at slow, every port within 2.4 ps of the block
   base  check_views_sdc: PASS func at typ, every port within 3.2 ps of the block
   base  check_views_sdc: PASS func at fast, every port within 3.5 ps of the block
   base  (shift mode: the same three figures)
   ECO   check_views_sdc: PASS func at slow, every port within 3.0 ps of the block
   ECO   check_views_sdc: PASS func at typ, every port within 3.2 ps of the block
   ECO   check_views_sdc: PASS func at fast, every port within 3.1 ps of the block
   ECO   (shift mode: the same three figures)

With the SDC's derates on the model's top, the Liberty models read better
than the block by at most:

.. code-block:: text

   base  slow +0.243 ns setup (link_config), +0.170 ns hold (link_data[322])
   base  typ  +0.156 ns setup (link_config), +0.109 ns hold (link_data[322])
   base  fast +0.113 ns setup (link_valid),  +0.075 ns hold (link_data[322])
   ECO   slow +0.243 ns setup (link_config), +0.170 ns hold (link_data[322])
   ECO   typ  +0.155 ns setup (link_config), +0.109 ns hold (link_data[322])
   ECO   fast +0.113 ns setup (link_valid),  +0.075 ns hold (link_data[322])

In functional mode test_mode and scan_en, held by case analysis, were
untimed in both sessions.

A stopped run
-------------

A clean clone of commit 99ba035, with its build folder linked to an empty
folder, started ``make release NUM_CORES=8 ECO_CORES=6`` at 11:16:36 UTC on
2026-12-21.
The target runs ``make signoff`` with the release bars (the base's sign-off
and own checks beside the ECO build, then the ECO's sign-off and own
checks), prints the MD5 sums of both revisions, and writes and checks the
views of each revision and compares its pin order with doc/pin_order.csv.
The machine's 15 cores were shared with a development build, a CI run and
view checks, and the run was still in the base's detailed routing (third
guide-tile pass at 0 violations, then antenna repair) after 2 h 44 min.
It was stopped by hand at 14:00:41, because it could not have ended in the
time available; the base flow did not end, so no later part ran.
A ``make release`` of the release commit from an empty build folder is
therefore still to be run (Release run, above, is that run).

Commit 442e9fd then changed the SDC check alone: a port held by case
analysis (test_mode and scan_en in functional mode) counts as untimed, as
report_checks sees it, where its vertex had kept a slack that belongs to no
path (-3.48 ns at slow, equal in both sessions).

Base views on a development build
---------------------------------

A clean clone of commit 420898a, whose flow inputs are those of 99ba035 but
for one comment, built the base with ``make final NUM_CORES=8`` (08:30 to
12:25 UTC, sharing the machine with the release run from 11:16).
Its files have these MD5 sums:

.. code-block:: text

   3cf7a5fb5b623cac589d7307d6e74cc1  6_final.v
   89f95b9ddaa5d4ed4a095acd76bb7e47  6_final.def
   07453dc7ae6f76f1f134c19cf99b8552  6_final.sdc

The code of 99ba035 then wrote and checked its views:
``make views-only VIEWS_RESULTS=<that build's results> NUM_CORES=3`` and
``make check-views`` with the same arguments, 20 minutes together, which
ended with ``check-views: PASS``.
The pin order written with the views is identical to doc/pin_order.csv.
Each mode's SDC was written in a session with the three corners loaded.
The reference pins and their offsets from the mean arrival at slow, typ and
fast were:

.. code-block:: text

   clk      lanes[0].fit_lane.record_position[0]$_DFF_P_/CLK   +1.8  -2.5  +2.7 ps
   rpc_clk  rpc.fifo.g_word[5].word_data[9]$_DFF_P_/CLK        -0.6  -0.9  -1.7 ps

The SDC check compared every port in both modes at each corner:

.. code-block:: text

   check_views_sdc: clk reference pins 1.8 ps apart (block -0.0, view +1.8 ps from the mean at slow)
   check_views_sdc: PASS func at slow, every port within 2.4 ps of the block
   check_views_sdc: PASS func at typ, every port within 3.2 ps of the block
   check_views_sdc: PASS func at fast, every port within 3.5 ps of the block
   check_views_sdc: PASS shift at slow, every port within 2.4 ps of the block
   check_views_sdc: PASS shift at typ, every port within 3.2 ps of the block
   check_views_sdc: PASS shift at fast, every port within 3.5 ps of the block

The Liberty comparison without derates gave the same figures as on the sixth
pass (inputs within 0.0000 ns, outputs 0.106, 0.068 and 0.043 ns at slow,
typ and fast), and with the SDC's derates on the model's top:

.. code-block:: text

   check_views: derated Liberty better than the block at slow by at most +0.243 ns in setup (link_config) and +0.170 ns in hold (link_data[322])
   check_views: derated Liberty better than the block at typ by at most +0.156 ns in setup (link_config) and +0.109 ns in hold (link_data[322])
   check_views: derated Liberty better than the block at fast by at most +0.113 ns in setup (link_valid) and +0.075 ns in hold (link_data[322])

With 442e9fd, ``make check-views-sdc`` passed again on those views, with
the same figures and test_mode and scan_en untimed in both sessions.

Base sign-off on the development build
--------------------------------------

The base's configuration ran with the release bars on that build, from a
checkout of 7ccb73c (the sign-off reads none of the files that 442e9fd
changed):

.. code-block:: text

   signoff run signoff/melitaea_msc.toml -D work=<development build> -j 6 --release --out build/signoff/base_101
   PASS  mutants      2 of 2 items passed, 2192 s
           note: survivor 18 (all): rtl/msc_fit_lane.sv:100: lanes[3].fit_lane.crossing_at is never reset
           note: survivor 90 (control): rtl/msc_fit_lane.sv:112: lanes[1].fit_lane.enable stuck at 1
   figures: bench_latency_cycles=14 ... power_mw=111.63 period_ns=7.272 setup_slack_ns=0.013016 hold_slack_ns=0.025514
   SIGNOFF PASS melitaea_msc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant draw caught 29 of 30 and 19 of 20, with both survivors that a
draw can leave (Mutants, below).

ECO revision on the development build
--------------------------------------

``make eco NUM_CORES=8 ECO_CORES=6`` built the ECO revision on that base
(14:00 to 15:20 UTC, alone on the machine but for the base's sign-off until
14:38).
Its files have these MD5 sums:

.. code-block:: text

   50296fdaffc08551bef64df96fa990b6  6_final.v
   3af8bd57edd017e32847b98ff4e503d4  6_final.def
   07453dc7ae6f76f1f134c19cf99b8552  6_final.sdc

With the code of 485d329 (the views code of 442e9fd),
``make views-only VIEWS_VARIANT=eco`` and ``make check-views VIEWS_VARIANT=eco``
on that build, at ``NUM_CORES=8``, took 12 minutes together and ended with
``check-views: PASS``, and the pin order written with them is identical to
doc/pin_order.csv.
The ECO's reference pins are lanes[1].fit_lane.plane_intercept[0] for clk
(+2.3, -2.5, +2.4 ps from the mean at slow, typ and fast) and
rpc.fifo.g_word[5].word_data[9] for rpc_clk (-0.5, -0.9, -1.7 ps):

.. code-block:: text

   check_views_sdc: PASS func at slow, every port within 3.0 ps of the block
   check_views_sdc: PASS func at typ, every port within 3.2 ps of the block
   check_views_sdc: PASS func at fast, every port within 3.1 ps of the block
   check_views_sdc: PASS shift at slow, every port within 3.0 ps of the block
   check_views_sdc: PASS shift at typ, every port within 3.2 ps of the block
   check_views_sdc: PASS shift at fast, every port within 3.1 ps of the block
   check_views: derated Liberty better than the block at slow by at most +0.243 ns in setup (link_config) and +0.170 ns in hold (link_data[322])
   check_views: derated Liberty better than the block at typ by at most +0.155 ns in setup (link_config) and +0.109 ns in hold (link_data[322])
   check_views: derated Liberty better than the block at fast by at most +0.113 ns in setup (link_valid) and +0.075 ns in hold (link_data[322])

The ECO's sign-off was not run on this build.

The SDC check seen to fail
--------------------------

Two damaged copies of the base's functional SDC were checked at slow with
the check's view step (``MSC_CHECK_STEP=view``, flow/check_views_sdc.tcl),
against the block timing that ``make check-views`` had written.
The views were those of the development build above.
Moving the link inputs' budget from 2.9 to 3.0 ns:

.. code-block:: text

   check_views_sdc: link_*             setup      0.3435     0.2417         -101.9    526
   check_views_sdc: FAIL link_* setup: worst slack 0.2417 ns in the view, 0.3435 ns in the block
   check_views_sdc: FAIL func at slow, 2 items, tolerance 2.4 ps

Leaving link_config out of the link inputs:

.. code-block:: text

   check_views_sdc: FAIL link_* setup timed in the block only (1 port: link_config)
   check_views_sdc: FAIL link_* hold timed in the block only (1 port: link_config)
   check_views_sdc: FAIL func at slow, 2 items, tolerance 2.4 ps

Both runs ended with exit code 1.
On the clock-tree database of that build, a ``get_pins`` that matched
nothing in the view SDC failed the check (STA-0363).
On its routed database, a copy of the functional constraints with an
environment variable in it stopped the writer, which wrote no file.
The derated Liberty comparison failed at slow with its input bound lowered
to 0.10 ns (link_valid setup 0.266 ns better) and with the derate left off
the model's top (cand_* hold 0.296 ns better, bound 0.15 ns); those two runs
used views of the clock-tree database with estimated parasitics.

Mutants
-------

No bench or RTL changed.
The verdict of a draw on two mutants depends on the machine's load
(runs/four_state_faults.rst, dated note), so a draw gives 29 or 30 of 30
and 19 or 20 of 20 in either revision.

Not run or open
---------------

- The run took 7 h 13 min, against 194 minutes for release 1.0's rebuild
  with the same stages and the same MD5 sums; detailed routing alone took
  8,689 s against 4,835 s. The cause of the slower machine was not looked
  into.
- ``make signoff`` calls ``make final`` again after ``make release`` has
  called it, and that call ran the report stage and the GDS merge a second
  time (514 s) on unchanged inputs.
- The derated Liberty bound (0.30 ns at inputs) leaves 57 ps above the
  largest figure at slow (0.243 ns, link_config).
- The writer's check that a reference pin name finds exactly one pin has not
  been seen to fail, because no database gave it a name that does not.
