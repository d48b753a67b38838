# Cerveteri-OCC

Cerveteri-OCC is the occlusion classifier of an 8K frame-rate converter.
From the motion estimator's four match errors and two vectors per 4x4 block it labels every block as visible, covered, uncovered or unreliable.
It relaxes tiles of 64 x 16 blocks with a programmable smoothness penalty over 1 to 12 raster passes and streams the labels to the interpolator.
It is one flat ASAP7 block at 1.0 GHz with four relaxation lanes, eleven SRAMs and about 49,000 cells.

<img src="runs/layout.png" alt="Routed layout, north up: the above-row store on the west edge, the eight cost banks in two columns around the lane channel, the label plane on the east edge" width="200">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).
Run records and their table are in [runs/](runs/README.rst).

## Status

The base revision passes the whole sign-off: `signoff run signoff/occ.toml` gave **SIGNOFF PASS** (28 checks passed, 6 not applicable) on a clean checkout of commit d90d62b, rebuilt from synthesis to GDS, and the project's own checks passed on the same layout.
The figures below come from that run ([runs/signoff_final.rst](runs/signoff_final.rst)).

The ECO revision (tie-break enable, CONTROL[0]) is a script on the routed base database (`eco/eco.tcl`), with its RTL and bench changes as patches in `eco/`.
`signoff run signoff/occ_eco.toml` gave **SIGNOFF PASS** (29 checks passed) on it, with 276 cells added, none moved or resized, and the frozen placement, clock tree, pins and outline unchanged, and the own checks passed on the ECO layout ([runs/eco.rst](runs/eco.rst)).
The ECO run was made on the working tree built from commit d90d62b, not from a clean checkout, so `make signoff` from a clean checkout, which now rebuilds and signs off both revisions, is the next confirmation.

**RTL freeze:** commit d90d62b. The die is 133.65 x 262.98 um (35,147 um2) and the core 129.33 x 258.66 um (33,452 um2).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | +75.7 ps worst slack (func), +314 ps (shift, 100 MHz) | sign-off |
| Hold at SS and FF, 8 ps | no violation | +24.1 ps (SS), +9.3 ps (FF) | sign-off |
| Register port clock | 100 MHz, asynchronous | crossings listed and bounded to 1 ns, slack met | sign-off |
| Port budgets from the mean clock arrival | ingest 400 ps, output 500 ps, register port 4.5 ns | met; registers at ports within 11.7 ps of the mean | sign-off |
| Clock insertion (clk_core) | at most 350 ps | 267 ps mean at SS, 163 ps at FF; at most 292 ps over every sink at SS | sign-off, own clock script |
| Clock skew (clk_core) | at most 80 ps | 23.5 ps; at most 53 ps over every flop and SRAM clock pin at SS | sign-off, own clock script |
| SLVT share | at most 28% of cells | 1.9% (of 51,138 cells) | own script |
| Outline | 2:1 at 52% starting utilization | core 129.33 x 258.66 um (2.000:1), 51.95% | own script |
| Pins | ingest west, output east, register port and scan south, clk_core south-west | all 297 pins on their sides | own script |
| Layers | signals on M1 to M7, M8 and M9 power | no signal above M7 | sign-off |
| Static IR drop | at most 3% per rail | 2.26% (VDD and VSS, fed at the M9 pins) | sign-off (SRAM power per the specification: estimate) |
| Throughput | at most 1,100 cycles per 4-pass tile at 4 lanes | 1,040 cycles | testbench workload run |
| Size | about 50,000 cells | 48,709 after synthesis, 51,138 placed | sign-off |
| Full scan | eight chains, chain 7 on clk_reg | 7 x 1,677 or 1,678 flops and 77 flops; shift simulation through every chain passes | own scan script |
| Reset behaviour | no control output unknown after reset | passes on the final netlist in four states | own reset script |
| Testbench | self-checking, 12 runs | all pass on RTL and both netlists; lines 100%, branches 100%; mutants 96.7% and 95% | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations, 0 router markers | sign-off |
| ECO | at most 500 cells added or moved; SRAMs, pins and clock tree frozen | 276 added, 0 moved; frozen checks pass; setup +73.2 ps, hold +9.5 ps | ECO sign-off |

The SRAMs have typical timing views only, so slack on paths through them and the power and IR figures are estimates.

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

| Command | Result |
|---|---|
| `make test` | the test command: model and checker tests, unit benches, the top bench in four states, the function checks of the sign-off command, the flow through placement, the proof of the placed netlist, the early sign-off checks and the floorplan check; it ends with `N passed, N failed` |
| `make` | synthesis, floorplan, scan, power grid and placement, with the picture and the floorplan check |
| `make final views` | clock tree, routing, GDS, and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/occ/views/` |
| `make signoff` | the whole sign-off of the routed design |
| `make own-checks` | the project's own checks of the routed design: scan shift, four-state reset simulation, clock insertion and skew, SLVT share, outline and pins |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes.
`build/` is a working folder and is never committed.
