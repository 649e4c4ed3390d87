# melitaea_msc

melitaea_msc is the segment correlator core of a barrel muon trigger ASIC, built
as one flat hardened block on IHP SG13G2 at 137.5 MHz.
For every bunch crossing it tests the 16 pairs of inner and outer superlayer
segments against table-driven windows, refits each passing pair over eight
layers by least squares in six fit lanes, confirms the pair with the
resistive-plate hit map, and reports the three best distinct candidates with
their bending and momentum codes.
It accepts one crossing every three cycles and has eleven SRAM macros.

![Placed design](runs/placement_3_3.png)

The design is not signed off.
The full sign-off has not yet completed on a routed database, and the ECO
revision has not been routed.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.272 ns | clk group WNS -0.011 ns after the clock tree, -0.22 ns at global route (flow's estimate, test pins free) | runs/clock_tree.rst, runs/global_route.rst, 073dfb2 |
| Placed timing before routing | within 5% of the period | +0.533 ns at detailed placement, ideal clocks | runs/place_detail.rst, 073dfb2 |
| Resistive-plate clock | 24.95 ns | no failing path at global placement | runs/place_first.rst, 1571387 |
| Hold, fast corner | met | +0.007 ns after the clock tree (flow's estimate) | runs/clock_tree.rst, 073dfb2 |
| Latency, input register to third candidate | at most 16 cycles, one value | 14 cycles for every crossing | signoff bench, 72ff7fe |
| Crossing interval | 3 cycles | 3 cycles (workload run) | signoff bench, 72ff7fe |
| Outline | 1.3 times as tall as wide | die 1682.4 x 2187.12 um, 1.300 | flow/check_floorplan.tcl, 1571387 |
| Starting utilization | 48% | 47.94% | flow/check_floorplan.tcl, 1571387 |
| Size | about 33,000 cells (estimate) | 61,547 cells after synthesis without synthesis buffers, 6,263 flops | runs/place_first.rst, 1571387 |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; no survivor | runs/bench_first.rst, c61dd53 |
| Detailed routing | clean | 9 Metal2 spacing faults after 12 iterations | runs/route_first.rst, 9b85e26 |
| Static IR drop | 2.5% per rail | not measured | |
| DRC and LVS | clean | not run | |

## Status

Closed: the specification, the reference model and its cases, the RTL of all
five units at full size, the testbench (ten runs, all passing), coverage and
mutants at their bars, constraints for both modes, the flow through clock
trees and global routing with scan chains stitched, the four-state simulation
and the scan shift simulation of the placed netlist, and the ECO revision's
RTL patch, model, cases and bench (passing).

Open:
- Detailed routing leaves Metal2 spacing faults at the input register's clock
  nets in the west strip (runs/route_first.rst).
- The full sign-off of the routed block, and with it hold at the fast corner,
  shift mode, electrical limits, IR drop, DRC and LVS, has not completed.
- The ECO script has run on the clock-tree database only, not on a routed base.
- The cell count is above the requirements' estimate of about 33,000, because
  each fit lane's four multipliers map to roughly 1,000 cells apiece in a kit
  without a full-adder cell (design review, DR7).
- The selector's placement region is not fenced, because the placer counts
  every blockage into each fence (runs/place_first.rst).

The block is one level, so there is no flat timing across a hierarchy to run.

## Use

You need the installed tools: OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
$PDK_ROOT, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through global placement, and the placed-design checks |
| `make place` | Synthesis, floorplan, macros, pins, power grid, scan and global placement |
| `make final` | The flow to GDS |
| `make signoff` | The flow to GDS, the sign-off, the own checks, and the ECO revision with its sign-off |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make own-checks` | Scan shift simulation, four-state simulation and the targets that the sign-off does not measure |
| `make cases` | Regenerate tests/cases/ from the reference model |
| `python3 -m unittest discover -s model` | Unit tests of the reference model |

A stage of the flow is redone when the content of its inputs changes
(flow/restart.sh).

Documents: doc/specification.rst (the design, its floorplan and clocks),
doc/interface.rst (ports, registers and integration notes) and
doc/design_review.rst (review findings).
The ECO revision is in eco/ and signoff/melitaea_msc_eco.toml.
Runs are recorded in runs/, with one line each in runs/runs.csv.
