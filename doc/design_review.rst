melitaea_msc design review
==========================

The plan was reviewed before design work began by reviewers who had only the
requirements and the plan.
They worked concrete cases through it and reported each fault with a case
that fails, which gave DR1 to DR14.
DR15 to DR19 are a second set of cases, found by reading the plan, and for
each of them the table gives the outcome in the design as the specification
defines it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 32 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Crossing A at E0 and crossing B at E3. B's records reach the selector
       at E12 and replace A's before A's third pick and its momentum index
       at E13, so A's third candidate leaves with B's fields.
     - Serious
     - The pick multiplexer and the momentum address read a second record
       copy, loaded at E10 with the comparison matrix.
     - workload run (three-cycle spacing, every record field different),
       spacing4 run, selector run
   * - DR2
     - The 16 pass bits were registered once at E4. At three-cycle spacing
       the next crossing reloads them at E7, while the slot 2 records (pairs
       12 to 15) are formed until E8.
     - Serious
     - Each pair's pass bit travels with its slot.
     - workload run (pairs 12 to 15 pass in one crossing and fail in the
       next)
   * - DR3
     - stat_ready followed a FIFO half released on rpc_clk, so the enable of
       the link input register was asynchronous to clk and a packet could be
       half captured. A core reset alone released the FIFO write side at any
       rpc_clk phase with a stale map in the RPC input register.
     - Serious
     - Three internal resets (core, RPC path on clk, RPC path on rpc_clk),
       each released on its own clock. stat_ready comes from the core reset
       only, and either input reset clears the RPC input register.
     - core_reset and rpc_reset runs (each reset alone in mid-traffic, a
       transfer in the first cycle after each release), clock-domain
       crossing check of the sign-off
   * - DR4
     - A map written into the buffer at E7 gives pairs 0 to 11 the old map
       and pairs 12 to 15 the new one, which the model cannot predict.
     - Serious
     - The crossing's map is copied once at E5 into the band map registers,
       and the specification states the lead by which a map must arrive.
     - map_timing run (lead swept across the bound, a duplicate and a
       missing map)
   * - DR5
     - A crossing accepted after power-up, before any table write, reads
       unloaded SRAMs. cand_found is unknown in simulation, and spurious
       candidates leave the block on silicon.
     - Serious
     - run_enable, cleared by the core reset, forces every pass bit to 0
       until software sets it.
     - Four-state simulation (crossings before any table write), run_enable
       run
   * - DR6
     - The kit limits fanout to 8, on clock nets too. A full clock leaf
       cannot take the ECO's four flops, and the frozen tree cannot gain a
       buffer.
     - Serious
     - Leaves around the selector have at most 6 sinks in the base revision,
       and the leaves meant for the ECO are named.
     - Clock tree report of the named leaves on the routed base, ECO
       sign-off
   * - DR7
     - The kit has no full-adder cell, so a 12 x 15 multiplier maps to about
       1,000 cells. A lane's four multipliers exceed the plan's whole lane
       budget, and the block comes to about 44,000 cells against about
       33,000.
     - Serious
     - The size estimate is 44,000. Coefficient widths follow from the
       specified precision, one lane is synthesized alone first, and the
       outline is sized from the first synthesis. The requirements' figure
       is an estimate, so it is corrected in the documents and not reached
       by cutting function.
     - First synthesis record
   * - DR8
     - The input register, configuration, segment stage and RPC stage need
       94% of the 120 x 1,975 um west strip before buffering.
     - Serious
     - The strip keeps only the input register and the configuration
       decode. The segment stage moves to the west ends of the bands and the
       RPC stage to the free area west of C3.
     - Floorplan check, density per region of the placed design
   * - DR9
     - Choosing LANES by cell count could give seven lanes, which means 12
       macros, no gain in latency and a macro row that does not fit.
     - Minor
     - LANES stays 6 with this floorplan. Seven or eight lanes would be a
       new plan and be reviewed again.
     - First synthesis record
   * - DR10
     - Configuration writes share the momentum SRAM's address pins with the
       selector loop, which puts a multiplexer inside the loop.
     - Minor
     - The loop takes the fast input of the 2-to-1 multiplexer, and the
       loop's timing budget counts it.
     - Placed timing report of the loop path
   * - DR11
     - rst_n and rpc_rst_n were placed on the south edge, which holds only
       clocks and scan.
     - Minor
     - Both reset pins move to the west edge. test_mode counts as a scan
       pin.
     - Pin-side check
   * - DR12
     - A core of 1,520 x 1,975 um with 25 um margins gives a die ratio of
       1.290 instead of 1.3.
     - Minor
     - The die is fixed first at exactly 1.3 on the placement grid, and the
       core is derived from it.
     - Outline check
   * - DR13
     - A close-pair threshold that resets to 0 lets every candidate sharing
       an outer segment survive after a core reset, until the threshold is
       written again.
     - Minor
     - close_threshold resets to 15.
     - ECO bench run (core reset, close-pair rule checked before the
       threshold is written)
   * - DR14
     - The specification's cell limit of 66,000 is twice the requirements'
       figure, so the size check passes a synthesis far above 33,000. The
       finding asked for a limit of 33,000.
     - Not adopted
     - The requirements give cell counts as estimates, and DR7 puts the
       design above 33,000. The limit is a ceiling against a runaway
       synthesis, and the README reports the count against the estimate.
     - First synthesis record
   * - DR15
     - rst_n asserted asynchronously in traffic can change the SRAM address
       pins inside their 0.85 ns hold window and corrupt a table.
     - Serious
     - Every internal reset is asserted synchronously through its two-stage
       synchronizer (specification, section Resets). The SRAM pins change
       only after a clock edge, and the change is a timed path.
     - core_reset run, hold timing at the SRAM pins
   * - DR16
     - rpc_rst_n alone cleared the clk-domain map registers asynchronously
       while the quality registers sampled them.
     - Serious
     - The clk side of the RPC path is reset synchronously on clk. The
       confirmation of crossings in the reset window is undefined, but every
       bit is captured cleanly.
     - rpc_reset run
   * - DR17
     - The ECO's threshold write would take effect at the packet's early
       edges and change crossings accepted before the packet.
     - Serious
     - The base revision already carries the configuration target, address
       and data to E11 for the momentum write. The ECO captures the
       threshold there with its four flops, and the order of packets and
       crossings holds.
     - ECO bench run (threshold write between back-to-back crossings)
   * - DR18
     - The plan understated the delay of the RPC path. By its own terms (two
       rpc_clk and four clk periods) the path takes up to 79 ns, so a lead of
       35 ns is too short.
     - Serious
     - The specification derives the bounds and names the edges (section
       Required lead). A map sampled at least 24.95 ns before E0 (49.9 ns
       from the receiver's launch edge) is always used, and one sampled less
       than 10.4 ns before E0 never is.
     - map_timing run
   * - DR19
     - Maps indexed by tag modulo 8 overwrite each other at the orbit wrap,
       because 3,564 is not a multiple of 8.
     - Serious
     - Maps are written in arrival order and found by full-tag match.
     - map_timing run across the wrap from 3563 to 0
