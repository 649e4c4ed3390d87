melitaea_msc specification
==========================

melitaea_msc is the segment correlator core of the barrel muon trigger ASIC.
For every bunch crossing it takes four inner and four outer superlayer segments
from the link layer, tests all 16 inner-outer pairs against table-driven
windows, refits each passing pair over the eight layers by closed-form least
squares, confirms the pair's crossing with the resistive-plate (RPC) hit map,
and reports the three best distinct candidates with table-assigned bending and
momentum codes.
The methods are those of the endcap track finder (The Track-Finding Processor
for the Level-1 Trigger of the CMS Endcap Muon System, sections 8.2
Extrapolation, 8.4 Final Selection and 8.5 Measurement): windows read from
tables indexed by slope, momentum assigned by a table, and sorting with
cancellation of candidates that share a segment.

The core runs on clk at 137.5 MHz (7.272 ns) and accepts one crossing every
three cycles.
The third candidate of a crossing is in the output register exactly 14 cycles
after the crossing's word is loaded into the input register, for every
crossing.
The RPC hit maps arrive on rpc_clk at 40.08 MHz (24.95 ns), which is
asynchronous to clk.

The block is one flat hardened level on IHP SG13G2 with eleven single-port
SRAM macros.
LANES, the number of fit lanes, is 6.

Ports
-----

All ports are on clk unless the table says otherwise.
Outputs are driven from flip-flops.

============== ===== ====== ===========================================================
Port           Dir   Bits   Function
============== ===== ====== ===========================================================
clk            in    1      Core clock
rpc_clk        in    1      RPC clock, asynchronous to clk
rst_n          in    1      Core reset, active low, asynchronous input
rpc_rst_n      in    1      RPC path reset, active low, asynchronous input
link_valid     in    1      link_data holds a word in this cycle
link_config    in    1      The word is a configuration packet
link_data      in    524    Crossing word or configuration packet
rpc_in_valid   in    1      rpc_in_tag and rpc_in_hits hold a map (rpc_clk)
rpc_in_tag     in    12     Crossing tag of the map (rpc_clk)
rpc_in_hits    in    64     Strip hit map, bit k for strip k (rpc_clk)
cand_valid     out   1      A candidate slot is presented
cand_found     out   1      The pick found a candidate
cand_rank      out   2      Pick number 0, 1 or 2
cand_tag       out   12     Crossing tag
cand_inner     out   2      Inner segment number
cand_outer     out   2      Outer segment number
cand_quality   out   4      Candidate quality
cand_confirm   out   1      RPC confirmation (equal to cand_quality[3])
cand_position  out   12     Fitted intercept, signed
cand_slope     out   10     Fitted slope, signed, in quarter position units per layer
cand_bend      out   8      Bending code from the momentum table
cand_momentum  out   8      Momentum code from the momentum table
stat_ready     out   1      Core out of reset, link port open
stat_rpc_ready out   1      RPC path out of reset on both clocks
stat_overrun   out   1      Sticky: a link word was dropped for spacing
stat_map_miss  out   1      Sticky: a crossing found no map
test_mode      in    1      Test mode, reset synchronizers bypassed
scan_en        in    1      Scan shift enable
scan_in        in    8      Scan chain inputs
scan_out       out   8      Scan chain outputs
============== ===== ====== ===========================================================

The RTL declares the scan ports.
scan_out is driven by the chains that the flow stitches, and reads 0 in the RTL.
In functional mode test_mode and scan_en are held at 0.

Data formats
------------

Segment
~~~~~~~

A segment is 64 bits.
Layer l of a superlayer is hit when mask bit l is set, and its hit position is
then in hit field l.
A segment with quality 0 does not exist.

======== ====== =====================================================
Bits     Field  Meaning
======== ====== =====================================================
9:0      hit0   Hit position on layer 0, unsigned
19:10    hit1   Hit position on layer 1
29:20    hit2   Hit position on layer 2
39:30    hit3   Hit position on layer 3
43:40    mask   Hit mask, bit l for layer l
53:44    pos    Segment position, unsigned
61:54    slope  Segment slope, signed (two's complement)
63:62    qual   Segment quality, 0 for no segment
======== ====== =====================================================

Crossing word
~~~~~~~~~~~~~

A word with link_valid high and link_config low is a crossing.

========== ==========================================
Bits       Content
========== ==========================================
63:0       Inner segment 0
127:64     Inner segment 1
191:128    Inner segment 2
255:192    Inner segment 3
319:256    Outer segment 0
383:320    Outer segment 1
447:384    Outer segment 2
511:448    Outer segment 3
523:512    Crossing tag
========== ==========================================

The tag is compared over all 12 bits and the core makes no assumption about
where it wraps.
On the machine the tag counts the 3,564 crossings of an orbit, so it wraps
from 3563 to 0, and maps are matched by tag, not by position in a buffer.

Pairs
~~~~~

Pair p joins inner segment i and outer segment o, with p = 4i + o (0 to 15).
The layer coordinates are z = 0, 1, 2, 3 for inner layers 0 to 3 and
z = 12, 13, 14, 15 for outer layers 0 to 3.
The RPC plane is at z = 16.

Configuration
-------------

A word with link_valid and link_config high is a configuration packet.
It occupies a crossing slot, is subject to the same spacing rule and produces
no candidates.

========== ======= =====================================
Bits       Field   Meaning
========== ======= =====================================
2:0        target  Table or register set
15:8       addr    Entry or register address
127:64     data    Entry data (low bits used where narrower)
========== ======= =====================================

Every other bit is ignored.

====== ============================ ======== =============================
target Written                      Data     Write edge (packet's own)
====== ============================ ======== =============================
1      Inner window tables A and B  31:0     E1
2      Outer window tables A and B  31:0     E1
3      All six coefficient tables   63:0     E1
4      Momentum table               15:0     E11
5      Register at addr             below    below
0, 6, 7 Nothing                     --       --
====== ============================ ======== =============================

========= ================ ======= ===== ========= ==================================
Register  Name             Bits    Reset Write edge Effect
========= ================ ======= ===== ========= ==================================
0         run_enable       data[0] 0     E4        Pass bits forced to 0 while clear
1         strip_window     1:0     1     E6        RPC strip half-width W
2         close_threshold  3:0     15    E11       Reserved for the ECO revision, ignored in the base revision
3         flag_clear       --      --    E5        Clears stat_overrun and stat_map_miss
others    --               --      --    --        Ignored
========= ================ ======= ===== ========= ==================================

Each table or register is written at the edge at which the packet's slot would
read it, so a write never meets a read.
Every crossing accepted before the packet sees the old contents and every
crossing accepted after it sees the new contents.
There is no read-back.
The SRAM tables keep their contents through every reset.
run_enable, strip_window and the sticky flags are cleared to their reset values
by the core reset.

Where a sticky flag is set and cleared at the same edge, the set wins.

Tables
------

Window tables (256 x 32)
~~~~~~~~~~~~~~~~~~~~~~~~

The inner tables are addressed by the inner segment's slope and give a window
for the outer segment.
The outer tables are addressed by the outer segment's slope and give a window
for the inner segment.
Copies A and B hold the same contents.
The address is the slope's 8-bit two's complement code.

======== ========= ==========================================
Bits     Field     Meaning
======== ========= ==========================================
9:0      pos_lo    Lowest position difference, signed
19:10    pos_hi    Highest position difference, signed
25:20    slope_lo  Lowest slope difference, signed
31:26    slope_hi  Highest slope difference, signed
======== ========= ==========================================

For pair (i, o), with the inner table entry E_i = T_inner[slope_i] and the
outer table entry E_o = T_outer[slope_o]:

- inner test: E_i.pos_lo <= pos_o - pos_i <= E_i.pos_hi and
  E_i.slope_lo <= slope_o - slope_i <= E_i.slope_hi;
- outer test: E_o.pos_lo <= pos_i - pos_o <= E_o.pos_hi and
  E_o.slope_lo <= slope_i - slope_o <= E_o.slope_hi;
- pass = run_enable and qual_i != 0 and qual_o != 0 and inner test and outer test.

Differences are exact: 11-bit signed for positions and 9-bit signed for slopes.

Coefficient tables (256 x 64)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All six lanes hold the same contents, addressed by the pair's hit pattern
{mask_o, mask_i} (outer mask in bits 7:4).

======== ====== =================================================
Bits     Field  Meaning
======== ====== =================================================
11:0     a      Unsigned, units of 2^-17
23:12    b      Unsigned, units of 2^-14
35:24    c      Unsigned, units of 2^-10
38:36    base   Base quality, 0 for no candidate
63:39    --     Ignored
======== ====== =================================================

For a pattern with n hits at coordinates z, D = n Szz - Sz^2 and the exact
coefficients are a = n / D, b = Sz / D and c = Szz / D.
Software loads them rounded to the nearest unit, and loads base = 0 for a
pattern without a hit in both superlayers.

Momentum table (256 x 16)
~~~~~~~~~~~~~~~~~~~~~~~~~

Addressed by the bending index, the outer segment's slope minus the inner
segment's slope, saturated to -128..127, as an 8-bit two's complement code.
Bits 7:0 hold the momentum code and bits 15:8 the bending code.

Processing
----------

Segment stage
~~~~~~~~~~~~~

For each segment, over the layers whose mask bit is set:
Sx = sum of hit positions and Szx = sum of z times hit position, with the z of
the segment's superlayer.
For pair p the fit uses Sx = Sx_i + Sx_o (13 bits, unsigned) and
Szx = Szx_i + Szx_o (16 bits, unsigned).

Fit
~~~

With a, b, c and base from the pair's coefficient entry:

- P1 = a Szx, P2 = b Sx, P3 = c Sx, P4 = b Szx, all exact;
- slope = floor((P1 - 8 P2) / 2^15), saturated to -512..511
  (quarter position units per unit of z);
- intercept = floor((16 P3 - P4) / 2^14), saturated to -2048..2047
  (position at z = 0).

Floor is an arithmetic right shift of the exact signed difference.

The widths follow from the geometry.
Positions are 10 bits, so Sx is at most 8 x 1023 = 8,184 and Szx at most
1023 x 60 = 61,380.
Over the patterns with a hit in each superlayer, a is at most 2/81, b at most
15/81 and c at most 153/81 (both at hits on z = 3 and 12), which fit 12 bits
at the units above.
Rounding a and b to their units moves the slope by at most
0.5 x 2^-17 x 61,380 + 0.5 x 2^-14 x 8,184 = 0.48 position units per unit of z,
about two quarter units, which is 7.7 positions or half a strip at the RPC
plane.
The steepest track (hits 0 and 1023 at z = 3 and 12) has a slope of 113.7, or
455 quarter units, so the saturation never acts on a pattern with a hit in each
superlayer.

RPC confirmation
~~~~~~~~~~~~~~~~

The track is extrapolated to the RPC plane as x = intercept + 4 slope (an exact
sum).
The strip is s = floor(x / 16), for every x, and the candidate is confirmed
when any hit in strips s - W to s + W, clipped to 0..63, is set in the
crossing's map, where W is strip_window.
A track that crosses the plane just outside it (x below 0 or above 1023) can
therefore be confirmed only by an edge strip within W strips of s, so that the
fit's rounding error at either end of the plane is absorbed as it is inside.

Candidates
~~~~~~~~~~

Candidate p is valid when pair p passes and base is not 0.
Its quality is {confirm, base}, 4 bits.

Selection
~~~~~~~~~

Three picks are made in turn over the 16 candidates.
Candidate i beats candidate j when q_i > q_j, or q_i = q_j and i < j.
A pick takes the valid candidate that beats every other valid candidate.
Then every candidate that shares its inner or its outer segment with the pick,
the pick included, becomes invalid.
A pick with no valid candidate left reports cand_found low.

In the ECO revision a candidate that shares only its outer segment with the
pick stays valid when its quality is at or above close_threshold.

Output
~~~~~~

For every crossing, cand_valid is high for three consecutive cycles with
cand_rank 0, 1 and 2 in that order.
In each such cycle cand_tag is the crossing's tag.
When cand_found is high the other fields describe the pick: cand_inner and
cand_outer its segments, cand_quality and cand_confirm its quality,
cand_position and cand_slope its fit, and cand_bend and cand_momentum the
momentum table entry at the pick's bending index.
When cand_found is low these fields are 0.
When cand_valid is low every cand_ output is 0.
Configuration packets produce no output.

Pipeline
--------

Edges are counted from E0, the clk edge that loads the word into the input
register.
An SRAM samples its address on an edge, and its data are registered on the
next edge in flip-flops at its DOUT pins.
An SRAM is enabled only on the edges at which a word in flight reads or writes
it, so every SRAM is idle once the link has been idle for 16 cycles.
The ports do not show this; the four-state simulation checks it.

====== ===============================================================
Edge   Registered or sampled
====== ===============================================================
E0     Input register
E1     Segment sums; window SRAMs sample segments 0 and 1; coefficient SRAMs sample slot 0
E2     Window data 0 and 1; window SRAMs sample segments 2 and 3; slot 0 coefficients and operands; slot 1 sampled
E3     Window data 2 and 3; slot 0 products; slot 2 sampled
E4     16 pass bits; slot 0 slope and intercept
E5     The crossing's map copied into the three band map registers
E6     Slot 0 candidate records (confirmation and quality)
E7     Slot 1 candidate records
E8     Slot 2 candidate records
E9     16 candidate records in the selector
E10    Comparison matrix, valid bits and the record copy
E11    Pick 0; the momentum SRAM samples its bending index
E12    Pick 1 and its index; output register holds rank 0
E13    Pick 2 and its index; output register holds rank 1
E14    Output register holds rank 2
====== ===============================================================

Lane n (0 to 5) fits pair n in slot 0, pair n + 6 in slot 1 and pair n + 12
in slot 2 (lanes 0 to 3 only).
Slot s of a lane samples its coefficient address at E1 + s and produces its
fit at E4 + s and its record at E6 + s.
Each pair's pass bit travels with its slot.
The pick multiplexer and the momentum address read the record copy made at E10,
so that a crossing accepted three cycles later, whose records reach the
selector at E12, does not disturb the picks.
A crossing holds every shared register for at most three cycles at a fixed
offset from E0, so crossings three or more cycles apart never meet.

The latency is 14 cycles from E0 to the third candidate for every crossing.
The interval is 3 cycles.

The stages follow a marker shift register (crossing_at) that every accepted
crossing word sets at E0.
Each fit lane, each window table and the selector keep their own copy of it,
loaded from the same accept term, so that no marker net crosses the die.
With one marker at the input register, the worst setup path of the fourth
layout pass started there and spent 0.51 ns in clock-to-output and 0.88 ns in
three buffers before its first gate (runs/route_fourth.rst).

Link port
~~~~~~~~~

A word is accepted at an edge when link_valid is high, stat_ready is high and
no word was accepted at either of the two previous edges.
A word with link_valid high that is not accepted while stat_ready is high is
dropped and sets stat_overrun at the edge that drops it.
Words are ignored while stat_ready is low.

RPC path
--------

The RPC input register captures rpc_in_tag and rpc_in_hits at an rpc_clk edge
R0 at which rpc_in_valid is high and the RPC side is out of reset.
At R1, the next rpc_clk edge, the map is written into an 8-word asynchronous
FIFO whose write pointer is a Gray code.
The pointer passes a two-stage synchronizer on clk, and the clk side then
moves the map into the map buffer, one map per clk cycle.

The map buffer has 8 entries, each holding a valid bit, a tag and a map.
An incoming map replaces the valid entry with its tag if there is one, and
otherwise takes the next entry in round-robin order, whatever that entry holds.
At E4 to E5 the crossing's tag is looked up, the matching entry's map is copied
into the three band map registers at E5 and the entry becomes invalid.
If the same edge also writes a map with that tag into the entry, the write
wins and the entry stays valid.
If no entry matches, the band map registers are loaded with zeros, every
candidate of the crossing is unconfirmed and stat_map_miss is set at E6.
Configuration packets make no lookup.
stat_map_miss is not set when stat_rpc_ready is low after the crossing's E5.

Required lead
~~~~~~~~~~~~~

A map sampled at R0 is written into the buffer at the third or fourth clk edge
after R1, depending on where the first synchronizer stage resolves.
A crossing looks up the buffer as it stands after E4, so its map is used when
the fourth clk edge after R1 is at or before E4, and never when the third is
after E4.
With R0 counted back from E0, and clk edges P = 7.272 ns apart:

- a map sampled more than 24.95 - 7.272 = 17.68 ns before E0 is always used;
- a map sampled 10.40 ns or less before E0 (24.95 - 2 x 7.272 = 10.406 ns),
  or after it, is never used;
- in between the outcome depends on the phase of the two clocks.

Counted from the rpc_clk edge at which the RPC receiver launches the map onto
rpc_in, one rpc_clk period before R0, the lead must be more than
2 x 24.95 - 7.272 = 42.63 ns.
A map may lead its crossing by at most seven crossings, because the eighth
newer map takes its entry.

Resets
------

Each internal reset is asserted and released synchronously to its own clock
through two-stage synchronizers, so no register changes away from its own
clock's edge and the SRAM pins are never disturbed between edges.
Both clocks must run while a reset is asserted, and a reset pulse must last at
least three rpc_clk periods (75 ns).

============ ========================== ======== ====================================
Reset        Asserted while             Clock    Clears
============ ========================== ======== ====================================
Core         rst_n low                  clk      Pipeline, configuration registers, flags, stat_ready
RPC, core    rst_n or rpc_rst_n low,    clk      FIFO read side, map buffer, band map registers, stat_rpc_ready
side         or RPC side in reset
RPC, RPC     rst_n or rpc_rst_n low     rpc_clk  RPC input register, FIFO write side
side
============ ========================== ======== ====================================

The core reset takes effect right after the second clk edge at which rst_n is
sampled low, and ends right after the second edge at which it is sampled high.
stat_ready falls with it and rises at the next edge, and the edge after that
accepts a link word.
A word presented at the edge at which the core reset takes effect is lost.
A packet accepted before that edge still completes its table writes at E1, and
its later writes are lost.
The two RPC path resets combine their inputs in one more flip-flop, so each is
asserted and released one edge of its own clock after its two-stage
synchronizers.
The RPC side's release is synchronized into clk before the core side is
released, so the FIFO read side never runs while its write side is in reset.
stat_rpc_ready rises one clk edge after the core side of the RPC path leaves
reset.
The first rpc_clk edge after the RPC side's release accepts a map.

A core reset discards every crossing in flight, so a crossing whose E14 comes
after the reset takes effect may show fewer than three candidates.
A reset of the RPC path alone leaves crossings running.
For a crossing of which any edge from E4 to E8 falls between rpc_rst_n falling
and stat_rpc_ready rising, each candidate's confirmation is undefined, and with
it the quality and the picks; its output framing (three cycles, ranks and tag)
stays as for any crossing.

In test mode each internal reset follows its input resets directly, and you
must change rst_n and rpc_rst_n only while both clocks are stopped.
The shift-mode timing limits their delay from the pins to 7.272 ns, but checks
neither their recovery nor their removal against either clock.

Clock gating and test
---------------------

Register banks with a common load enable are clocked through msc_clock_gate,
which holds a sg13g2_slgcp_1 with scan_en on its test enable.
Scan is full with eight chains.
Chains 0 to 6 hold the clk flip-flops and chain 7 the rpc_clk flip-flops.
No chain ends on the first stage of a synchronizer.

Memories
--------

============================= ================================ =====================
Instance                      Macro                            Use
============================= ================================ =====================
Inner window A, B             RM_IHPSG13_1P_256x32_c2_bm_bist  Windows by inner slope
Outer window A, B             RM_IHPSG13_1P_256x32_c2_bm_bist  Windows by outer slope
Coefficient 0 to 5            RM_IHPSG13_1P_256x64_c2_bm_bist  Fit coefficients
Momentum                      RM_IHPSG13_1P_256x16_c2_bm_bist  Bending and momentum codes
============================= ================================ =====================

Each macro sits behind a wrapper (msc_sram_256x32, msc_sram_256x64,
msc_sram_256x16) that ties the BIST inputs to 0, A_DLY to 1 and A_BM to all
ones.
Read data are registered in flip-flops at the DOUT pins with no logic between,
because the clock-to-output time at the slow corner is 5.0 to 5.3 ns.
The one exception is the momentum table, whose read data pass one AND gate with
the pick's found bit on their way into the output register, so that every
cand_ output stays driven by a flip-flop.

Floorplan
---------

The block is one flat level.
Its size is derived from the first synthesis of the full RTL at 48% starting
utilization, counted as standard cells with scan flip-flops (882,223 um2)
plus the eleven macros (785,164 um2) over the core area.
The die is fixed first at exactly 1.3 times as tall as wide, and the core
keeps a margin of about 25 um on every side for the supply ring.

================== ==============================================
Item               Value
================== ==============================================
Die                1682.4 x 2187.12 um (height/width 1.300)
Core               25.44, 26.46 to 1656.96, 2158.38 um (3.478 mm2)
Starting utilization 47.9%
Tiers              A (north), B, C (south), each with a macro row at its top (R0) and bottom (MX)
Logic bands        461, 461 and 446 um high
Channel            150 um wide, west of the coefficient SRAMs in every row
Macro halo         20 um on the closed sides
================== ==============================================

The RTL was frozen as of commit 72ff7fe.
One change followed, with the fourth layout pass's timing report as its
reason: the per-unit copies of the stage marker (Pipeline), which keep the
latency, the interfaces and every test.
From here on the die outline of 1682.4 x 2187.12 um, which 48% starting
utilization gives, stays fixed, and functional changes come as ECOs on the
routed database (eco/).
The flow states this die and core, and reports beside them the outline and
utilization that each synthesis would need.

The coefficient SRAMs sit flush with the east core edge in all six rows.
Tier A holds inner window A (top row) and B (bottom row), tier B the momentum
table (top row), and tier C outer window A (top) and B (bottom).
Every macro's pins face its logic band.
Macros block Metal1 to Metal4, so vertical signals cross a macro row only in
the channel or west of the window tables.
The SRAM read-data registers are placed at their DOUT pins.

The router's antenna check does not see the metal and gates inside the SRAMs,
so a net into an SRAM can break the kit's antenna rule on the GDS while that
check passes.
Every SRAM input pin therefore has a protection diode (sg13g2_antennanp)
within 15 um, or, where a tie cell drives it, its tie cell within 15 um, and
every gate that an SRAM output drives has a diode within 15 um.
The diodes and tie cells of the input pins are fixed in the four rows against
the pin edge before global placement; the clock pins, which the clock tree
builder cannot take with a diode among their sinks, get theirs before global
routing, and so does every pin or gate that a repair puts on a new net.
Every gate that an input port drives gets a diode as near as the rows at the
block's edge allow, since the port reaches the chip's wiring.
`make macro-diodes` checks the SRAM rule on the final database and counts the
port diodes' distances, and `make antenna-strict` measures the antenna ratios
on the GDS with the macros' own metal and gates, counting a diffusion only
from the metal level that joins it.

The selector is placed without a fence.
A fence of its cell area at 65% fill under the momentum table stopped the
global placer (GPL-0304, GPL-0305), because the placer counts every blockage
into each fence.
Unfenced, the selector spreads east across band B.
On the fifth pass 19.7% of its 123,305 um2 of cells lie in the area that the
fence would have held, which is filled to 71.4%, and its worst
register-to-register path has 1.513 ns of setup slack at the slow corner
(runs/route_fifth.rst), so no fence is needed.

Band B holds the window logic, lanes 2 and 3, the selector and the RPC stage,
and is filled to 63.4% after routing, against 26.3% in band A and 28.8% in
band C (fifth pass).
The tiers keep equal heights, because neither the worst paths nor congestion
come from band B: the worst setup path lies in lane 1 (band A), global
routing had no overflow and detailed routing reached 0 violations.

Inputs are on the west edge, ordered by segment next to the band that reads
them, with rpc_in_* and the resets at the RPC stage's height.
Outputs are on the east edge at band B's height.
Clocks, test_mode and the scan ports are on the south edge, where no macro
covers it.
Signals are routed on Metal1 to Metal5.

Power grid
~~~~~~~~~~

Metal1 rails (0.44 um) are fed by TopMetal1 straps running north-south
(2.2 um wide, 75.6 um pitch), which are the block's supply pins VDD and VSS.
Metal5 straps (2.0 um, 52.92 um pitch) run east-west over the whole core and
tie the TopMetal1 straps together.
Each Metal5 strap lies between two rails, because a strap over a rail would cut
the rail's vias up to TopMetal1.
Over the SRAMs, Metal5 straps of 4 um every 20 um cross the macros' Metal4
supply pins.
TopMetal2 is left to the chip.
At 200 mW the drop along a Metal1 rail between straps is about 0.03 mV and
the via stack adds about 0.4 mV, and an SRAM's 8.3 mA reaches a TopMetal1 strap
within 38 um of Metal5 with under 5 mV, against the limit of 30 mV (2.5% of
1.2 V) per rail.
The block's share of the chip's drop limit is set by the chip team.

Clocks
~~~~~~

clk and rpc_clk enter on the south edge, and each gets its own tree.
The kit limits fanout to 8, on clock nets too, so every tree net drives at most
8 sinks, and the leaves that clock the selector's flip-flops drive at most 6.
Those leaves are listed with their sink counts in runs/eco_leaves.txt, so that
the ECO revision's flip-flops can join them.
The SRAM clock pins are taken off the net before the tree is built and hung on
the nearest register leaf afterwards, so the macros are clocked with their
registers rather than on a separate macro tree.

Electrical limits
~~~~~~~~~~~~~~~~~

The kit allows a transition of 2.507 ns on every pin and 300 fF on the
outputs of the smaller cells at the slow corner.
An edge that slow costs time twice at the slow corner.
A sg13g2_nand2_1 driving 23 fF takes 0.39 ns after an input edge of 0.64 ns,
0.53 ns after one of 1.26 ns and 0.73 ns after one of 2.51 ns, and the setup
time of a sg13g2_sdfrbpq_1 grows from 0.49 to 0.74 ns as its data edge slows
from 0.52 to 2.51 ns.
At the fast corner a slow data edge adds delay and lowers the flip-flop's hold
requirement, so it costs no hold slack.
The block therefore holds its nets to tighter limits of its own, and every
repair from the first one after placement works to them:

=========== ===================== ============================================
Nets        Transition at slow    Capacitance
=========== ===================== ============================================
Data        1.5 ns                60% of each output's limit (180 fF of 300)
Clock       0.20 ns               set by the tree's fanout limit of 8
=========== ===================== ============================================

The same sg13g2_nand2_1 after an edge at the block's data limit is then about
0.18 ns slower than after a 0.64 ns edge, against 0.34 ns at the kit's limit.
The margin of 40% also covers the spread between the flow's wire estimate and
extraction, whose 90th percentile lies 19% above the estimate on the 500
longest nets (runs/rc_correlation.rst), so that a net repaired to the block's
limit on the estimate stays inside the kit's limit once extracted.
The repair round on the routed database splits every clock net whose sinks
see more than 0.20 ns.
