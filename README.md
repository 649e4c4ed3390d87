# melitaea_msc

melitaea_msc is the segment correlator core of a barrel muon trigger ASIC, built
as one flat hardened block on IHP SG13G2 at 137.5 MHz.
For every bunch crossing it tests the 16 pairs of inner and outer superlayer
segments against table-driven windows, refits each passing pair over eight
layers by least squares in six fit lanes, confirms the pair with the
resistive-plate hit map, and reports the three best distinct candidates with
their bending and momentum codes.
It accepts one crossing every three cycles and has eleven SRAM macros.

![Routed base revision of the seventh pass: cells by unit, clock nets in yellow, signal wiring in grey](runs/routed_seventh.png)

## State

The eighth layout pass (runs/route_eighth.rst) puts antenna diodes
(sg13g2_antennanp) beside every SRAM input pin, every gate that an SRAM
output drives and every gate that an input port drives (flow/macro_diodes.tcl,
doc/specification.rst, Floorplan).
The seventh pass's GDS broke the kit's antenna rule on two SRAM address nets
(254 on Metal2 and 237 on Metal4 against 200), measured with the macros' own
metal and gates.
On the eighth pass, from commit 51727f5 with the RTL of b55cace, the strict
antenna check (`make antenna-strict`) finds no item on either revision's GDS,
and the diode check (`make macro-diodes`) passes on both.
Both revisions give SIGNOFF FAIL on one check: the clock transition at
lanes[2].fit_lane.record_position[3]/CLK is 151.76 ps at typ against the
limit of 150 (Open); every other check passes (base setup +0.142 ns, hold
+0.041 ns).
The figures and the table below are still those of the seventh pass, which
signed off without these diodes.

The seventh layout pass built both revisions from the RTL of commit b55cace
(runs/route_seventh.rst), with `make final NUM_CORES=12` from an empty build
folder and the ECO at ECO_CORES=6.
That RTL clears the SRAM enable and write pin flops with the core reset, and
confirms a track that crosses just outside the RPC plane by an edge strip
within strip_window (runs/bench_reset_edge_plane.rst).
The base revision gives SIGNOFF PASS (29 checks) and the ECO revision
SIGNOFF PASS (30 checks, the frozen table among them).
The figures below come from that run, made with the flow of commit f82b077
and the targets script of commit aadabde.
The run started before the repair round's clock pin step was committed; the
step was in place before the repair stage began, and a rebuild from f82b077
has not been run.
To rebuild every result and view of both revisions from a clean checkout:

```
make release NUM_CORES=12 ECO_CORES=6
```

It runs, with the release bars, the parts that the seventh pass ran one by
one: the flow, both sign-offs, the own checks, the views of both revisions,
their check and their pin order.
It has not been run on this RTL, and as things stand its view check of the
ECO revision fails (Open).

The flow repeats exactly at a fixed thread count, so the databases of the
seventh pass are those of NUM_CORES=12; other counts give other databases.

Release 1.0.1 (commit ae7df2d, runs/release_1_0_1.rst) and release 1.0
(commit e594ef0, runs/release_1_0.rst) are the last releases.
Both were built from the RTL before b55cace, in which a packet presented at
the core reset's edge still writes its table and such edge tracks are not
confirmed.
Every ECO script and patch in eco/ is used by the seventh pass, so none is
left over from the releases.

## Targets

Figures come from the sign-off and own checks of the seventh pass
(runs/route_seventh.rst), except the mutant draws, whose verdict on two
mutants depends on the machine's load (Status).

| Target | Specification | Base | Close-pair ECO |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, with OCV | 7.272 ns | met, WNS +0.015 ns | met, WNS +0.005 ns |
| Hold at every corner | met | met, WNS +0.032 ns at fast | met, WNS +0.033 ns at fast |
| Resistive-plate clock | 24.95 ns | met | met |
| Scan shift, 20 MHz | met | setup +2.897 ns, recovery +1.256 ns, hold +0.032 ns | setup +2.897 ns, recovery +1.137 ns, hold +0.033 ns |
| Uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass |
| Latency, input register to third candidate | at most 16 cycles, one value | 14 cycles for every crossing | 14 cycles for every crossing |
| Crossing interval | 3 cycles | 3 cycles (workload run) | 3 cycles (ECO workload run) |
| Outline | 1.3 times as tall as wide | die 1682.4 x 2187.12 um, 1.300 | the same |
| Starting utilization | 48% | 48.32% | the same floorplan |
| Clock skew, clk | reported | 0.814, 0.561, 0.427 ns at slow, typ, fast over all 5,650 sinks on the extracted SPEF (insertion 1.997 to 2.811 ns at slow); 0.480 ns at slow over the 708 port registers | 0.815, 0.561, 0.427 ns over all 5,655 sinks; 0.479 ns at slow over the port registers; clock tree unchanged (frozen) |
| Static IR drop | 2.5% per rail | 0.18% (2.21 mV), supplies ideal at the TopMetal1 pins | 0.18% (2.21 mV) |
| Power, workload activity | | 111.06 mW | 111.13 mW |
| Electrical limits | met | met; repairs work to 1.5 ns and 60% of each pin's capacitance limit | met |
| LVS | clean | pass | pass |
| DRC, the kit's main rules | clean | pass, 0 violations | pass, 0 violations |
| ECO size | at most 400 cells added or moved | | 280 added (278 counted by the sign-off, antenna diodes aside), 0 moved |
| Size | about 33,000 cells (estimate) | 54,869 logic cells and 6,345 flops after synthesis without buffers; 72,668 placed | 55,051 logic cells after synthesis of the patched RTL; 72,948 placed |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 in this run (survivor 18, below) | 100% lines and branches; 29 of 30 and 20 of 20 in this run (survivor 19, below) |

## Status

Closed: the specification, the reference model and its cases, the RTL of all
five units at full size, the testbench (fifteen
runs in the base and sixteen in the ECO revision, all passing), coverage and
mutants, constraints for both modes, and the flow to GDS with scan chains,
clock trees and a repair round on the routed database
(flow/route_repair.tcl).
The repair round turns every cell to its row's orientation, splits slow
drivers on paths still short of setup after its first pass, and ends with a
buffer at the clock pin of any register still short of setup, where the
register's other paths and hold have room (runs/route_seventh.rst).
On the seventh pass that buffer went to lane 1's sum_zx[13].
The flow's wire RC is fitted to extraction (runs/rc_correlation.rst), and its
repairs work to the block's own electrical limits (specification, Electrical
limits).
A mutant draw can leave two survivors in each revision.
The first removes the reset of lane 3's stage marker
(lanes[3].fit_lane.crossing_at, mutant 18 in the base and 19 in the ECO).
A reset that keeps to the specification's rule (Resets) shifts zeros through
all seven marker stages before the first word is accepted, so no legal run
can tell it from the design (runs/four_state_faults.rst).
The second holds lane 1's coefficient SRAM enabled (mutant 90 in both, in the
control draw).
It costs power and shows at no port, and the sign-off forbids a bench to
reach inside the design, so only the four-state check catches it.
The sign-off sets either aside when its proof finishes within about 19 s of
CPU time, which depends on the machine's load, so a draw gives 29 or 30 of
30 and 19 or 20 of 20 (runs/four_state_faults.rst, dated note).
The own checks (scan shift through all eight chains of the final netlist,
four-state simulation, targets script) pass on both revisions.
The views of both revisions are written, and their pin order equals
doc/pin_order.csv.
The view check (`make check-views`) passes on the base and fails on the ECO
revision (Open).

Open:
- Eighth pass: SIGNOFF FAIL on both revisions on one clock pin,
  lanes[2].fit_lane.record_position[3]/CLK at 151.76 ps at typ (limit 150),
  behind the trunk net clknet_7_108_0_clk_regs with about 600 um of wire; the
  repair round splits clock nets only on its first extraction
  (runs/route_eighth.rst). Not yet repaired, so the eighth pass has no
  signed-off revision.
- Eighth pass: 13 of the 619 port-driven gates have their nearest diode
  beyond 15 um (farthest 141.4 um), where the input cells fill the rows at
  the block's edge; the strict antenna check finds no item on those nets.
- Eighth pass: views and the view check were not run; the integration notes'
  figures are the seventh pass's.
- The ECO revision's view check fails at typ in both modes.
  Its SDC's clk reference pin (selector/pick_quality[3]), chosen nearest the
  mean at slow, typ and fast together, lies 14.1 ps from the pin that the
  block's own session picks at typ, above the check's bar of 10 ps.
  Every port agrees with the block within the check's tolerance (at most
  14.9 ps at typ), and slow and fast pass (runs/route_seventh.rst).
  The miss stands in signoff/pending as check-views-eco.
- Setup at slow has 0.015 ns of margin in the base and 0.005 ns in the ECO
  revision, on lane 1's Szx adder (crossing_at[1] to sum_zx[14]), whose
  launch register's clock arrives about 0.24 ns after the capture register's
  (runs/route_seventh.rst).
- No release has been run from the RTL of b55cace.
- The release 1.0.1 run took 7 h 13 min against release 1.0's 194 min,
  with the same results (detailed routing 8,689 s against 4,835 s); the
  cause was not looked into. Inside `make release`, `make signoff` calls
  `make final` again, which reran the report stage and GDS merge (514 s) on
  unchanged inputs (runs/release_1_0_1.rst). The seventh pass took 2 h 31 min
  to GDS at 12 threads on this pass's machine, of which detailed routing took
  61 min.
- The mutant survivors above: no bench check can kill them, and the verdict
  on them varies with the machine's load.
- The DRC ran the kit's main rules only, as a release does for a design of
  over 10,000 cells; the extra rules were not run on this layout.
- The cell count is above the requirements' estimate of about 33,000, because
  each fit lane's four multipliers map to roughly 1,000 cells apiece in a kit
  without a full-adder cell (design review, DR7).
- The Liberty views carry nominal delays, because OpenROAD's timing model
  writer leaves the 5% on-chip variation out; with the chip's derates their
  inputs read better than the block, by a margin that doc/integration.rst
  gives per interface and corner.
- The ECO's guide count uses pin centres and named one net whose pin reaches
  into its guide (runs/eco_guides.rst); it is a log figure, not a check.

The selector stays unfenced and the tiers keep equal heights, with the
figures of runs/route_fifth.rst (specification, Floorplan).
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
| `make signoff` | The flow to GDS, the sign-off, the own checks, and the ECO revision (built beside the base's sign-off) with its sign-off and own checks |
| `make release` | `make signoff` with the release bars, then the views of both revisions, read back, and their pin order against doc/pin_order.csv |
| `make views` | The flow to GDS, then the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner and a stand-alone SDC per mode |
| `make views-only`, `make views-eco` | The views of an existing routed database, or of the ECO revision |
| `make check-views` | Read the views back against the routed database: LEF, Liberty (nominal and derated) and each mode's SDC |
| `make pin-order VIEWS_RESULTS=DIR PIN_ORDER=doc/pin_order.csv` | Renew the committed pin order from a routed database |
| `make own-checks`, `make eco-own-checks` | Scan shift simulation, four-state simulation, the targets that the sign-off does not measure, the SRAM diode check and the strict antenna check |
| `make macro-diodes`, `make antenna-strict` | The antenna diodes beside the SRAM pins on the final database, and the antenna ratios on the GDS with the macros' own layout; `make macro-diodes-fault` and `make antenna-strict-fault` see each fail on a bad input |
| `make eco` | The close-pair ECO on the routed base database (eco/) |
| `make rc-fit RC_WORK=DIR RC_SPEF=FILE` | Fit the flow's wire RC to a routed layout's extraction (flow/rc_fitted.tcl) |
| `make images IMAGE_ODB=FILE IMAGE_DIR=DIR` | Pictures of a layout: cells by unit, density and congestion maps (needs ImageMagick) |
| `make cases` | Regenerate tests/cases/ from the reference model |
| `python3 -m unittest discover -s model` | Unit tests of the reference model |

A stage of the flow is redone when the content of its inputs changes
(flow/restart.sh).

Documents: doc/specification.rst (the design, its floorplan, clocks and
electrical limits), doc/interface.rst (ports, registers and the outcome where
two requests meet), doc/integration.rst (notes for the chip),
doc/pin_order.csv (every port's edge, order, position and layer) and
doc/design_review.rst (review findings).
The ECO revision is in eco/ and signoff/melitaea_msc_eco.toml.
Runs are recorded in runs/, with one line each in runs/runs.csv.
