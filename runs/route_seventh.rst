Seventh pass: layout of the repaired RTL
========================================

The RTL that clears the SRAM enable and write pin flops with the core reset
and confirms tracks just outside the RPC plane (runs/bench_reset_edge_plane.rst)
was laid out from an empty build folder with ``make final NUM_CORES=12``.
Synthesis to detailed routing took 50 min: global placement 4 min 19 s,
global route with its repairs 7 min 55 s, detailed routing 30 min 56 s with
12 threads (17 iterations, 27,201 violations after the first, 0 after the
last, 46 antenna diodes in two rounds).
Global routing ended without overflow (22.8% of the resources, 4.92 m of
wire).
The repair round on the routed database then ran four times, as below, the
first three from the kept routed database (flow/restart.sh).

First repair round: a flipped hold buffer and setup short
----------------------------------------------------------

The final report stopped on the power grid check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance hold26243/VDD at location (474.436um, 1901.024um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

hold26243 (sg13g2_dlygate4sd3_1) is a hold buffer that the resizer added in
the round's first pass.
The round's legalization left it in R0 on ROW_495, which is an MX row, so its
VDD pin sat on the row's VSS rail.
A scan of the databases found no other cell off its row's orientation, and
none in 5_2_route.odb.
The round now turns every standard cell to its row's orientation after each
legalization and routes the nets of a turned cell again.

The sign-off's slack check on the same database (``--only slack``) failed on
setup alone:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.24496 ns (at least 0), lanes[1].fit_lane.crossing_at[1]$_DFF_PN0_/Q to lanes[1].fit_lane.sum_zx[13]$_DFF_P_/D; 3 of 13377 endpoints miss

The round's own extraction read the same -0.245 ns after its first pass.
The path is lane 1's operand select and Szx adder, which carried the sixth
pass's worst path too.
Two gates on it drive long operand wires toward lane 1: _098122_
(sg13g2_o21ai_1, 66 fF, 1.009 ns of transition, 0.826 ns) and _098431_
(sg13g2_nand2_2, 187 fF, 0.915 ns, 0.704 ns), and each slows the buffer
after it by about 0.3 ns.
The first pass repairs setup on the global route's estimate, which read the
path at -0.348 ns after its repair and could not mend it.

Second repair round: the setup split
------------------------------------

The round's second pass now also takes the paths to registers that are short
of 0.05 ns on its extraction, timed with test_mode and scan_en held low as
the sign-off holds them, and splits the net of every driver on them above a
transition bar, as it splits nets over the limits.
With a bar of 0.40 ns it split the two nets above (setupfix_buf_0 and
setupfix_buf_1, 318 um and 477 um to the load), and one cell was turned to
its row.
The final report passed its power grid check.
The full sign-off then gave SIGNOFF FAIL with 28 checks passed and one miss:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11152 ns (at least 0), lanes[1].fit_lane.crossing_at[1]$_DFF_PN0_/Q to lanes[1].fit_lane.sum_zx[13]$_DFF_P_/D; 3 of 13377 endpoints miss, by 0.2186 ns in all

The same register is now reached through the neighbouring operand bits:
_096958_ (sg13g2_o21ai_1, 37 fF, 0.592 ns), _098224_ (sg13g2_a21oi_2, 61 fF,
0.414 ns) and _098226_ (sg13g2_inv_2, 115 fF, 0.369 ns), which the first
split did not look at, because the second pass took one path per register
and ran once.
The ECO revision built on this base missed the same setup (-0.11206 ns) and
hold on one new scan connection, bank_position[11] to the scan input of
close_threshold[0], by 0.0566 ns at fast and 0.0202 ns at typ.
The ECO stitches its new flops into the chains after the resizer's hold
repair, next to the flop before them.

Third repair round: two passes of splits
----------------------------------------

The second pass then looked at up to 20 paths per register, with a
transition bar of 0.35 ns, and ran twice, each time on a new extraction
(MSC_REPAIR_FIX_PASSES in flow/config.mk).
Its first pass split three nets (_096958_, _098122_ and _098431_) and its
extraction then read -0.038 ns.
Its second pass split six more and made setup worse:

.. code-block:: text

   repair: after pass 1 of the second round, extracted
   worst slack max -0.038
   fail setup/func/slow_1p08V_125C: -0.24253 ns (at least 0), lanes[1].fit_lane.crossing_at[1]$_DFF_PN0_/Q to lanes[1].fit_lane.sum_zx[13]$_DFF_P_/D; 3 of 13377 endpoints miss, by 0.6116 ns in all

Each new sg13g2_buf_4 costs 0.27 to 0.32 ns at slow, and on nets of 25 to
60 fF it costs more than the transition it saves: setupfix2_buf_2 after
_098224_ (25 fF left on the gate) added 0.268 ns.
The launch register also reaches the path 0.24 ns after the capture register
(clock arrivals 2.348 and 2.106 ns at slow), which no split can change.
Every other check of the sign-off passed on each of the three databases.

Fourth repair round: one pass and a clock pin delay
---------------------------------------------------

The second round keeps one pass of splits (the first pass of the third
round), and the round ends with a step of its own: on a new extraction, each
register still short of setup gets a buffer at its clock pin, where the paths
from the register and the hold at its data and scan inputs keep at least
0.02 ns (MSC_REPAIR_SKEW_MARGIN).
The step times sg13g2_buf_1, sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1 in
place, shortest first, and keeps the first that meets the margin, or the best
that leaves room.
In a session kept outside the repository, on the database after global
routing with the placement's parasitic estimate, a sg13g2_buf_1 at a clock
pin added about 0.08 ns at slow, and sg13g2_dlygate4sd1_1 about 0.18 ns.
The ECO now passes the scan input of each new flop through a delay cell
(sg13g2_dlygate4sd3_1).

``make final NUM_CORES=12`` ran again from an empty build folder on a new
machine, since the earlier build folder was lost with the machine it was on.
Up to the round's second pass it read the same slacks and split the same
three nets as the third round's first pass, and the round then gave:

.. code-block:: text

   repair: after the second round, extracted
   worst slack max -0.038
   worst slack min 0.032
   repair: 1 registers short of setup, extracted
   repair: lanes\[1\].fit_lane.sum_zx\[13\]$_DFF_P_ setup -0.038, from its output 1.340, hold 0.200 ns
   repair:   with sg13g2_buf_1 setup 0.045, from its output 1.248, hold 0.161, clock transition 0.035 ns
   repair: lanes\[1\].fit_lane.sum_zx\[13\]$_DFF_P_ clocked through clkskew_buf_0 (sg13g2_buf_1)

The build took 2 h 31 min on this machine, of which detailed routing took
61 min and the repair round 47 min (three reroutes and four extractions).

Sign-off
--------

The sign-off of the base (``signoff run signoff/melitaea_msc.toml -j 8
--record``) gave SIGNOFF PASS, 29 checks passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 237 s
   setup/func/slow_1p08V_125C: 0.014711 ns (at least 0), lanes[1].fit_lane.crossing_at[1]$_DFF_PN0_/Q to lanes[1].fit_lane.sum_zx[14]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.032029 ns (at least 0), link_in.segment_register[1].held[54]$_DFF_P_/Q to lanes[4].fit_lane.memory.memory/A_DIN[54]
   port_skew/func/slow_1p08V_125C/clk 0.4799 ns (at most 0.5), lanes[5].fit_lane.coefficient[31]$_DFF_P_/CLK at 2.655, mean 2.175; 0 of 708 port registers over
   SIGNOFF PASS melitaea_msc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst path is now the neighbouring bit of the same adder, with 0.015 ns
to spare.
``make own-checks`` passed (scan shift through all eight chains, four-state
simulation, targets), and so did the views and ``make check-views`` of the
base, whose pin order equals doc/pin_order.csv.
The base's view SPEF files differ from the sign-off's only in the date, the
hierarchy divider and the dividers escaped in names (diff at each corner).

The ECO revision, built on this base with ``make eco ECO_CORES=6``, added 280
cells (2 antenna diodes, 29 buffers, 244 ECO gates and 5 flops) and moved
none.
Its five new flops now reach their scan inputs through sg13g2_dlygate4sd3_1.
Its sign-off (``signoff run signoff/melitaea_msc_eco.toml -j 8 --record``)
gave SIGNOFF PASS, 30 checks passed:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.005453 ns (at least 0), lanes[1].fit_lane.crossing_at[1]$_DFF_PN0_/Q to lanes[1].fit_lane.sum_zx[14]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.032699 ns (at least 0), link_in.segment_register[1].held[54]$_DFF_P_/Q to lanes[4].fit_lane.memory.memory/A_DIN[54]
   SIGNOFF PASS melitaea_msc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make eco-own-checks`` passed, and the ECO's pin order equals
doc/pin_order.csv.
Its derated Liberty models read better than the block by the same amounts as
the base's, at most 0.255, 0.158 and 0.105 ns at slow, typ and fast
(link_config setup).
``make check-views`` failed on the ECO revision at typ, in both modes:

.. code-block:: text

   check_views_sdc: clk reference pins -14.1 ps apart (block +4.9, view -9.2 ps from the mean at typ)
   check_views_sdc: FAIL the reference pins are 14.1 ps apart at typ, more than 10.0 ps
   check_views_sdc: link_*             setup      1.7400     1.7548          +14.9    526

The SDC's pin, selector/pick_quality[3], is the register nearest the mean
at the three corners together (-13.7, -9.2 and -0.9 ps from it at slow, typ
and fast).
The block's session at typ picks segment_stage.layer_sum[103], +4.9 ps from
the mean, so every budget of the written SDC sits about 14 ps from the
block's at typ, within the port tolerance of 16.1 ps.
The base's check passed at every corner (its pin at -13.5, -5.0 and -7.4 ps), and the
second repair round's ECO failed the same way (13.6 ps at typ).
The check was left as it is, and the miss stays open.

=============================== =========== =========== =========== ===========
Figure                          Round 1     Round 2     Round 3     Round 4
=============================== =========== =========== =========== ===========
Setup WNS at slow (sign-off)    -0.245 ns   -0.112 ns   -0.243 ns   +0.015 ns
Setup TNS at slow               --          -0.219 ns   -0.612 ns   0
Hold WNS at fast                --          +0.032 ns   --          +0.032 ns
Nets split for setup            0           2           9           3
Clock pin buffers               0           0           0           1
Final report                    PSM-0069    passed      passed      passed
Base verdict                    not run     FAIL        FAIL        PASS
ECO setup WNS at slow           --          -0.112 ns   --          +0.005 ns
ECO verdict                     --          FAIL        --          PASS
=============================== =========== =========== =========== ===========

The first round's database had the sign-off's slack check alone, and the
third round's hold figure and ECO were not kept.
The power at the workload is 111.06 mW, the static drop 2.21 mV (0.18%), and
the cell area 1,073,907 um2 in 72,668 placed cells.
