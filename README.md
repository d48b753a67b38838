# Cerveteri-OCC

Cerveteri-OCC is the occlusion classifier of an 8K frame-rate converter.
From the motion estimator's four match errors and two vectors per 4x4 block it labels every block as visible, covered, uncovered or unreliable.
It relaxes tiles of 64 x 16 blocks with a programmable smoothness penalty over 1 to 12 raster passes and streams the labels to the interpolator.
It is one flat ASAP7 block with four relaxation lanes, eleven SRAMs and about 51,000 to 54,000 placed cells, in two speed grades of 1.0 and 1.2 GHz.

<img src="runs/layout_1200.png" alt="Routed layout of the 1.2 GHz grade, north up: the above-row store on the west edge, the eight cost banks in two columns around the lane channel, the label plane on the east edge" width="200">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).
Run records and their table are in [runs/](runs/README.rst).

## Release 1.1

Release 1.1 is the design at commit 744bdac; later commits add only run records and documents. It holds four sign-off levels, all built from the same checkout:

| Level | Clock | What it is |
|---|---|---|
| `occ` | 1.0 GHz | the released base, which resolves equal costs to the lowest label as the reference model does |
| `occ_eco` | 1.0 GHz | the tie-break ECO on the routed `occ`, which keeps the block's previous-pass label on a tie while CONTROL.TIE_PREVIOUS is set |
| `occ_1200` | 1.2 GHz | the same RTL laid out for a 0.833 ns core clock, drop-in on the released outline and pins |
| `occ_eco_1200` | 1.2 GHz | the same tie-break ECO, applied with the grade's settings to the routed `occ_1200` |

The 1.0 GHz levels are those of release 1.0, rebuilt unchanged: their RTL and flow settings are as released, the shared ECO script rebuilds the released `occ_eco` database exactly, and their figures equal the released ones.
The 1.2 GHz grade needed no RTL change; its settings are in `flow/settings_1200.tcl`, its constraints in `constraints/occ_1200_*.sdc`, and its ECO choices in the TIE-BREAK ECO section of that file ([runs/speed_grade.rst](runs/speed_grade.rst)).

All four levels are signed off.
A clean checkout of 744bdac, rebuilt from synthesis to GDS by `make signoff RECORD=1`, gave **SIGNOFF PASS** for all four, and the project's own checks passed on all four layouts ([runs/release_1_1.rst](runs/release_1_1.rst)).
On that build, `signoff run --release` gave **SIGNOFF PASS** for all four, and `make handoff` built the four hand-off folders.
Nothing stands in `signoff/pending` or `tb/pending`.

## Targets and results

Figures from the clean-checkout run of commit 744bdac. The 1.0 GHz figures equal those of release 1.0.

| Target | Specification | `occ` | `occ_eco` | `occ_1200` | `occ_eco_1200` | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, 1.2 GHz | +109.6 ps (func), +304.1 ps (shift) | +100.4, +184.6 ps | +69.3 ps (func), +171.3 ps (shift) | +68.2, +76.2 ps | sign-off |
| Hold at SS and FF, 8 ps | no violation | +20.1 ps (SS), +3.9 ps (FF) | +20.1, +4.0 ps | +33.1 ps (SS), +13.8 ps (FF) | +33.1, +13.6 ps | sign-off |
| Register port clock, crossings | 100 MHz asynchronous; bound 1.0 ns, 0.8 ns at 1.2 GHz | crossings listed and bounded, slack met | same | same, at 0.8 ns | same, at 0.8 ns | sign-off |
| Port budgets from the mean clock arrival | ingest 400 ps, output 500 ps, register port 4.5 ns | met; port registers within 7.7 ps of the mean | met; 8.0 ps | met; 9.9 ps | met; 9.8 ps | sign-off |
| Clock insertion (clk_core) | at most 350 ps | 268.6 ps mean at SS; at most 296.0 ps over every sink | 269.1 ps; 298.1 ps | 288.4 ps; 316.4 ps | 288.8 ps; 316.6 ps | sign-off, own clock script |
| Clock skew (clk_core) | at most 80 ps | 21.3 ps; at most 53.3 ps over every sink | 20.6 ps; 54.9 ps | 21.3 ps; 59.2 ps | 21.1 ps; 58.6 ps | sign-off, own clock script |
| Clock slew at TT | at most 60 ps | 33.9 ps | 40.1 ps | 27.8 ps | 30.8 ps | sign-off |
| SLVT share | at most 28% of cells | 2.5% of 51,254 cells | 2.5% of 51,338 | 3.9% of 53,642 | 3.9% of 53,871 | own script |
| Outline | 2:1 at 52% starting utilization; die at most 35,200 um2; the 1.2 GHz grade drop-in | die 132.57 x 265.14 um, 51.95% | same | same die and pins (frozen check), 52.17% | same | sign-off, own script |
| Pins | ingest west, output east, register port and scan south, clk_core south-west | all 297 pins on their sides | unchanged | every pin at the released place and layer | unchanged | own script, sign-off frozen check |
| Layers | signals on M1 to M7, M8 and M9 power | no signal above M7 | same | same | same | sign-off |
| Static IR drop | at most 3% per rail; block share 2.5% at 1.0 GHz, 2.4% at 1.2 GHz | 1.87% VDD, 2.04% VSS | 1.87%, 2.04% | 1.41% VDD, 1.53% VSS | 1.41%, 1.53% | sign-off (estimate: SRAM power per the specification, scaled to the clock) |
| Power and leakage on the workload | (reported at each grade) | 89.9 mW, leakage 1.44 mW | 90.0 mW, 1.44 mW | 108.2 mW, 1.45 mW | 108.4 mW, 1.45 mW | sign-off (estimate, TT) |
| Throughput | at most 1,100 cycles per 4-pass tile at 4 lanes | 1,040 cycles | 1,040 | 1,040 | 1,040 | testbench workload run |
| Size | about 50,000 cells | 48,709 after synthesis, 51,254 placed | 51,338 placed | 49,450 after synthesis, 53,642 placed | 53,871 placed | sign-off |
| Full scan | eight chains, chain 7 on clk_reg | 7 x 1,677 or 1,678 and 77 flops, 3,484 shift cycles | 7 x 1,685 or 1,686 and 77, 3,500 cycles | 3,484 cycles | 3,500 cycles | own scan script |
| Reset behaviour | no control output unknown after reset | passes on the final netlist in four states | passes | passes | passes | own reset script |
| Testbench | self-checking, 12 runs | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | same | same, at 0.833 ns | same | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations, 0 router markers | 0, 0 | 0, 0 | 0, 0 | sign-off |
| ECO | at most 500 cells added, moved or resized; SRAMs, pins and clock tree frozen; new flops on existing leaves and chains | - | 276 added, 0 moved, 192 tie cells removed | - | 421 added, 0 moved, 0 resized, 192 tie cells removed | ECO sign-off |

## Open items and what was not checked

- The worst hold path at FF of the 1.0 GHz levels is the scan port `scan_in[7]` into the register-port reset synchronizer, at +3.9 ps, as released. The 1.2 GHz flow keeps 20 ps of hold margin in repair, and the same path has +17.2 ps there; its worst hold path at FF is a shift path between lanes at +13.8 ps.
- The 1.0 GHz ECO's clock slew is 6 ps above its base's, because lane 0's delay line sits 55 um from the nearest buffer of its clock branch ([runs/eco.rst](runs/eco.rst)).
- The SRAMs have typical timing views only, so slack through them and the power and IR figures are estimates.
- The limits give no budget for the scan ports; the sign-off configuration times them as the functional ports of their clock.
- DRC runs on a fifth of the die's windows per run. For the 1.0 GHz levels five seeds covered 48% of the windows ([runs/drc_seeds.rst](runs/drc_seeds.rst)); the 1.2 GHz levels ran the default draw of 76 of the 378 windows only. The router found no violation anywhere.
- The top bench runs at LANES 4 only, since the bench may not override parameters; LANES 2 is covered by the unit benches. Neither ECO was built at LANES 2.
- Three mutants of the seed draws change no output; their reasons are written out, not proved ([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).
- Our own equivalence run of the 1.2 GHz ECO netlist against the patched RTL gave no answer, so that ECO's equivalence rests on the sign-off's equivalence checks, which passed.
- The own checks are not tied to the handed GDS by a checksum, and the hand-off Liberty, LEF and SPEF are not compared with the layout by any check ([doc/integration.rst](doc/integration.rst)).

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator, ImageMagick and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

| Command | Result |
|---|---|
| `make test` | the test command: model and checker tests, unit benches, the top bench in four states, and for each grade the function checks of the sign-off command, the flow through placement, the proof of the placed netlist, the early sign-off checks and the floorplan check; it ends with `N passed, N failed` |
| `make` | synthesis, floorplan, scan, power grid and placement, with the picture and the floorplan check; `LEVEL=occ_1200` builds the 1.2 GHz grade, here and in the targets below |
| `make final views` | clock tree, routing, GDS, and the hand-off views of the base in `build/occ/views/` (`build/occ_1200/views/`) |
| `make eco` | the ECO on the routed base, its GDS and views in `build/eco/` (`build/eco_1200/`) |
| `make signoff` | all four levels rebuilt to GDS, the whole sign-off of each and the own checks of each; the grades build side by side and their sign-off runs take turns; `RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC per mode and the sign-off reports of each of the four levels in `build/handoff/`, refused unless that level's sign-off passed on the same GDS and DEF |
| `make drc-seeds` | the DRC check at four further seeds for the base and the ECO of one grade, and the share of the die's windows that the runs covered |
| `make excerpts` | the report excerpts in `runs/signoff/` from the last sign-off runs of all four levels |
| `make build/occ_1200/reports/cones_9_final.txt LEVEL=occ_1200` | the worst setup slack of each cone that limits the clock (`5_place` for the placed design) |
| `make own-checks` | the project's own checks of the routed base: scan shift, four-state reset simulation, clock insertion and skew, SLVT share, outline and pins |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

Stages, synthesis included, rerun when the content of their inputs or their command changes, never for a newer date alone.
`build/` is a working folder and is never committed.
