# melitaea_msc

melitaea_msc is the segment correlator core of a barrel muon trigger ASIC, built
as one flat hardened block on IHP SG13G2 at 137.5 MHz.
For every bunch crossing it tests the 16 pairs of inner and outer superlayer
segments against table-driven windows, refits each passing pair over eight
layers by least squares in six fit lanes, confirms the pair with the
resistive-plate hit map, and reports the three best distinct candidates with
their bending and momentum codes.
It accepts one crossing every three cycles and has eleven SRAM macros.

![Routed base revision of the ninth pass: cells by unit, clock nets in yellow, signal wiring in grey](runs/routed_ninth.png)

## State

The ninth layout pass (runs/route_ninth.rst) builds both revisions from the
RTL of commit b55cace with the flow of commit 63a6ce1, at NUM_CORES=12 and
ECO_CORES=6.
The base's repair stage rebuilt from the flow of commit 50c8631 gives the same
final DEF and netlist (runs/route_ninth.rst).
The base revision gives SIGNOFF PASS (29 checks) and the ECO revision
SIGNOFF PASS (30 checks, the frozen table among them).
On both revisions the own checks pass, among them the strict antenna check
(`make antenna-strict`, no item) and the diode check (`make macro-diodes`).
The views of both revisions are written, `make check-views` passes on both,
and their pin order equals doc/pin_order.csv.
The figures below come from that pass's sign-offs and own checks.

The base's stages up to detailed routing are those of the eighth pass
(runs/route_eighth.rst); flow/restart.sh found their inputs unchanged at
the ninth pass's commit and rebuilt from the repair round on.
To rebuild every result and view of both revisions from a clean checkout:

```
make release NUM_CORES=12 ECO_CORES=6
```

It runs, with the release bars, the parts that the ninth pass ran one by
one: the flow, both sign-offs, the own checks, the views of both revisions,
their check and their pin order.
It has not been run on this RTL.
The flow repeats exactly at a fixed thread count, so other counts give other
databases.

Release 1.0.1 (commit ae7df2d, runs/release_1_0_1.rst) and release 1.0
(commit e594ef0, runs/release_1_0.rst) are the last releases.
Both were built from the RTL before b55cace, in which a packet presented at
the core reset's edge still writes its table and such edge tracks are not
confirmed.
Every ECO script and patch in eco/ is used by the ninth pass, so none is
left over from earlier layouts.

## Targets

Figures come from the sign-offs and own checks of the ninth pass
(runs/route_ninth.rst).

| Target | Specification | Base | Close-pair ECO |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, with OCV | 7.272 ns | met, WNS +0.142 ns | met, WNS +0.138 ns |
| Hold at every corner | met | met, WNS +0.041 ns at fast | met, WNS +0.040 ns at fast |
| Resistive-plate clock | 24.95 ns | met | met |
| Scan shift, 20 MHz | met | setup +2.948 ns, recovery +1.641 ns, hold +0.041 ns | setup +2.947 ns, recovery +1.628 ns, hold +0.040 ns |
| Uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass |
| Latency, input register to third candidate | at most 16 cycles, one value | 14 cycles for every crossing | 14 cycles for every crossing |
| Crossing interval | 3 cycles | 3 cycles (workload run) | 3 cycles (ECO workload run) |
| Outline | 1.3 times as tall as wide | die 1682.4 x 2187.12 um, 1.300 | the same |
| Starting utilization | 48% | 48.32% | the same floorplan |
| Clock transition at the sinks, typ | at most 150 ps | 97.65 ps | 97.66 ps |
| Clock skew, clk | reported | 0.740, 0.508, 0.393 ns at slow, typ, fast over all 5,650 sinks on the extracted SPEF (insertion 2.112 to 2.851 ns at slow); 0.416 ns at slow over the 710 port registers | 0.734, 0.506, 0.391 ns over all 5,655 sinks; 0.417 ns at slow over the port registers; clock tree unchanged (frozen) |
| Static IR drop | 2.5% per rail | 0.17% (2.07 mV), supplies ideal at the TopMetal1 pins | 0.17% (2.07 mV) |
| Power, workload activity | | 110.63 mW | 110.68 mW |
| Electrical limits | met | met; repairs work to 1.5 ns and 60% of each pin's capacitance limit | met |
| Antenna, with the SRAMs' own layout | ratio at most 200 | no item (`make antenna-strict`) | no item |
| LVS | clean | pass | pass |
| DRC, the kit's main rules | clean | pass, 0 violations | pass, 0 violations |
| ECO size | at most 400 cells added or moved | | 295 added (280 counted by the sign-off, antenna diodes aside), 0 moved |
| Size | about 33,000 cells (estimate) | 54,869 logic cells and 6,345 flops after synthesis without buffers; 74,943 placed | 55,051 logic cells after synthesis of the patched RTL; 75,238 placed |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines and branches; 30 of 30 and 20 of 20 in this run | 100% lines and branches; 30 of 30 and 20 of 20 in this run |

## Status

Closed: the specification, the reference model and its cases, the RTL of all
five units at full size, the testbench (fifteen
runs in the base and sixteen in the ECO revision, all passing), coverage and
mutants, constraints for both modes, and the flow to GDS with scan chains,
clock trees, antenna diodes at the SRAMs and the input ports
(flow/macro_diodes.tcl) and a repair round on the routed database
(flow/route_repair.tcl).
The repair round turns every cell to its row's orientation, splits slow
drivers on paths still short of setup after its first pass, and ends with a
buffer at the clock pin of any register still short of setup, where the
register's other paths and hold have room (runs/route_seventh.rst).
It judges clock sinks at typ, where the specification limits their
transition, splits the nets of sinks over 0.13 ns, and after its last change
checks every sink against 0.14 ns and stops with an error if one stays over
(runs/route_ninth.rst).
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
four-state simulation, targets script, diode check, strict antenna check)
pass on both revisions.

Open:
- 13 of the 619 gates that input ports drive have their nearest diode beyond
  15 um (farthest 141.4 um), where the input cells fill the rows at the
  block's edge. The strict antenna check finds no item on those nets, and
  the diode check counts them without judging them (runs/route_ninth.rst).
- The four-state check stopped once in its iverilog compile on the eighth
  pass. It passed in all eight runs of the ninth pass, two of them side by
  side in one folder, and its cause is unknown (runs/route_ninth.rst).
- No release has been run from the RTL of b55cace.
- The release 1.0.1 run took 7 h 13 min against release 1.0's 194 min,
  with the same results (detailed routing 8,689 s against 4,835 s); the
  cause was not looked into. Inside `make release`, `make signoff` calls
  `make final` again, which reran the report stage and GDS merge (514 s) on
  unchanged inputs (runs/release_1_0_1.rst).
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
