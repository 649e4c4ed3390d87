# melitaea_msc

melitaea_msc is the segment correlator core of a barrel muon trigger ASIC, built
as one flat hardened block on IHP SG13G2 at 137.5 MHz.
For every bunch crossing it tests the 16 pairs of inner and outer superlayer
segments against table-driven windows, refits each passing pair over eight
layers by least squares in six fit lanes, confirms the pair with the
resistive-plate hit map, and reports the three best distinct candidates with
their bending and momentum codes.
It accepts one crossing every three cycles and has eleven SRAM macros.

![Routed base revision: cells by unit, clock nets in yellow, signal wiring in grey](runs/routed_sixth.png)

Release 1.0.1 is commit ae7df2d.
Its `make release NUM_CORES=8 ECO_CORES=6`, from an empty build folder on a
clean clone, passed every part on 2026-12-21 (7 h 13 min): both sign-offs with the
release bars, the own checks, the views of both revisions, their check and
their pin order (runs/release_1_0_1.rst).
It builds the databases of release 1.0, with the same MD5 sums, and adds
hand-off SDC files that read in a plain OpenSTA or OpenROAD session and a
view check that covers them:

- `make views-only` writes each mode's SDC from the routed database
  (flow/views_sdc.tcl). The sign-off's helper, the flow's environment
  variable and the mean-arrival call are resolved there, and every budget
  names its reference register clock pin, with its offset from the mean at
  each corner and the database's MD5 sum beside it.
- `make check-views` times each written SDC in a session that sources
  nothing, on the view netlist and SPEF, against the block's own timing in
  both modes at every corner (flow/check_views_sdc.tcl), and times the
  Liberty models with the SDC's derates against the block's derated timing.
- `make release` prints the MD5 sums of both revisions' 6_final.v, .def and
  .sdc and the time of each part.

No stage of the flow or the ECO, no RTL and no bench changed against release
1.0: comments in flow/config.mk and eco/eco.tcl were corrected and one line
of designs/melitaea_msc_eco.json was re-indented.

| Revision | Sign-off (`--release`) | Record |
|---|---|---|
| Base | SIGNOFF PASS, 30 checks | runs/release_1_0_1.rst |
| Close-pair ECO | SIGNOFF PASS, 31 checks | runs/release_1_0_1.rst, runs/eco_guides.rst |

Release 1.0 is commit e594ef0 (runs/release_1_0.rst).
The flow and ECO inputs of the two releases differ only in those comments
and that indentation.
To rebuild every result and view of either release from a clean checkout:

```
git checkout ae7df2d    # release 1.0.1
make release NUM_CORES=8 ECO_CORES=6

git checkout e594ef0    # release 1.0
make release NUM_CORES=8 ECO_CORES=6
```

The flow repeats exactly at these thread counts: the release run's files
have the MD5 sums of release 1.0's rebuild (runs/release_1_0_1.rst).

## Targets

Figures come from the sign-off and own checks of the release 1.0.1 run
(runs/release_1_0_1.rst), except the mutant draws, whose verdict on two
mutants depends on the machine's load (Status).

| Target | Specification | Base | Close-pair ECO |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, with OCV | 7.272 ns | met, WNS +0.013 ns | met, WNS +0.018 ns |
| Hold at every corner | met | met, WNS +0.026 ns at fast | met, WNS +0.027 ns at fast |
| Resistive-plate clock | 24.95 ns | met | met |
| Scan shift, 20 MHz | met | setup +2.529 ns, recovery +1.026 ns, hold +0.026 ns | setup +2.529 ns, recovery +1.026 ns, hold +0.027 ns |
| Uncertainty, port budgets, derates | as specified | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass |
| Latency, input register to third candidate | at most 16 cycles, one value | 14 cycles for every crossing | 14 cycles for every crossing |
| Crossing interval | 3 cycles | 3 cycles (workload run) | 3 cycles (ECO workload run) |
| Outline | 1.3 times as tall as wide | die 1682.4 x 2187.12 um, 1.300 | the same |
| Starting utilization | 48% | 48.25% | the same floorplan |
| Clock skew, clk at slow, typ, fast | reported | 0.561, 0.350, 0.249 ns (insertion 1.40 to 1.96 ns at slow) | 0.561, 0.350, 0.249 ns |
| Static IR drop | 2.5% per rail | 0.19% (2.26 mV), supplies ideal at the TopMetal1 pins | 0.19% (2.26 mV) |
| Power, workload activity | | 111.63 mW | 111.67 mW |
| Electrical limits | met | met; repairs work to 1.5 ns and 60% of each pin's capacitance limit | met |
| LVS | clean | pass | pass |
| DRC, the kit's main rules | clean | pass, 0 violations | pass, 0 violations |
| ECO size | at most 400 cells added or moved | | 272 added (270 counted by the sign-off, antenna diodes aside), 0 moved |
| Size | about 33,000 cells (estimate) | 54,739 logic cells and 6,339 flops after synthesis without buffers; 72,759 placed | 54,521 logic cells after synthesis of the patched RTL |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines and branches; 29 or 30 of 30 and 19 or 20 of 20 (survivors 18 and 90, below) | 100% lines and branches; 29 or 30 of 30 and 19 or 20 of 20 (survivors 19 and 90, below) |

## Status

Closed: the specification, the reference model and its cases, the RTL of all
five units at full size and its freeze (with one later change, the per-unit
stage markers, specification Pipeline), the testbench (fifteen runs, all
passing), coverage and mutants, constraints for both modes, and the flow to
GDS with scan chains, clock trees and a two-pass repair round on the routed
database (flow/route_repair.tcl).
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
Both revisions are signed off, and the own checks (scan shift through all
eight chains of the final netlist, four-state simulation, targets script),
the views and the view check (`make check-views`) pass on both.

Open:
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
  inputs read up to 0.243 ns better than the block at slow, a margin that
  doc/integration.rst gives per interface and corner.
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
| `make own-checks`, `make eco-own-checks` | Scan shift simulation, four-state simulation and the targets that the sign-off does not measure |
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
