# melitaea_msc

melitaea_msc is the segment correlator core of a barrel muon trigger ASIC, built
as one flat hardened block on IHP SG13G2 at 137.5 MHz.
For every bunch crossing it tests the 16 pairs of inner and outer superlayer
segments against table-driven windows, refits each passing pair over eight
layers by least squares in six fit lanes, confirms the pair with the
resistive-plate hit map, and reports the three best distinct candidates with
their bending and momentum codes.
It accepts one crossing every three cycles and has eleven SRAM macros.

![Routed design, fourth pass](runs/routed_fourth.png)

The design is not signed off.
The latest full sign-off (runs/route_fourth.rst, flow at commit be31f23) passes
every check but setup and the electrical limits, which stay open with their
figures in signoff/pending.
The RTL is frozen as of commit 72ff7fe, with the die outline of
1682.4 x 2187.12 um (specification, Floorplan).

## Targets

Figures from the routed database come from the sign-off run of
runs/route_fourth.rst unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, with OCV | 7.272 ns | WNS -0.262 ns, 16 of 13,213 endpoints | runs/route_fourth.rst |
| Hold at the fast corner | met | met | runs/route_fourth.rst |
| Resistive-plate clock | 24.95 ns | met | runs/route_fourth.rst |
| Scan shift, 20 MHz | met | setup met; hold as in functional mode | runs/route_fourth.rst |
| Uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | runs/route_fourth.rst |
| Latency, input register to third candidate | at most 16 cycles, one value | 14 cycles for every crossing | runs/route_fourth.rst |
| Crossing interval | 3 cycles | 3 cycles (workload run) | runs/route_fourth.rst |
| Outline | 1.3 times as tall as wide | die 1682.4 x 2187.12 um, 1.300 | make own-checks on the fourth pass |
| Starting utilization | 48% | 47.94% | make own-checks on the fourth pass |
| Placed timing before routing | within 5% of the period | +0.533 ns at detailed placement | runs/place_detail.rst |
| Clock skew, clk at slow, typ, fast | reported | 0.352, 0.217, 0.157 ns (insertion 1.41 to 1.76 ns at slow) | make own-checks on the fourth pass |
| Static IR drop | 2.5% per rail | pass (supplies ideal at the TopMetal1 pins) | runs/route_fourth.rst |
| Power, workload activity | | 108.06 mW | runs/route_fourth.rst |
| Electrical limits | met | 9 slew and 26 capacitance pins over at slow, 2 capacitance pins at typ | runs/route_fourth.rst |
| LVS | clean | pass | runs/route_fourth.rst |
| DRC, the kit's main rules | clean | pass | runs/route_fourth.rst |
| Size | about 33,000 cells (estimate) | 61,547 cells after synthesis without synthesis buffers, 6,263 flops | runs/place_first.rst |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; one survivor, an SRAM enable that only costs power | runs/route_fourth.rst, runs/four_state_faults.rst |

## Status

Closed: the specification, the reference model and its cases, the RTL of all
five units at full size and its freeze, the testbench (ten runs, all
passing), coverage and mutants at their bars, constraints for both modes, the
flow to GDS with scan chains stitched, clock trees built and a repair round on
the routed database (flow/route_repair.tcl).
In the latest full sign-off lock, design, size, bench, coverage, mutants,
structure, crossings, equiv, rtl, gatesim, placement, parasitics, corners,
grid, antenna, macros, power, ir, constrained, exceptions, sdc, clocks,
routing, lvs and DRC with the kit's main rules pass.
The own checks pass on the same database: the scan shift simulation flushes
all eight chains of the final netlist, the four-state simulation passes and
now also requires every SRAM to be idle while the link is idle, and the
targets script passes.
The ECO revision's RTL patch, model, cases and bench pass.

Open, each with its figure in signoff/pending:
- Setup at the slow corner and the electrical limits. The repair round
  judges long nets once, on the extraction before it; the nets that its own
  buffers and the router's antenna diodes create are only seen at sign-off.
  The worst path left ends in a sg13g2_xor2_1 driving 150 fF over such a net.
  The passes are compared in runs/route_second.rst, runs/route_third.rst and
  runs/route_fourth.rst; a second round on the repaired database is next.
- The DRC ran the kit's main rules only, as a release does for a design of
  over 10,000 cells; the extra rules were not run on this layout.
- The ECO on the repaired base and its sign-off have not run; the last ECO
  run was on the first pass's base (runs/eco_routed.rst).
- The cell count is above the requirements' estimate of about 33,000, because
  each fit lane's four multipliers map to roughly 1,000 cells apiece in a kit
  without a full-adder cell (design review, DR7).
- The selector's placement region is not fenced, because the placer counts
  every blockage into each fence (runs/place_first.rst).
- The sign-off's mutant draw keeps one survivor, lanes[1].fit_lane.enable
  stuck at 1, which only adds SRAM reads; the port-level bench cannot see it,
  and the four-state simulation catches it (runs/four_state_faults.rst).

The block is one level, so there is no flat timing across a hierarchy to run.

## Use

You need the installed tools: OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
$PDK_ROOT, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through global placement, and the placed-design checks |
| `make place` | Synthesis, floorplan, macros, pins, power grid, scan and global placement |
| `make final` | The flow to GDS, with the repair round on the routed database before fill |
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
