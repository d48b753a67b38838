# Cerveteri-OCC

Cerveteri-OCC is the occlusion classifier of an 8K frame-rate converter.
From the motion estimator's four match errors and two vectors per 4x4 block it labels every block as visible, covered, uncovered or unreliable, relaxing tiles of 64 x 16 blocks with a programmable smoothness penalty over 1 to 12 raster passes, and streams the labels to the interpolator.
It is one flat ASAP7 block with eleven SRAMs and about 54,000 placed cells, built at four relaxation lanes in two speed grades (1.0 and 1.2 GHz), each with a tie-break ECO and a metal-only revision, as a low-power revision of the 1.0 GHz block and as a two-lane derivative on a smaller die: ten sign-off levels from one checkout.

<img src="runs/layout.png" alt="Routed layout of the 1.0 GHz base, north up, with its spare cells in blue: the above-row store on the west edge, the eight cost banks in two columns around the lane channel, the label plane on the east edge" width="200">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the integration notes (drop-in, hand-off, power revision, spares, derivative) in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).
Run records are in [runs/](runs/README.rst).

## Levels

| Level | Clock | Lanes | What it is | INFO |
|---|---|---|---|---|
| `occ` | 1.0 GHz | 4 | the base, with spare cells | 0x004 |
| `occ_eco` | 1.0 GHz | 4 | the tie-break ECO (CONTROL.TIE_PREVIOUS) on the routed `occ` | 0x104 |
| `occ_metal` | 1.0 GHz | 4 | STATUS.TILE_DROPPED in metal on the routed `occ` | 0x204 |
| `occ_eco_metal` | 1.0 GHz | 4 | the same on the routed `occ_eco` | 0x304 |
| `occ_1200` | 1.2 GHz | 4 | the base at 0.833 ns, drop-in on the released outline and pins | 0x004 |
| `occ_eco_1200` | 1.2 GHz | 4 | the tie-break ECO on the routed `occ_1200` | 0x104 |
| `occ_metal_1200` | 1.2 GHz | 4 | STATUS.TILE_DROPPED in metal on the routed `occ_1200` | 0x204 |
| `occ_eco_metal_1200` | 1.2 GHz | 4 | the same on the routed `occ_eco_1200` | 0x304 |
| `occ_l2` | 1.0 GHz | 2 | the two-lane derivative with both changes designed in, on a die of its own | 0x302 |
| `occ_lp` | 1.0 GHz | 4 | the power revision: `occ_eco_metal`'s function with the SRAM and rarely loaded register clocks gated, drop-in on the released outline and pins | 0x304 |

Drop-in covers outline, pins, supply, function and registers, not the clock arrival, from which each level's port budgets count ([doc/integration.rst](doc/integration.rst), section Drop-in timing).

## Release 1.7

Release 1.7 is the design at commit 80d41ec; later commits add only run records and documents.
It times `scan_en` in shift mode at every scan flop, which the shift constraints had held at 1 ([runs/scan_enable_shift.rst](runs/scan_enable_shift.rst)), and corrects the specification's flow-control, framing, handshake, commit and throughput text.
A clean checkout, rebuilt by `make signoff RECORD=1`, gave **SIGNOFF PASS** for all ten levels, the own checks passed on all ten, `make signoff-release` gave SIGNOFF PASS for each, `make handoff` built all ten folders with both view checks passing, and the ten final DEFs came out as in release 1.6 ([runs/release_1_7.rst](runs/release_1_7.rst)).
Nothing stands in `signoff/pending` or `tb/pending`.

## Targets

| Target | Specification | Result on every level | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz; 1.2 GHz for the `_1200` levels | met; least +10.3 ps (`occ_eco_metal_1200`) | sign-off |
| Hold at SS and FF, 8 ps uncertainty | no violation; FF at least 10 ps (project floor) | met; least +10.7 ps at FF (`occ_lp`) | sign-off |
| Register port clock and crossings | 100 MHz asynchronous; crossings bounded at 1.0 ns, 0.8 ns at 1.2 GHz | met, every crossing listed and bounded | sign-off |
| Port budgets from the mean clock arrival | ingest 400 ps, output 500 ps, register port 4.5 ns | met; port registers within 11.6 ps of the mean | sign-off |
| Clock insertion and skew (clk_core) | at most 350 ps and 80 ps | at most 328.6 ps and 67.8 ps over every sink (`occ_lp`) | sign-off, own clock script |
| Clock slew at TT | at most 60 ps | at most 37.1 ps | sign-off |
| SLVT share | at most 28% of cells | at most 5.1% | own script |
| Outline | 2:1 at 52% starting utilization; die at most 35,200 um2 (29,200 at two lanes) | 132.57 x 265.14 um; `occ_l2` 120.69 x 241.38 um | sign-off, own script |
| Pins and layers | ingest west, output east, register port and scan south; signals on M1 to M7, M8 and M9 power | all 297 pins on their sides; frozen where drop-in; no signal above M7 | own script, sign-off |
| Static IR drop | at most 3% per rail; block share 2.5% (2.4% at 1.2 GHz) | at most 2.05% | sign-off (estimate) |
| Power on the workload | reported; at most 76 mW for `occ_lp` | 71.2 to 108.6 mW; `occ_lp` 71.2 mW | sign-off (estimate, TT) |
| Throughput | at most 1,100 cycles per 4-pass tile at 4 lanes (2,200 at two) | 1,040 cycles; 2,062 at two lanes | testbench |
| Size | about 50,000 cells | 48,709 to 50,661 after synthesis at four lanes | sign-off |
| Full scan, reset | eight chains, chain 7 on clk_reg; no control output unknown after reset | met on every final netlist; `scan_en` timed at every scan flop in shift mode (least hold +18.2 ps at FF, `occ_metal`) | own scripts, sign-off |
| Testbench | self-checking, 12 runs | all pass on RTL and both netlists; lines 100%, branches 100% (99.6% on `occ_lp`); mutants 100% | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations, 0 router markers | sign-off |
| ECO | at most 500 cells added, moved or resized; metal revisions: no cell changed | 276 and 429 added, 0 moved or resized; metal revisions 0 | sign-off frozen check |

## Results

From the release 1.7 run of commit 80d41ec. Setup at SS in func and shift, hold at SS and FF, clk_core mean arrival at SS and insertion and skew over every sink (own clock script), static IR drop, workload power with leakage, cells after synthesis and placed, scan shift cycles, and ECO cells added, moved, resized and removed.

| Level | Setup func, shift | Hold SS, FF | Arrival, insertion, skew | IR VDD, VSS | Power (leakage) | Cells | Shift cycles | ECO cells | Sign-off |
|---|---|---|---|---|---|---|---|---|---|
| `occ` | +123.9, +313.6 ps | +33.6, +15.3 ps | 267.6, 298.2, 57.1 ps | 1.87%, 2.05% | 90.4 (1.44) mW | 48,709, 53,919 | 3,494 | - | PASS |
| `occ_eco` | +102.6, +180.2 ps | +33.6, +11.8 ps | 268.0, 299.9, 58.7 ps | 1.87%, 2.05% | 90.6 (1.44) mW | 50,579, 54,003 | 3,510 | 276, 0, 0, 192 | PASS |
| `occ_metal` | +123.7, +196.2 ps | +33.5, +15.3 ps | 267.6, 298.2, 57.1 ps | 1.87%, 2.05% | 90.4 (1.44) mW | 48,800, 53,919 | 3,494 | 0, 0, 0, 0 | PASS |
| `occ_eco_metal` | +102.5, +171.6 ps | +33.3, +11.8 ps | 268.0, 299.9, 58.8 ps | 1.87%, 2.05% | 90.6 (1.44) mW | 50,661, 54,003 | 3,510 | 0, 0, 0, 0 | PASS |
| `occ_1200` | +11.6, +165.2 ps | +34.8, +13.7 ps | 279.2, 303.7, 55.5 ps | 1.41%, 1.53% | 108.5 (1.46) mW | 49,450, 54,869 | 3,494 | - | PASS |
| `occ_eco_1200` | +10.7, +70.5 ps | +37.2, +14.8 ps | 279.5, 303.9, 55.6 ps | 1.41%, 1.53% | 108.6 (1.46) mW | 50,398, 55,106 | 3,512 | 429, 0, 0, 192 | PASS |
| `occ_metal_1200` | +10.9, +109.0 ps | +34.8, +13.7 ps | 279.2, 303.7, 55.5 ps | 1.41%, 1.53% | 108.5 (1.46) mW | 49,335, 54,869 | 3,494 | 0, 0, 0, 0 | PASS |
| `occ_eco_metal_1200` | +10.3, +56.1 ps | +37.2, +14.8 ps | 279.5, 303.9, 55.6 ps | 1.41%, 1.53% | 108.6 (1.46) mW | 50,648, 55,106 | 3,512 | 0, 0, 0, 0 | PASS |
| `occ_l2` | +93.5, +357.0 ps | +36.4, +11.8 ps | 242.2, 267.9, 49.9 ps | 1.48%, 1.55% | 78.7 (1.43) mW | 30,277, 33,098 | 2,196 | - | PASS |
| `occ_lp` | +63.7, +283.3 ps | +31.7, +10.7 ps | 293.9, 328.6, 67.8 ps | 1.26%, 1.14% | 71.2 (1.44) mW | 50,655, 54,518 | 3,512 | - | PASS |

## Open items

- DRC covers a drawn fifth of the die's windows per run; further seeds reached 53.2% on `occ_l2` (the aim was 75%) and 48.1% on `occ_lp` ([runs/drc_seeds.rst](runs/drc_seeds.rst)); the two 1.2 GHz metal levels ran the default draw.
- The SRAMs have typical views only: slack through them, power and IR drop are estimates, and `occ_lp`'s saving is the views' figure.
- The scan ports have no budget in the limits; they are timed as functional ports of their clock.
- The metal change takes M5 on `occ_metal`, M5 and M6 on `occ_eco_metal`, and M5 to M7 on both 1.2 GHz metal levels, where M2 to M4 were aimed at ([runs/metal_eco.rst](runs/metal_eco.rst)).
- Before routing, the metal change's new branches are estimated from each net's nearest old pin; some new paths came out a little worse signed off than estimated.
- `occ_lp`'s tree keeps 21 ps of insertion and 12 ps of skew margin; its bank model's order check rests on the specification and was not proved.
- Three seed-draw mutant survivors and one TILE_DROPPED mutant are written up, not proved ([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).
- The project's own equivalence run of the 1.2 GHz ECO netlist gave no answer; sign-off's equivalence check passed.
- Hand-off models are checked in functional mode at SS and FF at one input transition (20 ps); the abstract is compared with the DEF, not the GDS ([runs/handoff_views.rst](runs/handoff_views.rst)).
- The own clock script times the layout flow's extraction, which has 10% more wire capacitance than the handed SPEF, so its clock figures are slightly pessimistic.
- `occ_l2`'s +93.5 ps rests on a 40 ps repair margin; 46 cells of `occ_lp` stand more than 40 um from a spare cluster.
- Not applicable on every run, by sign-off: `antenna` (no antenna rules in the kit), `rebuilt`, `levels`, `frozen` on `occ` and `occ_l2`, `faults` except on `occ_lp`, and `record` in `make signoff` runs.

## Building and testing

The tools are the installed `signoff` command, the project's sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, KLayout, Verilator, ImageMagick and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `LEVEL=occ_1200`, `occ_l2` or `occ_lp` selects another base in the targets below.

| Command | Result |
|---|---|
| `make test` | the test command: model and checker tests, unit benches, the top bench in four states, and for each base the function checks of the sign-off command, the flow through placement, the proof of the placed netlist, the early sign-off checks and the floorplan check; it ends with `N passed, N failed` |
| `make` | synthesis, floorplan, scan, power grid and placement, with the picture and the floorplan check |
| `make final views` | clock tree, routing, GDS and the views of the base |
| `make eco`, `make metal` | the tie-break ECO and the metal revisions on the routed base, with GDS, views, the per-net timing before routing, the wiring and the mask report |
| `make signoff` | all ten levels rebuilt to GDS, then each whole sign-off with its own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make signoff-release` | `signoff run --release` for each level on the build that `make signoff` judged |
| `make metal-timing` | the metal revisions' per-net timing with sign-off's extraction beside it |
| `make scan-enable-timing`, `make scan-enable-before` | the paths from `scan_en` in shift mode on each level that the last `make signoff` judged, with the committed constraints and with those of an earlier commit (`SCAN_ENABLE_BEFORE`) |
| `make handoff` | each level's folder in `build/handoff/`, refused unless its sign-off and own checks passed on the handed files and both view checks pass |
| `make dropin`, `make margins` | the drop-in and per-port variation tables of the integration notes, from the last hand-off |
| `make drc-seeds`, `make excerpts`, `make runs-pictures` | DRC at further seeds, the report excerpts and the pictures in `runs/` |
| `make own-checks`, `make spare-report`, `make hold-report` | the own checks, the spare clusters and the hold cells of the routed base |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

Stages, synthesis included, rerun when the content of their inputs or their command changes, never for a newer date alone.
`build/` is a working folder and is never committed.
