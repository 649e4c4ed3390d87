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

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.272 ns | WNS +0.487 ns at global placement, ideal clocks | runs/place_first.rst, 1571387 |
| Resistive-plate clock | 24.95 ns | no failing path at global placement | runs/place_first.rst, 1571387 |
| Latency, first input register to third candidate | at most 16 cycles, one value | 14 cycles for every crossing | signoff bench, 1571387 |
| Crossing interval | 3 cycles | 3 cycles (workload run) | signoff bench, 1571387 |
| Outline | 1.3 times as tall as wide | die 1682.4 x 2187.12 um, 1.3 | runs/place_first.rst, 1571387 |
| Starting utilization | 48% | 47.94% | flow/check_floorplan.tcl, 1571387 |
| Size | about 33,000 cells (estimate) | 61,547 cells after synthesis, 6,263 flops | runs/place_first.rst, 1571387 |
| Hold at the fast corner, setup and hold in shift mode | met | not run | |
| Static IR drop | 2.5% per rail | not run | |
| DRC and LVS | clean | not run | |

## Status

Closed: the specification, the reference model and its cases, the RTL of all
five units at full size, the testbench (ten runs, all passing), coverage and
mutants at their bars, constraints for both modes, and the flow through global
placement with scan chains stitched.

Open: clock tree, routing, GDS and the full sign-off, which have not been run.
The design is not signed off.
The cell count is above the requirements' estimate of about 33,000, because
each fit lane's four multipliers map to roughly 1,000 cells apiece in a kit
without a full-adder cell (design review, DR7).

## Use

You need the installed tools: OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
$PDK_ROOT, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through global placement, and the placed-design checks |
| `make place` | Synthesis, floorplan, macros, pins, power grid, scan and global placement |
| `make cases` | Regenerate tests/cases/ from the reference model |
| `python3 -m unittest discover -s model` | Unit tests of the reference model |

Documents: doc/specification.rst (the design), doc/interface.rst (ports,
registers and integration notes) and doc/design_review.rst (review findings).
Runs are recorded in runs/.
