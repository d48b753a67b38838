# Cerveteri-OCC

Cerveteri-OCC is the occlusion classifier of an 8K frame-rate converter.
From the motion estimator's four match errors and two vectors per 4x4 block it labels every block as visible, covered, uncovered or unreliable.
It relaxes tiles of 64 x 16 blocks with a programmable smoothness penalty over 1 to 12 raster passes and streams the labels to the interpolator.
It is one flat ASAP7 block with four relaxation lanes, eleven SRAMs and about 54,000 to 55,000 placed cells, in two speed grades of 1.0 and 1.2 GHz, with spare cells for metal-only changes.
A two-lane derivative on a smaller die of its own, `occ_l2`, is in progress (section below).

<img src="runs/layout.png" alt="Routed layout of the 1.0 GHz base, north up, with its spare cells in blue: the above-row store on the west edge, the eight cost banks in two columns around the lane channel, the label plane on the east edge" width="200">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).
Run records and their table are in [runs/](runs/README.rst).

## Release 1.2

Release 1.2 is the design at commit ee050a6; later commits add only run records and documents. It holds six sign-off levels, all built from the same checkout:

| Level | Clock | What it is | INFO[11:8] |
|---|---|---|---|
| `occ` | 1.0 GHz | the base, now with spare cells, which resolves equal costs to the lowest label as the reference model does | 0 |
| `occ_eco` | 1.0 GHz | the tie-break ECO on the routed `occ`, which keeps the block's previous-pass label on a tie while CONTROL.TIE_PREVIOUS is set | 1 |
| `occ_metal` | 1.0 GHz | STATUS.TILE_DROPPED added in metal only to the routed `occ`, from its spare cells | 2 |
| `occ_eco_metal` | 1.0 GHz | the same change, by the same script, on the routed `occ_eco` | 3 |
| `occ_1200` | 1.2 GHz | the base laid out for a 0.833 ns core clock, with spare cells, drop-in on the released outline and pins | 0 |
| `occ_eco_1200` | 1.2 GHz | the tie-break ECO on the routed `occ_1200` | 1 |

Both bases carry spare-cell clusters for metal-only changes ([runs/spares.rst](runs/spares.rst)), and the metal revisions show that they serve: no cell is added, moved or resized, and sign-off's frozen check holds their base layers, clock tree, pins and outline to the routed start ([runs/metal_eco.rst](runs/metal_eco.rst)).
The RTL of the change is `eco/tile_dropped.patch`, with its testbench patch beside it; the released RTL and bench are unchanged.
One ECO script serves both grades' tie-break ECO, and the 1.0 GHz flow now repairs hold with 20 ps, as the 1.2 GHz flow does.

All six levels are signed off.
A clean checkout of ee050a6, rebuilt from synthesis to GDS by `make signoff RECORD=1`, gave **SIGNOFF PASS** for all six, and the project's own checks passed on all six layouts ([runs/release_1_2.rst](runs/release_1_2.rst)).
A clean checkout of d26468d, which adds the derivative and makes the bank-row order a floorplan setting, rebuilt all six again with byte-identical floorplans and the same recorded figures, row for row, and gave **SIGNOFF PASS** for each with its own checks passing ([runs/derivative_l2.rst](runs/derivative_l2.rst)).
On that build, `signoff run --release` gave **SIGNOFF PASS** for all six, and `make handoff` built the six hand-off folders.
Nothing stands in `signoff/pending` or `tb/pending`.

### Spare inventory

| | `occ` | `occ_1200` |
|---|---|---|
| Clusters | 37 | 40 |
| Spare cells | 883 (1.64% of the cells) | 985 (1.80%) |
| Spare flops, on their unit's clock branch and in a chain | 39, 2 of them on `clk_reg` | 42, 2 on `clk_reg` |
| Farthest register of a control unit (register block, ingest, sequencer, output) from a cluster | 19.6 um | 21.0 um |
| Farthest register of a lane from a cluster | 24.7 um | 26.7 um |
| Farthest cell from a cluster | 54.8 um (4 cells beyond 40 um: the clock root, two port buffers, a clock leaf) | 47.3 um (10 beyond 40 um) |
| Mix per cluster | NAND2, NOR2 (two each), AND2, OR2, NAND3, NOR3, AND3, OR3, AO22, OA22, XOR2, two INVx1, BUFx8, INVx8, one SDFHx1, tie cells; more at the register block and ingest | same |

## Two-lane derivative `occ_l2` (work in progress)

`occ_l2` is a new product for a TV line at 8K and 60 frames/s: the block at two lanes, with the tie-break rule and STATUS.TILE_DROPPED designed in, on a die of its own at the same utilization ([doc/plan.rst](doc/plan.rst), section Two-lane derivative).
Its sources are made from the released files by the two change patches and `LANES = 2` in its build folder, so the released RTL and bench are unchanged.
It has been through its first full pass and is not released: release 1.3 waits until its die is locked as a goal.
Figures from the clean-checkout run of commit d26468d ([runs/derivative_l2.rst](runs/derivative_l2.rst)):

| Target | Specification | `occ_l2` | Source |
|---|---|---|---|
| Outline | 2:1 at 52% starting utilization | die 120.69 x 241.38 um (29,132 um2), core 116.37 x 237.06 um, 51.97% at the floorplan | floorplan check, own script |
| Bank rows | each lane's two rows adjacent | lane 0 rows 0 and 1, lane 1 rows 2 and 3 | floorplan check |
| Setup at SS, 5% OCV, 30 ps | 1.0 GHz | +93.5 ps (func), +357.0 ps (shift) | sign-off |
| Hold at FF, own floor 10 ps | no violation | +36.4 ps (SS), +11.8 ps (FF), with 1,472 hold cells (`occ`: 3,631) | sign-off, `make hold-report` |
| Clock insertion and skew (clk_core) | at most 350 ps and 80 ps | at most 267.9 ps and 49.9 ps over every sink | own clock script |
| Static IR drop | at most 3% per rail, block share 2.5% | 1.48% VDD, 1.55% VSS | sign-off (estimate) |
| Power on the workload | (reported) | 78.7 mW, leakage 1.43 mW | sign-off (estimate, TT) |
| Throughput | at most 2,200 cycles per 4-pass tile at two lanes | 2,062 cycles | testbench workload run |
| Size | (reported) | 30,277 cells after synthesis, 33,098 placed, 25 spare clusters with 670 cells | sign-off, spare report |
| SLVT share | at most 28% | 1.7% | own script |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations in the default draw and four further seeds (42.5% of the windows), 0 router markers | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed), own checks pass; at 2aa5709, with the bench's new stall check, SIGNOFF PASS (29 passed) and control mutants 20 of 20 | sign-off, own scripts |

<img src="runs/layout_l2.png" alt="Routed layout of the two-lane derivative, north up, with its spare cells in blue" width="120">

## Targets and results

Figures from the clean-checkout run of commit ee050a6.

| Target | Specification | `occ` | `occ_eco` | `occ_metal` | `occ_eco_metal` | `occ_1200` | `occ_eco_1200` | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, 1.2 GHz | +123.9 ps (func), +313.6 ps (shift) | +102.6 ps (func), +180.2 ps (shift) | +123.7 ps (func), +196.2 ps (shift) | +102.5 ps (func), +171.6 ps (shift) | +11.6 ps (func), +165.2 ps (shift) | +10.7 ps (func), +70.5 ps (shift) | sign-off |
| Hold at SS and FF, 8 ps; FF at least 10 ps | no violation | +33.6 ps (SS), +15.3 ps (FF) | +33.6 ps (SS), +11.8 ps (FF) | +33.5 ps (SS), +15.3 ps (FF) | +33.3 ps (SS), +11.8 ps (FF) | +34.8 ps (SS), +13.7 ps (FF) | +37.2 ps (SS), +14.8 ps (FF) | sign-off |
| Register port clock, crossings | 100 MHz asynchronous; bound 1.0 ns, 0.8 ns at 1.2 GHz | crossings listed and bounded, slack met | crossings listed and bounded, slack met | crossings listed and bounded, slack met | crossings listed and bounded, slack met | same, at 0.8 ns | same, at 0.8 ns | sign-off |
| Port budgets from the mean clock arrival | ingest 400 ps, output 500 ps, register port 4.5 ns | met; port registers within 11.6 ps of the mean | met; port registers within 11.6 ps of the mean | met; port registers within 11.6 ps of the mean | met; port registers within 11.6 ps of the mean | met; port registers within 7.7 ps of the mean | met; port registers within 7.5 ps of the mean | sign-off |
| Clock insertion (clk_core) | at most 350 ps | 267.6 ps mean at SS; at most 298.2 ps over every sink | 268.0 ps mean at SS; at most 299.9 ps over every sink | 267.6 ps mean at SS; at most 298.2 ps over every sink | 268.0 ps mean at SS; at most 299.9 ps over every sink | 279.2 ps mean at SS; at most 303.7 ps over every sink | 279.5 ps mean at SS; at most 303.9 ps over every sink | sign-off, own clock script |
| Clock skew (clk_core) | at most 80 ps | 20.8 ps; at most 57.1 ps over every sink | 24.0 ps; at most 58.7 ps over every sink | 20.8 ps; at most 57.1 ps over every sink | 24.0 ps; at most 58.8 ps over every sink | 18.0 ps; at most 55.5 ps over every sink | 18.0 ps; at most 55.6 ps over every sink | sign-off, own clock script |
| Clock slew at TT | at most 60 ps | 27.6 ps | 37.1 ps | 27.6 ps | 37.1 ps | 27.3 ps | 33.7 ps | sign-off |
| SLVT share | at most 28% of cells | 1.9% of 53,919 cells | 1.9% of 54,003 cells | 1.9% of 53,919 cells | 1.9% of 54,003 cells | 5.1% of 54,869 cells | 5.0% of 55,106 cells | own script |
| Outline | 2:1 at 52% starting utilization; die at most 35,200 um2; drop-in at 1.2 GHz | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.1% with spares at sign-off | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.2% with spares at sign-off | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.1% with spares at sign-off | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.2% with spares at sign-off | die 132.57 x 265.14 um, 52.17% at the floorplan, 54.4% with spares at sign-off | die 132.57 x 265.14 um, 52.17% at the floorplan, 54.6% with spares at sign-off | sign-off, own script |
| Pins | ingest west, output east, register port and scan south, clk_core south-west | all 297 pins on their sides | unchanged (frozen) | unchanged (frozen) | unchanged (frozen) | every pin at the released place and layer (frozen) | unchanged (frozen) | own script, sign-off frozen check |
| Layers | signals on M1 to M7, M8 and M9 power | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | sign-off |
| Static IR drop | at most 3% per rail; block share 2.5% at 1.0 GHz, 2.4% at 1.2 GHz | 1.87% VDD, 2.05% VSS | 1.87% VDD, 2.05% VSS | 1.87% VDD, 2.05% VSS | 1.87% VDD, 2.05% VSS | 1.41% VDD, 1.53% VSS | 1.41% VDD, 1.53% VSS | sign-off (estimate: SRAM power per the specification) |
| Power and leakage on the workload | (reported) | 90.4 mW, leakage 1.44 mW | 90.6 mW, leakage 1.44 mW | 90.4 mW, leakage 1.44 mW | 90.6 mW, leakage 1.44 mW | 108.5 mW, leakage 1.46 mW | 108.6 mW, leakage 1.46 mW | sign-off (estimate, TT) |
| Throughput | at most 1,100 cycles per 4-pass tile at 4 lanes | 1,040 cycles | 1,040 cycles | 1,040 cycles | 1,040 cycles | 1,040 cycles | 1,040 cycles | testbench workload run |
| Size | about 50,000 cells | 48,709 after synthesis, 53,919 placed | 50,579 after synthesis, 54,003 placed | 48,800 after synthesis, 53,919 placed | 50,661 after synthesis, 54,003 placed | 49,450 after synthesis, 54,869 placed | 50,398 after synthesis, 55,106 placed | sign-off |
| Full scan | eight chains, chain 7 on clk_reg | 8 chains, 3,494 shift cycles | 8 chains, 3,510 shift cycles | 8 chains, 3,494 shift cycles | 8 chains, 3,510 shift cycles | 8 chains, 3,494 shift cycles | 8 chains, 3,512 shift cycles | own scan script |
| Reset behaviour | no control output unknown after reset | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | own reset script |
| Testbench | self-checking, 12 runs | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | sign-off |
| ECO | at most 500 cells added, moved or resized; SRAMs, pins and clock tree frozen; metal change: no cell changed | - | 276 added, 0 moved, 0 resized, 192 tie cells removed | 0 added, 0 moved, 0 resized, 0 removed; base layers, tree, pins and outline frozen | 0 added, 0 moved, 0 resized, 0 removed; base layers, tree, pins and outline frozen | - | 429 added, 0 moved, 0 resized, 192 tie cells removed | sign-off frozen check |

## Open items and what was not checked

- The two-lane derivative passed sign-off on its first full pass, but its die is not yet locked as a goal in its limits, so it is not released; `make handoff` builds its folder beside the six released ones. Two of its mutants (extra cost-bank reads by lane 0) change no port and are written up as weaknesses, not proved ([runs/mutants_l2.rst](runs/mutants_l2.rst)). Its setup margin, +93.5 ps, rests on a repair margin of 40 ps; with the released 10 ps a lane's full-adder chain left +68.5 ps.

- The 1.2 GHz revisions have not taken the metal-only change; they take it later by the same script.
- The metal change routes its new wiring on M2 to M4, but the router joins a changed net's own higher wire by a via where that wire runs higher: `occ_metal` changes one via on V4 and its M5 enclosure, and `occ_eco_metal` a via stack up to M6. Each level's frozen check lists only the layers that stay untouched ([runs/metal_eco.rst](runs/metal_eco.rst)).
- The spares cost the 1.2 GHz grade most of its setup margin: its worst path, from `m_axis_tready` into the output's head register, took three hold buffers where release 1.1 had one ([runs/spares.rst](runs/spares.rst)).
- A few cells stand more than 40 um from a spare cluster: the clock root, port buffers at the south-west corner and clock leaves at the edges.
- One mutant of the change's logic (a drop counted while a tile is closing) cannot be caught, because the ingest accepts no beat then.
- The SRAMs have typical timing views only, so slack through them and the power and IR figures are estimates.
- The limits give no budget for the scan ports; the sign-off configuration times them as the functional ports of their clock.
- DRC runs on a fifth of the die's windows per run. `make drc-seeds` now covers every level, but on this release only the two metal levels ran one further seed (30.2% of the windows each); the other four levels ran the default draw of 76 of the 378 windows ([runs/release_1_2.rst](runs/release_1_2.rst)). The router found no violation anywhere.
- The released levels' top bench runs at LANES 4 only, since the bench may not override parameters. The derivative runs the same bench, with both change patches and one more check of input stalls, at LANES 2.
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
| `make eco` | the tie-break ECO on the routed base, its GDS and views in `build/eco/` (`build/eco_1200/`) |
| `make metal` | the metal-only change on the routed `occ` and `occ_eco`, with GDS, views, the net-by-net wiring report and the mask report, in `build/metal/` and `build/eco_metal/` |
| `make derivative-test LEVEL=occ_l2` | the two-lane derivative's unit benches and top bench on its patched sources, in four states; `LEVEL=occ_l2` builds, checks and signs off the derivative in the other targets too |
| `make hold-report` | the finished layout's hold cells by unit and cause beside the 1.0 GHz base's, and the ends whose hold slack changed most from global route to the extracted layout |
| `make spare-report`, `make spare-trial` | the spare clusters with their distances and each spare flop's branch and chain; the change mapped onto the spares of the placed base |
| `make signoff` | all six levels and the derivative rebuilt to GDS, then the whole sign-off of each, one after another, with its own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC per mode and the sign-off reports of each level in `build/handoff/`, refused unless that level's sign-off passed on the same GDS and DEF |
| `make drc-seeds` | the DRC check at four further seeds for every level of one grade (or of the derivative with `LEVEL=occ_l2`), and the share of the die's windows that the runs covered |
| `make excerpts` | the report excerpts in `runs/signoff/` from the last sign-off runs of all seven levels |
| `make build/occ_1200/reports/cones_9_final.txt LEVEL=occ_1200` | the worst setup slack of each cone that limits the clock (`5_place` for the placed design) |
| `make own-checks` | the project's own checks of the routed base: scan shift, four-state reset simulation, clock insertion and skew, SLVT share, outline and pins |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

Stages, synthesis included, rerun when the content of their inputs or their command changes, never for a newer date alone.
`build/` is a working folder and is never committed.
