melitaea_msc interface
======================

melitaea_msc takes crossing words and configuration packets from the link
layer on clk, and resistive-plate (RPC) hit maps from the RPC receiver on
rpc_clk.
For every crossing it presents three candidate slots on clk, and it reports
its state on four status outputs.
The layouts of segments, crossing words and table entries, and the arithmetic
behind each candidate, are given in the specification (sections Data formats,
Tables and Processing).
Supply, clock insertion, port budgets and the hand-off views are described in
doc/integration.rst.

Edges are named as in the specification.
E0 is the clk edge that loads a word into the input register, and En is the
clk edge n cycles later.
R0 is the rpc_clk edge that samples a map.

Ports
-----

Every synchronous input is sampled at the rising edge of its clock.
Every output is driven from a flip-flop and changes only after a rising edge
of its clock.
You must hold test_mode and scan_en at 0 in functional mode.

============== ===== ===== ========= =========================================
Port           Dir   Bits  Clock     Timing
============== ===== ===== ========= =========================================
clk            in    1     --        7.272 ns, 50 ns in shift mode
rpc_clk        in    1     --        24.95 ns, asynchronous to clk, 50 ns in shift mode
rst_n          in    1     none      Asynchronous, synchronized on clk and rpc_clk
rpc_rst_n      in    1     none      Asynchronous, synchronized on clk and rpc_clk
link_valid     in    1     clk       Sampled at the rising edge
link_config    in    1     clk       Sampled at the rising edge
link_data      in    524   clk       Sampled at the rising edge
rpc_in_valid   in    1     rpc_clk   Sampled at the rising edge
rpc_in_tag     in    12    rpc_clk   Sampled at the rising edge
rpc_in_hits    in    64    rpc_clk   Sampled at the rising edge
cand_valid     out   1     clk       Driven after the rising edge
cand_found     out   1     clk       Driven after the rising edge
cand_rank      out   2     clk       Driven after the rising edge
cand_tag       out   12    clk       Driven after the rising edge
cand_inner     out   2     clk       Driven after the rising edge
cand_outer     out   2     clk       Driven after the rising edge
cand_quality   out   4     clk       Driven after the rising edge
cand_confirm   out   1     clk       Driven after the rising edge
cand_position  out   12    clk       Driven after the rising edge
cand_slope     out   10    clk       Driven after the rising edge
cand_bend      out   8     clk       Driven after the rising edge
cand_momentum  out   8     clk       Driven after the rising edge
stat_ready     out   1     clk       Driven after the rising edge
stat_rpc_ready out   1     clk       Driven after the rising edge
stat_overrun   out   1     clk       Driven after the rising edge
stat_map_miss  out   1     clk       Driven after the rising edge
test_mode      in    1     none      Static, 1 in test, 0 in functional mode
scan_en        in    1     both      Sampled at the rising edges in shift mode
scan_in        in    8     see below Sampled at the rising edge in shift mode
scan_out       out   8     see below Driven after the rising edge in shift mode
============== ===== ===== ========= =========================================

Scan chain k runs from scan_in[k] to scan_out[k].
Chains 0 to 6 are clocked by clk and chain 7 by rpc_clk.
In shift mode the tester drives both clocks at 50 ns.
In test mode rst_n and rpc_rst_n bypass the reset synchronizers, and you must
change them only while both clocks are stopped.

Link port
---------

The link layer presents a word by holding link_valid high for one cycle.
A word is accepted at an edge when link_valid is high, stat_ready is high and
no word was accepted at either of the two previous edges.
Crossings and configuration packets count alike.
A word that fails only the spacing test is dropped and sets stat_overrun at
that edge.
A dropped word does not count for the spacing of later words.
While stat_ready is low, words are ignored and no flag is set.

The table shows words closer than three cycles.

====== ========== ========================================
Edge   link_valid Outcome
====== ========== ========================================
t      1          Accepted
t+1    1          Dropped, stat_overrun set
t+2    1          Dropped
t+3    1          Accepted
t+5    1          Dropped
t+6    1          Accepted
====== ========== ========================================

You can send a word at every third edge without loss.
Words accepted three or more cycles apart never meet on a shared register.

Configuration
-------------

A word with link_valid and link_config both high is a configuration packet.
It takes a crossing slot and produces no candidates.
Data bit n of a packet is link_data[64 + n], and every bit outside the three
fields is ignored.

========== ======= ======================================
link_data  Field   Meaning
========== ======= ======================================
2:0        target  Table or register set
15:8       addr    Entry or register address
127:64     data    Entry or register data, low bits used
========== ======= ======================================

======= ============================ ========= =====================
target  Written                      Data bits Write edge of packet
======= ============================ ========= =====================
1       Inner window tables A and B  31:0      E1
2       Outer window tables A and B  31:0      E1
3       All six coefficient tables   63:0      E1
4       Momentum table               15:0      E11
5       Register at addr             See below See below
0, 6, 7 Nothing                      --        --
======= ============================ ========= =====================

======== ================ ========= ===== ========== =========================================
Register Name             Data bits Reset Write edge Effect
======== ================ ========= ===== ========== =========================================
0        run_enable       0         0     E4         Every pass bit is forced to 0 while clear
1        strip_window     1:0       1     E6         RPC strip half-width W
2        close_threshold  3:0       15    E11        ECO revision only, ignored in the base revision
3        flag_clear       none      --    E5         Clears stat_overrun and stat_map_miss
4 to 255 --               --        --    --         Ignored
======== ================ ========= ===== ========== =========================================

Every write takes effect at a fixed edge of the packet's own slot, which is
the edge at which that slot would read the same table or register.
A write therefore never meets a read, and the outcome wherever a packet meets
other traffic is fixed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Crossing accepted before the packet, however close
     - Sees the old contents of every table and register
   * - Crossing accepted after the packet, however close
     - Sees the new contents
   * - Two packets to the same entry or register
     - The later packet's data remain
   * - Window or coefficient write
     - Copies A and B, or all six lanes, are written at the same edge and
       never differ
   * - Target 0, 6 or 7, or register address 4 or above
     - Nothing is written, the slot is still used and counts for spacing
   * - Packet closer than three cycles to the previous accepted word
     - Dropped like any word, nothing is written, stat_overrun is set
   * - close_threshold write in the base revision
     - Ignored

There is no read-back.
The SRAM tables keep their contents through every reset.
The core reset returns every register to its reset value.

Candidate output
----------------

For every accepted crossing, cand_valid is high for exactly three consecutive
cycles.

========================== ========= ============================
Output register loaded at  cand_rank Content
========================== ========= ============================
E12                        0         First pick
E13                        1         Second pick
E14                        2         Third pick
========================== ========= ============================

The latency of 14 cycles from E0 to the third candidate is the same for every
crossing, whatever its contents, its map or its neighbours.
In all three cycles cand_tag holds the crossing's tag.
When cand_found is high the other fields describe the pick as the
specification's Output section defines them.
When cand_found is low those fields are 0, and when cand_valid is low every
cand\_ output is 0.
cand_confirm always equals cand_quality[3].

Crossings accepted three cycles apart give back-to-back frames, and cand_valid
then stays high.
A configuration packet gives no frame, so cand_valid is low at its E12 to E14.

While run_enable is clear every pass bit is 0, so each crossing still gives a
full frame with its tag and cand_found low in all three cycles.
The crossing still looks up its map, which removes that map from the buffer,
and a crossing without a map still sets stat_map_miss.

RPC map port
------------

The RPC receiver presents a map by holding rpc_in_valid high at an rpc_clk
edge, with rpc_in_tag and rpc_in_hits in the same cycle.
Every rpc_clk edge can take a map, and there is no flow control.
An accepted map passes an 8-word FIFO into a map buffer of 8 entries.
A new map replaces the valid entry that holds its tag, if there is one, and
otherwise takes the next entry in round-robin order.

A crossing looks up its tag in the cycle from E4 to E5.
At E5 the matching entry's map is loaded into the band map registers, which
the crossing's three slots read, and the entry is freed.
The crossing uses that one map for all 16 pairs.
Configuration packets make no lookup.
Tags are compared on all 12 bits.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Map sampled more than 17.68 ns before E0, within the window of
       seven crossings
     - Used
   * - Map sampled 10.40 ns or less before E0, or later
     - Not used. The crossing is handled as having no map, and the map stays
       in the buffer until its entry is taken again
   * - Map sampled between 17.68 ns and 10.40 ns before E0
     - Used or not used, depending on the phase of the two clocks and on the
       synchronizer. Either way the crossing uses one map or none
   * - No map for the crossing's tag
     - Band map registers loaded with zeros, every candidate unconfirmed,
       stat_map_miss set
   * - Eight maps written into new entries after the crossing's map and
       before its lookup (a lead of more than seven crossings)
     - The eighth takes the map's entry, and the crossing has no map
   * - Second map with the same tag before the lookup
     - Replaces the first, and the crossing uses the second
   * - Second map with the same tag after the lookup
     - Takes a new entry and does not affect the crossing
   * - Map with the crossing's tag written at E5 into the matching entry
     - The crossing uses the map held before E5. The entry stays valid with
       the new map
   * - Map with the crossing's tag written at E5 with no matching entry
     - The crossing has no map. The new map takes an entry as usual
   * - Lookup with stat_rpc_ready low after the crossing's E5
     - stat_map_miss is not set
   * - Map with another tag written at E5 into the entry that the crossing
       finds (its round-robin turn)
     - The crossing uses its own map, read before E5. The entry then holds
       the new map and stays valid
   * - Two crossings with the same tag
     - The first takes the map and frees the entry. The second has no map,
       unless a map with that tag is written again before its lookup
   * - Map arriving while the FIFO holds eight maps
     - Dropped without a flag. The clk side takes one map from the FIFO in
       every clk cycle while it is out of reset, so eight maps wait only
       while the clk side is held in reset

Status outputs
--------------

=============== ===========================================================
Output          High when
=============== ===========================================================
stat_ready      The core is out of reset and the link port accepts words
stat_rpc_ready  The RPC path is out of reset on both clocks
stat_overrun    A word was dropped for spacing since the last clear
stat_map_miss   A crossing found no map since the last clear
=============== ===========================================================

stat_overrun and stat_map_miss are sticky.
A flag_clear packet clears both at its E5, and the core reset clears both.
When a flag is set and cleared at the same edge, it is set after that edge.
Only stat_overrun can meet a clear on one edge, because a crossing and a
packet are at least three cycles apart and never share their E5.

Resets
------

The core reset follows rst_n on clk.
The RPC path has one reset on rpc_clk and one on clk, and either input reset
asserts both.
The core reset is asserted at the second clk edge that samples rst_n low and
released at the second edge that samples it high.
Each RPC path reset is asserted and released one edge of its own clock later.
The clk side of the RPC path is released only after the rpc_clk side's
release has passed into clk.
Both clocks must run while a reset is asserted.

For a core reset, let L1 to L3 be the first three clk edges that sample rst_n
low, and H1 to H4 the clk edges from the first one that samples it high.

====== ===================================================================
Edge   What you see
====== ===================================================================
L1     A word can still be accepted. A crossing is discarded at L2, and a
       packet makes only its window or coefficient write, at L2
L2     The reset takes effect. Every cand\_ output, stat_ready, stat_overrun
       and stat_map_miss is 0
L3     stat_rpc_ready is 0
H2     The reset ends
H3     stat_ready rises
H4     First edge that accepts a word (a word at H3 is ignored)
====== ===================================================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Outcome
   * - rst_n alone
     - Every crossing in flight is discarded. A crossing whose E12 to E14
       reach L2 shows only the ranks loaded before L2. Table writes at or
       before L2 are done and later ones are lost. Registers and flags return
       to their reset values, so you must set run_enable again, but the
       tables need no reload. The RPC path is reset too, and every map in
       the FIFO and the buffer is lost
   * - rpc_rst_n alone
     - The core keeps running, and every crossing keeps its full output
       frame. Maps in the FIFO and the buffer are lost. For a crossing of
       which any edge from E4 to E8 falls between rpc_rst_n falling and
       stat_rpc_ready rising, the confirmation and with it the quality and
       the picks are undefined.
       Registers, tables and flags are kept
   * - Both
     - As for rst_n alone. The core restarts when rst_n is released and the
       RPC path when both are released, in either order

The rpc_clk side accepts a map from the first rpc_clk edge after its own
release, and stat_rpc_ready rises one clk edge after the clk side is
released.
A map accepted before stat_rpc_ready rises is kept in the FIFO and reaches
the buffer once the clk side is released.
A map presented while the rpc_clk side is in reset is ignored without a flag.

Requests that meet
------------------

A table, register or pipeline register that two requests use is always used
at a fixed edge of each word's own slot.
Accepted words are at least three cycles apart, so the two requests are
either on different edges in a fixed order or cannot occur together.
The table gives each resource, when each request uses it, and the outcome.
Edges are those of the word that makes the request.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Resource
     - Requests
     - Outcome
   * - Window tables A and B
     - Packet (target 1 or 2) writes at E1. A crossing reads at E1
       (segments 0 and 1) and E2 (segments 2 and 3)
     - Never on one edge. A crossing accepted before the packet reads the
       old entry, one accepted after it the new entry
   * - Coefficient tables
     - Packet (target 3) writes at E1. A crossing reads slots 0, 1 and 2 at
       E1, E2 and E3
     - Never on one edge. Each crossing reads one version of the table for
       all its slots
   * - Momentum table and its address multiplexer
     - Packet (target 4) writes at E11. A crossing reads at E11, E12 and E13,
       one address per pick
     - Never on one edge. The multiplexer selects the packet's address only
       in the cycle before its E11, when no crossing picks. Every pick of a
       crossing reads one version of the table
   * - run_enable
     - Packet writes at E4. A crossing's pass bits are registered at E4
     - Never on one edge. Earlier crossings see the old value, later ones
       the new
   * - strip_window
     - Packet writes at E6. A crossing's slots read it at E6, E7 and E8
     - A crossing three cycles ahead reads its last slot at the packet's E5,
       so every crossing uses one strip window for all its pairs
   * - close_threshold (ECO revision)
     - Packet writes at E11. A crossing's clears after picks 0 and 1 read it
       at E11 and E12
     - A crossing three cycles ahead makes its last clear at the packet's E9,
       so every crossing uses one threshold for all its picks
   * - stat_overrun
     - A dropped word sets it at its edge. A flag_clear packet clears it at
       E5
     - Both can meet on one edge. The set wins, and the flag is high after
       that edge
   * - stat_map_miss
     - A crossing without a map sets it at E6. A flag_clear packet clears it
       at E5
     - Cannot meet, because the two words would be one cycle apart
   * - Input register and the packet fields carried to E11
     - A word is loaded at its E0. The previous word is read at its E1 and
       E2, and a packet's fields are copied at its E3
     - The next word loads at the previous word's E3 at the earliest, which
       is the edge that copies the fields, so the copy takes the old word
   * - Band map registers
     - A crossing loads them at E5, and its slots read them at E6, E7 and E8.
       The next crossing loads them at its E5
     - The next E5 is at the earliest the previous crossing's E8, which
       still reads the old map. A crossing never sees another crossing's map
   * - Selector valid bits
     - A crossing loads them at E10 and clears them after its picks at E11
       and E12. Its third pick reads them until E13
     - The next crossing loads them at the previous crossing's E13 at the
       earliest. The load wins, and the third pick was formed from the old
       bits before that edge
   * - Selector record bank
     - Slots load it at E7, E8 and E9. The picks read the copy made at E10
     - The next crossing refills the bank from the previous crossing's E10,
       while the picks read only the copy
   * - Map buffer entry
     - A map is written at any clk edge. A crossing looks up its tag from E4
       to E5 and frees the entry at E5
     - As in the RPC map port table above. A write at E5 to the entry found
       wins over the freeing
   * - Tables during a core reset
     - A packet accepted at L1 or earlier
     - Its table writes at or before L2 are done, and its later writes are
       lost. A word presented at L2 is lost
