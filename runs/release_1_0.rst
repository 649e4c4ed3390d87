Release 1.0: both revisions rebuilt from a clean checkout
=========================================================

What ran
--------

A clean clone of commit ec8f69f, with its build folder linked to an empty
folder, ran ``make release NUM_CORES=8 ECO_CORES=6`` (194 minutes of wall
time).
That is ``make signoff`` with the release bars, then ``make views-only`` and
``make check-views`` for each revision and a comparison of each revision's pin
order with doc/pin_order.csv.

=============================== ===============================================
Part                            Outcome
=============================== ===============================================
Base flow to GDS                built, 8,401 s in the flow's stage logs
                                (detailed route 4,835 s; the stage with the
                                repair round and fill 1,860 s)
Base sign-off (--release)       did not run: the make target passed --release
                                with --record, which the sign-off refuses
                                (SIGNOFF ERROR: CI and releases compare figures
                                with the record)
Base own checks                 PASS (scan shift, four-state, targets)
ECO revision (make eco)         built beside the base's sign-off and own checks
ECO sign-off (--release)        did not run, for the same reason
ECO own checks                  PASS (scan shift with the new flops, four-state
                                on the patched RTL, targets)
Views, base and ECO             written; check-views PASS at slow, typ and fast
Pin order, base and ECO         identical to doc/pin_order.csv
=============================== ===============================================

Commit 5e05047 corrects the target, which now passes --release alone.
The sign-off runs were then made by hand on that build folder, with the
options that the corrected target passes:

.. code-block:: text

   signoff run signoff/melitaea_msc.toml -D work=build/flow -j 8 --release --out build/signoff/base_release
   figures: bench_latency_cycles=14 power_mw=111.63 setup_slack_ns=0.013016 hold_slack_ns=0.025514
   SIGNOFF PASS melitaea_msc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/melitaea_msc_eco.toml -D work=build/flow -j 8 --release --out build/signoff/eco_release
   SIGNOFF PASS melitaea_msc_eco: 31 passed; not applicable: rebuilt, levels, faults

The first ECO run passed, but its mutant draw left reset_sync.rst_n stuck at
1 (mutant 102, 19 of 20 in the control draw) alive and three branches of
msc_reset_sync.sv uncovered (111 of 114): the ECO bench lacked the test-mode
reset run that the base bench has.
Commit e594ef0 adds that run to the ECO bench (designs/melitaea_msc_eco.json),
and the checkout of the build was moved to it; no flow or ECO input changed.
The ECO configuration then ran twice on the same database, once with
--record, which renewed the ECO's rows of runs/signoff.csv (until then those
of the ECO whose routing failed, runs/eco_sixth.rst), and once with
--release:

.. code-block:: text

   signoff run signoff/melitaea_msc_eco.toml -D work=build/flow -j 7 --release --out build/signoff/eco_release2
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 403 of 403, branches 114 of 114
   PASS  mutants      all 29 of 30 caught, survivor 19 (lanes[3].fit_lane.crossing_at is never reset); control 20 of 20
   figures: bench_latency_cycles=14 power_mw=111.67 setup_slack_ns=0.017917 hold_slack_ns=0.0273 eco_cells=270
   SIGNOFF PASS melitaea_msc_eco: 31 passed; not applicable: rebuilt, levels, faults

Mutant 19 takes away the reset of a lane's stage marker, which no run can
observe under the reset rule (runs/four_state_faults.rst); the first ECO run
and the base's draw set it aside by the sign-off's rule.
The base's configuration and bench did not change after its run.

What the build reproduced
-------------------------

The rebuilt base is the sixth pass's database: its 6_final.v, 6_final.def and
6_final.sdc have the same MD5 sums as those of runs/route_sixth.rst, whose
stages came from commits ae365cb and b3a7889 in another clone.
The rebuilt ECO's 6_final.def has the same MD5 sum as that of
runs/eco_guides.rst.
So the flow repeats exactly at these thread counts, and the figures of those
records hold for this build.

Added on 2026-12-21: the sums themselves were not written down with this
build.
A build of the base at commit 420898a (a clean clone, ``make final
NUM_CORES=8``, 2026-12-21), whose flow inputs are those of the release
commit, gave:

.. code-block:: text

   3cf7a5fb5b623cac589d7307d6e74cc1  6_final.v
   89f95b9ddaa5d4ed4a095acd76bb7e47  6_final.def
   07453dc7ae6f76f1f134c19cf99b8552  6_final.sdc

The sums of both revisions from ``make release`` of release 1.0.1, whose
flow and ECO inputs differ from this release's only in comments, are in
runs/release_1_0_1.rst.

Release 1.0
-----------

The release commit differs from ec8f69f in the make release target's
sign-off options, the ECO bench's list of runs, the README,
doc/integration.rst and runs/.
No file that a flow or ECO stage reads has changed; of runs/, the sign-off
reads runs/signoff.csv, whose ECO rows were renewed as above.
A ``make release`` of the release commit itself, from an empty build folder,
has not been run.
