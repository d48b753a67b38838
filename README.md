# Cerveteri-OCC

Cerveteri-OCC is the occlusion classifier of an 8K frame-rate converter.
From the motion estimator's four match errors and two vectors per 4x4 block it labels every block as visible, covered, uncovered or unreliable.
It relaxes tiles of 64 x 16 blocks with a programmable smoothness penalty over 1 to 12 raster passes and streams the labels to the interpolator.
It is one flat ASAP7 block at 1.0 GHz with four relaxation lanes, eleven SRAMs and about 51,000 placed cells.

<img src="runs/layout.png" alt="Routed base layout, north up: the above-row store on the west edge, the eight cost banks in two columns around the lane channel, the label plane on the east edge" width="200"> <img src="runs/layout_eco.png" alt="Routed ECO layout with its 276 new cells circled in red" width="200">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).
Run records and their table are in [runs/](runs/README.rst).

## Release 1.0

Release 1.0 is the design at commit 7ad1f38; later commits add only run records, documents and a fix to the DRC window count. It contains two revisions of the block, built from the same checkout:

- `occ`, the base revision, which resolves equal costs to the lowest label as the reference model does.
- `occ_eco`, the tie-break ECO, which keeps the block's previous-pass label on a tie while CONTROL.TIE_PREVIOUS is set. It is a script on the routed base (`eco/eco.tcl`) with its RTL and bench changes as patches in `eco/`, and INFO reads revision 1.

Both revisions are signed off.
A clean checkout of 7ad1f38, rebuilt from synthesis to GDS by `make signoff RECORD=1`, gave **SIGNOFF PASS** for `occ` (28 checks passed) and `occ_eco` (29 passed), and the project's own checks passed on both layouts ([runs/signoff_clean.rst](runs/signoff_clean.rst)).
On that build, `signoff run --release` gave **SIGNOFF PASS** for both ([runs/release.rst](runs/release.rst)), and `make handoff` built both hand-off folders.
The DRC check ran at four further seeds for each revision, with no violation, and the five runs together covered 48% of the die's windows ([runs/drc_seeds.rst](runs/drc_seeds.rst)).
Nothing stands in `signoff/pending` or `tb/pending`.

The RTL froze at commit d90d62b; the outline was then fixed as a 2:1 die of 132.57 x 265.14 um, derived in the plan from that synthesis.

## Targets and results

Figures from the clean-checkout run of commit 7ad1f38.

| Target | Specification | Base (`occ`) | ECO (`occ_eco`) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | +109.6 ps (func), +304.1 ps (shift) | +100.4 ps (func), +184.6 ps (shift) | sign-off |
| Hold at SS and FF, 8 ps | no violation | +20.1 ps (SS), +3.9 ps (FF) | +20.1 ps (SS), +4.0 ps (FF) | sign-off |
| Register port clock | 100 MHz, asynchronous | crossings listed and bounded, slack met | same | sign-off |
| Port budgets from the mean clock arrival | ingest 400 ps, output 500 ps, register port 4.5 ns | met; port registers within 7.7 ps of the mean | met; within 8.0 ps | sign-off |
| Clock insertion (clk_core) | at most 350 ps | 268.6 ps mean at SS, 163.6 ps at FF; at most 296.0 ps over every sink | 269.1 ps, 163.9 ps; at most 298.1 ps | sign-off, own clock script |
| Clock skew (clk_core) | at most 80 ps | 21.3 ps; at most 53.3 ps over every sink at SS | 20.6 ps; at most 54.9 ps | sign-off, own clock script |
| Clock slew at TT | at most 60 ps | 33.9 ps | 40.1 ps | sign-off |
| SLVT share | at most 28% of cells | 2.5% of 51,254 cells | 2.5% of 51,338 cells | own script |
| Outline | 2:1 at 52% starting utilization; die at most 35,200 um2 | die 132.57 x 265.14 um (2:1, 35,150 um2), core 128.25 x 260.82 um, 51.95% | same die, frozen | sign-off goal, own script |
| Pins | ingest west, output east, register port and scan south, clk_core south-west | all 297 pins on their sides | unchanged | own script, sign-off frozen check |
| Layers | signals on M1 to M7, M8 and M9 power | no signal above M7 | same | sign-off |
| Static IR drop | at most 3% per rail | 1.87% VDD, 2.04% VSS | 1.87%, 2.04% | sign-off (estimate: SRAM power per the specification) |
| Power on the workload | (no limit) | 89.9 mW | 90.0 mW | sign-off (estimate) |
| Throughput | at most 1,100 cycles per 4-pass tile at 4 lanes | 1,040 cycles | 1,040 cycles | testbench workload run |
| Size | about 50,000 cells | 48,709 after synthesis, 51,254 placed | 51,338 placed | sign-off |
| Full scan | eight chains, chain 7 on clk_reg | 7 x 1,677 or 1,678 and 77 flops, 3,484 shift cycles | 7 x 1,685 or 1,686 and 77, 3,500 cycles | own scan script |
| Reset behaviour | no control output unknown after reset | passes on the final netlist in four states | passes | own reset script |
| Testbench | self-checking, 12 runs | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | same | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations, 0 router markers | 0, 0 | sign-off |
| ECO | at most 500 cells added or moved; SRAMs, pins and clock tree frozen; the new flops join existing leaves and chains | - | 276 added, 0 moved, 192 tie cells removed; frozen checks pass | ECO sign-off |

## Open items and what was not checked

- The worst hold path at FF in both revisions is the scan port `scan_in[7]` into the register-port reset synchronizer, at +3.9 ps. It passes, but little is left for the driver at the level above. The routing stage repaired hold to +10.1 ps at global route, and the path lost 6 ps to detailed routing and extraction; a larger hold margin in the routing stage would cure it, at the cost of laying out and signing off both revisions again.
- The ECO's clock slew is 6 ps above the base's, because lane 0's delay line sits 55 um from the nearest buffer of its clock branch ([runs/eco.rst](runs/eco.rst)).
- The SRAMs have typical timing views only, so slack through them and the power and IR figures are estimates.
- The IR limit is the specification's 3% per rail for the block; the plan shares it as 2.5% for the block and 0.5% for the SoC, which the block meets.
- The limits give no budget for the scan ports; the sign-off configuration times them as the functional ports of their clock.
- DRC ran on 48% of the die's windows over five seeds, not on the whole die. The router found no violation anywhere.
- The top bench runs at LANES 4 only, since the bench may not override parameters; LANES 2 is covered by the unit benches. The ECO was not built at LANES 2.
- Three mutants of the seed draws change no output; their reasons are written out, not proved ([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).
- The own checks are not tied to the handed GDS by a checksum, and the hand-off Liberty, LEF and SPEF are not compared with the layout by any check ([doc/integration.rst](doc/integration.rst)).

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator, ImageMagick and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

| Command | Result |
|---|---|
| `make test` | the test command: model and checker tests, unit benches, the top bench in four states, the function checks of the sign-off command, the flow through placement, the proof of the placed netlist, the early sign-off checks and the floorplan check; it ends with `N passed, N failed` |
| `make` | synthesis, floorplan, scan, power grid and placement, with the picture and the floorplan check |
| `make final views` | clock tree, routing, GDS, and the hand-off views of the base in `build/occ/views/` |
| `make eco` | the ECO on the routed base, its GDS and views in `build/eco/` |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off of each and the own checks of each; `RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC per mode and the sign-off reports of each revision in `build/handoff/`, refused unless that revision's sign-off passed on the same GDS and DEF |
| `make drc-seeds` | the DRC check at four further seeds for each revision, and the share of the die's windows that the runs covered |
| `make excerpts` | the report excerpts in `runs/signoff/` from the last sign-off runs |
| `make own-checks` | the project's own checks of the routed base: scan shift, four-state reset simulation, clock insertion and skew, SLVT share, outline and pins |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

Stages, synthesis included, rerun when the content of their inputs or their command changes, never for a newer date alone.
`build/` is a working folder and is never committed.
