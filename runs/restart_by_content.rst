Restart by content
==================

``make restart``, which every flow target runs first, used to remove a
stage's result when one of its hook scripts was newer than it.
Any edit, even of a comment, or a fresh checkout redid the stage, while
ORFS itself judged the RTL, the SDC and the settings by date alone.
``flow/restart.sh`` now hashes each stage's inputs (the RTL and the SDC for
synthesis, the stage's own section of ``flow/config.mk``, its hook scripts)
together with the hash of the stage before it, and keeps the hash beside the
results as ``STAGE.inputs``.
Where the hash is unchanged, the results are touched in the order ORFS makes
them, so that ORFS's date checks pass them.
The first stage whose hash changed loses its results and those of every
later stage.

The results of the first placement were taken over with
``flow/restart.sh RESULTS --accept``, which records the present hashes.
The SDC had changed since synthesis in its comments alone (checked with
``diff`` against ``1_2_yosys.sdc``), so no stage was redone for it.

The first ``make cts`` after that rebuilt the floorplan from its tap cell
step and started global placement again, and was stopped:

.. code-block:: text

   restart: place inputs unchanged, results kept
   /opt/orfs/flow/scripts/flow.sh 2_3_floorplan_tapcell tapcell
   ...
   [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00690794 HPWL: 6996087220

The script had touched the results in a loop, oldest first.
The touches fell on a few ticks of the file system clock, so many results
shared one timestamp, and the next pass, which ordered them by date, touched
``3_3_place_gp.odb`` after ``3_4_place_resized.odb`` and made it the newer.
Results are now ordered by name, which is ORFS's order with the clock period
file first, and each is stamped one millisecond after the one before.
``make -n`` of ORFS's ``cts`` target then listed only ``do-4_1_cts`` and
``do-4_cts``, and the next ``make cts`` built only the clock tree.

The stopped run had rewritten ``2_3`` to ``3_2`` from unchanged inputs and
was stopped before it wrote ``3_3_place_gp.odb``, so the placed results kept
their content.
