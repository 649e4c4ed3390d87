melitaea_msc integration notes
==============================

melitaea_msc is delivered as one hardened block of 1682.4 x 2187.12 um for
the barrel muon trigger ASIC.
Its signal pins are on Metal3 (west and east edges) and Metal4 (south edge),
its supply pins are TopMetal1 straps, and TopMetal2 is left to the chip.
Two revisions share the outline, the pins and the timing budgets: the base
revision and the close-pair ECO revision.
These notes give what you need to place, supply, clock and time the block in
the chip.
The port behaviour is specified in doc/interface.rst.

The base and ECO revisions of the ninth pass are built from the repaired
RTL (runs/route_ninth.rst).
Both give SIGNOFF PASS without the release bars.
``make check-views`` passes on the views of both revisions (Constraints,
below).
Release 1.0.1 (commit ae7df2d) and release 1.0 remain the last releases.
They were built from the RTL before its repair and carry both faults that
runs/bench_reset_edge_plane.rst describes: a window or coefficient table
packet taken at the second clk edge that samples rst_n low is still written,
and a track just outside the RPC plane is never confirmed.
Release 1.0 ships both revisions; its rebuild from a clean checkout
reproduced both databases exactly and passed the sign-off with the release
bars (runs/release_1_0.rst).
Release 1.0.1 builds the same two databases, with the same MD5 sums, and
adds SDC views that read on their own (Constraints, below) and a view check
that covers them and the model's derates; its release run from an empty
build folder is recorded in runs/release_1_0_1.rst.
Figures marked "ninth pass" come from the routed databases of the ninth
pass (runs/route_ninth.rst), their sign-off and the views written from
them.

Views
-----

``make views`` rebuilds the base revision to GDS and then writes its views.
``make views-only`` writes them from a routed database that already exists,
and ``make views-eco`` builds and writes the ECO revision.
The views are written to ``$(WORK_HOME)/views/<revision>/``, never into the
repository.
VIEWS_RESULTS names a results folder other than the work folder's own.

.. code-block:: text

   make views-only
   make views-only VIEWS_VARIANT=eco
   make check-views

================================== =====================================================
File                               Content
================================== =====================================================
melitaea_msc.gds                   Layout, SRAM macros included
melitaea_msc.lef                   Abstract: size, signal pins, VDD and VSS on TopMetal1,
                                   obstructions on Metal1 to TopMetal1
melitaea_msc.v                     Netlist without filler cells
melitaea_msc_slow.lib              Timing model at slow_1p08V_125C
melitaea_msc_typ.lib               Timing model at typ_1p20V_25C
melitaea_msc_fast.lib              Timing model at fast_1p32V_m40C (SRAMs at fast_1p32V_m55C)
melitaea_msc_slow.spef             Parasitics, capacitance scaled by 1.12
melitaea_msc_typ.spef              Parasitics, nominal
melitaea_msc_fast.spef             Parasitics, capacitance scaled by 0.88
melitaea_msc_func.sdc              Constraints of functional mode, budgets resolved
                                   on the routed database
melitaea_msc_shift.sdc             Constraints of scan shift mode, budgets resolved
                                   on the routed database
melitaea_msc_pins.csv              Pin order (also committed as doc/pin_order.csv)
================================== =====================================================

The SPEF files use the sign-off's extraction: the kit's OpenRCX rules
(IHP_rcx_patterns.rules), via resistances set on the cut layers, and one
extraction whose capacitance is scaled through the file's ``*C_UNIT``.
On the ninth pass base they match the sign-off's SPEF files line for line
except for the date, the hierarchy divider and the dividers escaped in names
(runs/route_ninth.rst).

Each Liberty file is written in an OpenROAD session that holds only its own
corner, because with several corners loaded the fast model takes the slow
clock-to-output.
The model is written from the routed database with its extracted parasitics
and the functional SDC, and it differs from the block's own timing in three
ways that you must allow for:

- The SDC's driving cell (sg13g2_buf_4) is left out, because write_timing_model
  would count the clock port's driver into every arc.
  Your chip supplies the real drivers.
- The model carries nominal delays, because write_timing_model does not
  apply the SDC's 5% on-chip variation.
  Your timer's set_timing_derate (-cell_delay, -net_delay) scales the
  model's clock-to-output arcs, but not its setup and hold constraints,
  which are timing checks.
  The model's inputs therefore read better than the block's own derated
  timing, by the margins in the table below, which you must keep on the
  chip's side of each input.
- The clock-to-output tables read above the block's own timing at 20 fF, by
  the differences that ``make check-views`` reports below, which is
  pessimistic for setup and optimistic for hold at the outputs.

``make check-views`` times the model with the SDC's derates set on the top
and compares every budgeted port with the block's derated timing.
The figures are the largest amount by which the model reads better than the
block at any port of the group (the base's views of the ninth pass, whose
ECO views agree within 1 ps, runs/route_ninth.rst):

=========================== ========= ========= =========
Ports, check                slow      typ       fast
=========================== ========= ========= =========
link_* setup                0.212 ns  0.135 ns  0.091 ns
link_* hold                 0.147 ns  0.094 ns  0.064 ns
rpc_in_* setup              0.110 ns  0.070 ns  0.046 ns
rpc_in_* hold               0.109 ns  0.069 ns  0.046 ns
cand_*, stat_* setup        none      none      none
cand_*, stat_* hold         0.087 ns  0.054 ns  0.036 ns
=========================== ========= ========= =========

At the outputs the derated model is pessimistic for setup at every port
(at every cand_* port by 0.092 ns or more at slow), and reads hold up to
0.087 ns better, which is the error of its
clock-to-output tables at 20 fF.
The check fails if an input reads more than 0.30 ns or an output more than
0.15 ns better than the block.
A derated model was tried on the clock-tree database, by scaling the delays in an
SDF before write_timing_model.
Used whole, it lets your own derate count twice on the outputs, so the views
keep the nominal model.

Time the model with propagated clocks.
With ideal clocks OpenSTA takes the model's clock tree delay off every arc.
Test and scan pins carry the functional model only (test_mode and scan_en
held at 0), so shift mode is covered by the block's own sign-off, not by the
Liberty.

``make check-views`` reads the views back in fresh sessions and compares
them with the routed database at each corner.
Every port must be in the LEF on the same layer within one routing pitch of
its place, the supply pins must be on TopMetal1 alone, and TopMetal2 must be
free.
The Liberty's setup and hold constraints at every budgeted input must match
the block's timing without derates within 5 ps, and its clock-to-output at
every budgeted output within 0.15 ns.
On the ninth pass base the inputs matched to under 1 ps, and the outputs
differed by at most 0.1042 ns at slow, 0.0664 ns at typ and 0.0425 ns at
fast.

Constraints
-----------

The view SDC files read in a plain OpenSTA or OpenROAD session.
They source no file, read no environment variable and call no procedure
that such a session lacks, and they hold the constraints that the block was
signed off with, in the same order.
Functional mode holds test_mode and scan_en at 0, as the sign-off does.
Both files set the clocks propagated, because the trees are built.

Every port budget counts from the mean arrival of its clock at the block's
registers (Port budgets, below).
The flow and the sign-off find that arrival in each session, which needs a
helper that you do not have, so ``make views-only`` resolves it once on the
routed database (flow/views_sdc.tcl).
It loads the three corners together, finds the register clock pin whose
arrival is nearest the mean at slow, typ and fast, and writes that pin by
name as the budget's ``-reference_pin``:

.. code-block:: text

   # clk reference pin nearest the mean clk arrival at slow, typ and fast (+0.9, -3.0, +2.8 ps from it)
   # on base results/ihp-sg13g2/melitaea_msc/base/6_final.odb (MD5 41a71893653a7df293e20e3821f3be0f)
   set_input_delay -clock clk -reference_pin [get_pins {lanes[2].fit_lane.intercept_carry[20]$_DFF_P_/CLK}] -max 2.9 $link_inputs

The comment above each budget gives the pin's offset from the mean at each
corner and the database that it was resolved on, with its MD5 sum.
Because the pin belongs to the routed database, the SDC is valid for that
database only, and every rebuild writes it afresh.

``make check-views`` times each written SDC in a fresh session that sources
nothing, on the view netlist and the view SPEF, and compares it with the
block's own timing under the project's constraints, in both modes and at
every corner (flow/check_views_sdc.tcl).
The block's session picks the nearest register at its one corner, so the two
sessions' reference pins differ by a few picoseconds.
Each port's setup and hold slack must agree within that gap plus 10% and
0.5 ps, the gap must be at most 10 ps, a port must be timed in both sessions
or in neither, and reading the SDC must give no warning.
Ports held by case analysis (test_mode and scan_en in functional mode) count
as untimed.
On the base's views of the ninth pass the reference pins are
lanes[2].fit_lane.intercept_carry[20] for clk and rpc.fifo.g_word[1].word_data[70]
for rpc_clk, at most 3.0 ps and 0.5 ps from the mean, and every port agreed
within 1.6, 3.8 and 3.6 ps at slow, typ and fast in both modes
(runs/route_ninth.rst).
On the ECO revision's views of the ninth pass the check passes too.
Its reference pins are window.inner_window[108] for clk and
rpc.fifo.g_word[7].word_data[38] for rpc_clk, at most 3.0 ps and 0.4 ps from
the mean, and the clk reference pins of the two sessions are at most 3.0 ps
apart.
Every port agreed within 2.0, 3.6 and 3.8 ps at slow, typ and fast in both
modes, and the LEF and both Liberty comparisons passed at every corner
(runs/route_ninth.rst).
The check fails on a copy of the functional SDC with the link budget moved
from 2.9 to 3.0 ns (link setup 101.9 ps off), and on one with link_config
left out of the link inputs (link_config timed in the block only).

Pin order
---------

doc/pin_order.csv lists every signal port with its edge, its order along the
edge, the centre of its pin shape and its layer.
West and east pins are counted from north to south, south pins from west to
east.
It is identical to the list that flow/pin_order.tcl writes from the ninth
pass base database, and you renew it from a later database with one command:

.. code-block:: text

   make pin-order VIEWS_RESULTS=<results folder> PIN_ORDER=doc/pin_order.csv

The ECO revision does not move a pin: the list written from its database on
the ninth pass base is identical (runs/route_ninth.rst).

============ ======= ======== ===========================================
Edge         Ports   Layer    Content
============ ======= ======== ===========================================
West         605     Metal3   link_data by segment beside the band that reads it, link_valid, link_config and the tag at band B, rst_n, rpc_rst_n and rpc_in_* at the RPC stage
South        20      Metal4   rpc_clk and chain 7 in the west strip, clk, test_mode, scan_en and chains 0 to 6 in the channel
East         67      Metal3   cand_* and stat_* at band B
============ ======= ======== ===========================================

Pin shapes are 0.3 x 1.0 um and end on the die edge.

Supply
------

VDD and VSS are TopMetal1 straps that run north to south over the whole
height of the core (9.96 to 2174.88 um).
They are 2.2 um wide at a pitch of 75.6 um, with a VDD and a VSS strap 37.8 um
apart, and a 5 um strap of each net runs along the west and east edges.
VDD has 23 shapes and VSS 24.
You connect them from your TopMetal2 grid with TopVia2, for example by a
macro grid that has only add_pdn_connect between TopMetal2 and TopMetal1.

TopMetal2 carries nothing of the block, and the LEF leaves it free over the
whole block.
TopMetal1 belongs to the block, and the LEF obstructs it, the straps included,
so you must not route on it over the block.
Metal1 to Metal5 are obstructed as well.

The static drop inside the block, with ideal supplies at every TopMetal1
strap and the workload's 110.63 mW, is 1.87 mV (0.156%) on VDD and 2.07 mV
(0.172%) on VSS (ninth pass sign-off).
The specification's limit of 2.5% per rail (30 mV at 1.2 V) holds for the
chip and the block together, because their drops add.
Unless you set the block another share, your grid down to the TopMetal1
straps may therefore drop at most 27.9 mV per rail.
The ECO revision drops 2.07 mV (0.172%) at most (ninth pass sign-off).

Clocks
------

clk and rpc_clk each enter on the south edge and drive a tree of their own.
The chip's clock budget needs the insertion delay from the block's clock pin
to its registers and SRAM clock pins, and the spread of the registers that
the port budgets count from.

====== ============== ============= ============ ============== =============
Corner clk insertion  clk mean      clk skew at  rpc_clk        rpc_clk mean
       min to max     arrival       port regs    insertion      arrival
====== ============== ============= ============ ============== =============
slow   1.675-2.380 ns 2.267 ns      0.416 ns     0.940-1.086 ns 1.280 ns
typ    1.116-1.600 ns 1.452 ns      0.308 ns     0.608-0.719 ns 0.817 ns
fast   0.793-1.166 ns 1.005 ns      0.246 ns     0.433-0.507 ns 0.551 ns
====== ============== ============= ============ ============== =============

The insertion range is the Liberty's min_clock_tree_path and
max_clock_tree_path (rising edge), written from the ninth pass base
database without the clock port's driver.
It covers every register, clock gate and SRAM clock pin.
The mean arrival and the skew at the port registers are the ninth pass
sign-off's, which counts the SDC's sg13g2_buf_4 on the clock pin.
Without that driver the mean clk arrival is 1.956, 1.292 and 0.920 ns at
slow, typ and fast (ninth pass, check-views).
Over all 5,650 clk sinks (the registers and 11 SRAMs) the targets script
measured 0.740, 0.508 and 0.393 ns of skew at slow, typ and fast, and 0.145,
0.112 and 0.081 ns over the 705 rpc_clk registers (ninth pass, make
own-checks).
The script counts the clock port's driver and the SDC's late derate, and it
times the trees with the extracted parasitics read back.
rpc_clk's skew at its port registers is 0.076, 0.059 and 0.040 ns at slow,
typ and fast (ninth pass sign-off).

The ECO revision's mean clk arrival is 2.267, 1.453 and 1.005 ns at slow,
typ and fast, within 1 ps of the base (ninth pass sign-off).

Port budgets
------------

Every budget is counted from the mean arrival of the port's clock at the
block's registers, not from the clock pin.
The block's insertion delay is therefore inside its own share.
For an input with a budget of 2.9 ns, your logic has until 2.9 ns after the
mean arrival in the table above (5.17 ns after the clk edge at the block's
pin at slow) to make the data stable at the pin, and the data must not change
before the mean arrival.
For an output with a budget of 3.3 ns, the data leave the block early enough
that 3.3 ns of the period remain for your wire and register, counted to the
next mean arrival.

====================================== ===== ======== ============= ============
Ports                                  Mode  Clock    Input delay   Output delay
====================================== ===== ======== ============= ============
link_valid, link_config, link_data     func  clk      0 to 2.9 ns   --
rpc_in_valid, rpc_in_tag, rpc_in_hits  func  rpc_clk  0 to 11.2 ns  --
cand_*, stat_*                         func  clk      --            0 to 3.3 ns
test_mode, scan_en, scan_in, scan_out  func  both     0 to 1 ns     0 to 1 ns
All data and scan ports                shift both     10 ns         10 ns
rst_n, rpc_rst_n                       func  none     0, 7.272 max  --
====================================== ===== ======== ============= ============

In functional mode the reset inputs start at the mean clk arrival and are
bounded by 7.272 ns to the first stages of their synchronizers.
In shift mode they bypass the synchronizers and reach the reset pins of the
flip-flops directly.
The shift constraints keep the same 7.272 ns bound on that delay, but check
neither recovery nor removal against either clock, so you must change rst_n
and rpc_rst_n only while both clocks are stopped.
Every input is assumed to be driven by an sg13g2_buf_4 and every output to
drive 20 fF.
The least slack of each interface at the budgets, from the block's own
timing with the SDC's derates and from the Liberty, is given below (ninth
pass base, check-views, without the input driver).

============== ====== ====== =========== ===========
Ports          Check  Corner Block       Liberty
============== ====== ====== =========== ===========
link_valid     setup  slow   0.796 ns    0.962 ns
link_config    setup  slow   1.198 ns    1.410 ns
link_data      setup  slow   1.747 ns    1.933 ns
rpc_in_*       setup  slow   11.783 ns   11.893 ns
cand_*         setup  slow   1.468 ns    1.574 ns
stat_*         setup  slow   2.453 ns    2.569 ns
link_*         hold   fast   0.049 ns    0.094 ns
rpc_in_*       hold   fast   0.050 ns    0.076 ns
cand_*         hold   fast   0.216 ns    0.308 ns
stat_*         hold   fast   0.271 ns    0.339 ns
============== ====== ====== =========== ===========

Every interface meets its budget without the input driver too, and the
block's sign-off meets setup and hold in both modes at every corner.

Resets and the RPC map
----------------------

A reset pulse on rst_n or rpc_rst_n must last at least 75 ns (three rpc_clk
periods), with both clocks running.
stat_ready and stat_rpc_ready show when each side is out of reset, and you
should send maps only while stat_rpc_ready is high, because the release of
the rpc_clk side is not visible at the ports.

You align the link stream and the RPC stream.
A crossing uses its map when the map is sampled by the block's RPC input
register more than 17.68 ns before the clk edge that loads the crossing's
word (E0), which is a lead of more than 42.63 ns from the rpc_clk edge at
which your receiver launches the map.
A map sampled 10.40 ns or less before E0 is never used, and between the two
the outcome depends on the phase of the clocks.
A map may lead its crossing by at most seven crossings, because the buffer
holds eight maps.
The specification derives these bounds (section Required lead), and
doc/interface.rst gives every outcome.
The tag wraps from 3563 to 0, and maps are matched on all 12 bits, so the wrap
needs no action on your side.

Revisions
---------

============================= ============================= =============================
Item                          Base                          Close-pair ECO
============================= ============================= =============================
Selection rule                A pick clears every candidate A candidate that shares only
                              that shares a segment with it its outer segment survives at
                                                            or above close_threshold
close_threshold (register 2)  Written and ignored           Resets to 15
Outline, pins, supply, SDC    As above                      Identical
Routed database               Ninth pass                    On the ninth pass base,
                                                            295 cells added, none moved
Views                         Written from the ninth        Written, check-views passes
                              pass, check-views passes
Sign-off                      SIGNOFF PASS                  SIGNOFF PASS
                              (runs/route_ninth.rst)        (runs/route_ninth.rst)
============================= ============================= =============================

The ECO revision is built by eco/ from the routed base, with at most 400
cells added or moved and the floorplan, SRAM placement and clock tree
unchanged.
On the ninth pass base it meets setup (+0.138 ns) and hold (+0.040 ns), the
electrical limits, DRC and LVS, and keeps the latency of 14 cycles
(runs/route_ninth.rst).

You choose the base revision unless the close-pair rule is approved.
Both revisions fit the same place in your floorplan and the same timing
budgets, so the choice does not change the chip's layout.
Software can write close_threshold in either revision, because the base
revision ignores the write.
Note that the ECO revision at its reset value of 15 is not the base rule,
because a candidate of quality 15 that shares only its outer segment still
survives.
