# melitaea_msc

melitaea_msc is the segment correlator core of a barrel muon trigger ASIC, built
as one flat hardened block on IHP SG13G2 at 137.5 MHz.
For every bunch crossing it tests the 16 pairs of inner and outer superlayer
segments against table-driven windows, refits each passing pair over eight
layers by least squares in six fit lanes, confirms the pair with the
resistive-plate hit map, and reports the three best distinct candidates with
their bending and momentum codes.
It accepts one crossing every three cycles and has eleven SRAM macros.

![Routed design](runs/routed_final.png)

The design is not signed off.
The first full sign-off of the routed block (runs/route_final.rst) leaves
setup, hold, electrical, clock slew and two routing faults open, and its DRC
had not finished when these figures were taken.
The ECO script has run on the routed base (268 cells added, none moved), but
its GDS and sign-off have not (runs/eco_routed.rst).

## Targets

Figures from the routed database come from the flow at commit 9b85e26 and the
sign-off run recorded in runs/route_final.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, with OCV | 7.272 ns | WNS -1.519 ns, 17 of 13,213 endpoints | runs/route_final.rst |
| Hold at the fast corner | met | WNS -0.033 ns, 3 endpoints at SRAM A_DIN | runs/route_final.rst |
| Resistive-plate clock | 24.95 ns | met | runs/route_final.rst |
| Scan shift, 20 MHz | met | setup met; hold as in functional mode | runs/route_final.rst |
| Uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | runs/route_final.rst |
| Latency, input register to third candidate | at most 16 cycles, one value | 14 cycles for every crossing | signoff bench, 72ff7fe |
| Crossing interval | 3 cycles | 3 cycles (workload run) | signoff bench, 72ff7fe |
| Outline | 1.3 times as tall as wide | die 1682.4 x 2187.12 um, 1.300 | flow/check_floorplan.tcl, 1571387 |
| Starting utilization | 48% | 47.94% | flow/check_floorplan.tcl, 1571387 |
| Placed timing before routing | within 5% of the period | +0.533 ns at detailed placement | runs/place_detail.rst |
| Static IR drop | 2.5% per rail | VDD 0.26%, VSS 0.28% (supplies ideal at the TopMetal1 pins) | runs/route_final.rst |
| Power, workload activity | | 108 mW | runs/route_final.rst |
| Electrical limits | met | 42 slew and 33 capacitance pins over at slow | runs/route_final.rst |
| LVS | clean | pass | runs/route_final.rst |
| DRC | clean | router: 2 Metal2 spacing faults; KLayout deck not finished | runs/route_final.rst |
| Size | about 33,000 cells (estimate) | 61,547 cells after synthesis without synthesis buffers, 6,263 flops | runs/place_first.rst |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass, no survivor | runs/bench_first.rst |

## Status

Closed: the specification, the reference model and its cases, the RTL of all
five units at full size, the testbench (ten runs, all passing), coverage and
mutants at their bars, constraints for both modes, the flow to GDS with scan
chains stitched and clock trees built, and in the first full sign-off lock,
design, size, bench, coverage, mutants, structure, crossings, equiv, rtl,
gatesim, placement, parasitics, corners, grid, antenna, macros, power, ir,
constrained, exceptions, sdc and lvs.
The four-state simulation passes on the RTL, the scan shift simulation on the
placed netlist, and the targets script on the routed database
(runs/targets_routed.rst: clk skew 0.287 ns at slow, every selector leaf at
most 6 sinks).
The ECO revision's RTL patch, model, cases and bench pass.

Open, each with its figure in signoff/pending:
- Setup and the electrical limits: one gate drives the three band map
  registers across the tiers, and the router's antenna diodes loaded that and
  other long nets after the last repair.
  The fix is a repair round on the routed database and a buffer stage ahead of
  the band registers.
- Hold: three SRAM A_DIN pins miss by up to 33 ps.
- Clock slew: one clock pin at 232 ps against 150 ps at the typical corner.
- Routing: two Metal2 spacing faults at an input register clock net in the west
  strip.
- DRC by the kit's deck, and the ECO's final database and its sign-off, have
  not completed.
- The cell count is above the requirements' estimate of about 33,000, because
  each fit lane's four multipliers map to roughly 1,000 cells apiece in a kit
  without a full-adder cell (design review, DR7).
- The selector's placement region is not fenced, because the placer counts
  every blockage into each fence (runs/place_first.rst).

The block is one level, so there is no flat timing across a hierarchy to run.
The RTL is not yet declared frozen.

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
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC (not yet run end to end) |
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
