# Cerveteri-OCC

Cerveteri-OCC is the occlusion classifier of an 8K frame-rate converter.
From the motion estimator's four match errors and two vectors per 4x4 block it labels every block as visible, covered, uncovered or unreliable.
It relaxes tiles of 64 x 16 blocks with a programmable smoothness penalty over 1 to 12 raster passes and streams the labels to the interpolator.
It is one flat ASAP7 block with eleven SRAMs, released at four relaxation lanes in two speed grades of 1.0 and 1.2 GHz with about 54,000 to 55,000 placed cells, as the power revision `occ_lp` of the 1.0 GHz block with its SRAM clocks gated, and at two lanes as the derivative `occ_l2` on a smaller die with about 33,000, all with spare cells for metal-only changes.

<img src="runs/layout.png" alt="Routed layout of the 1.0 GHz base, north up, with its spare cells in blue: the above-row store on the west edge, the eight cost banks in two columns around the lane channel, the label plane on the east edge" width="200">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).
Run records and their table are in [runs/](runs/README.rst).

## Release 1.5

Release 1.5 is the design at commit ffa39ab; later commits add only run records and documents. It holds the eight sign-off levels of release 1.4, all built from the same checkout:

| Level | Clock | Lanes | What it is | INFO |
|---|---|---|---|---|
| `occ` | 1.0 GHz | 4 | the base, with spare cells, which resolves equal costs to the lowest label as the reference model does | 0x004 |
| `occ_eco` | 1.0 GHz | 4 | the tie-break ECO on the routed `occ`, which keeps the block's previous-pass label on a tie while CONTROL.TIE_PREVIOUS is set | 0x104 |
| `occ_metal` | 1.0 GHz | 4 | STATUS.TILE_DROPPED added in metal only to the routed `occ`, from its spare cells | 0x204 |
| `occ_eco_metal` | 1.0 GHz | 4 | the same change, by the same script, on the routed `occ_eco` | 0x304 |
| `occ_1200` | 1.2 GHz | 4 | the base laid out for a 0.833 ns core clock, with spare cells, drop-in on the released outline and pins | 0x004 |
| `occ_eco_1200` | 1.2 GHz | 4 | the tie-break ECO on the routed `occ_1200` | 0x104 |
| `occ_l2` | 1.0 GHz | 2 | the two-lane derivative, with the tie-break rule and STATUS.TILE_DROPPED designed in, on a die of its own (120.69 x 241.38 um) | 0x302 |
| `occ_lp` | 1.0 GHz | 4 | the power revision: the function of `occ_eco_metal` with every SRAM clock and the rarely loaded register groups gated, drop-in on the released outline and pins | 0x304 |

Every level keeps its RTL, layout and figures, and every final DEF is byte for byte that of release 1.4.
This release checks the hand-off views against the layout, which no run did before ([doc/integration.rst](doc/integration.rst), section Hand-off; [runs/handoff_views.rst](runs/handoff_views.rst)).
`make handoff` now refuses a level whose views fail either check:

- The model check times the handed netlist with the handed SPEF (flat) and a wrapper of each Liberty model under the same chip-side constraints, with the clocks at the ports, the specification's port budgets counted from them, every input at 20 ps and the stated output loads, and compares each data port's setup slack at SS and hold slack at FF. Outputs are compared at a 20 fF load too. A difference over 5 ps fails. The flat timing with the sign-off constraints must give every worst slack of the sign-off report within 2 ps, and pin names, directions and input capacitance must agree with the netlist, the LEF and the DEF.
- The abstract check holds the LEF to the routed DEF: size, every pin's name, direction, use, layer and rectangle, the supply straps on M8 and M9, an obstruction on every routing layer in use, none over a pin or strap shape, and a clear way from every signal pin to the die edge.

The views are written differently, and each change is stated in the integration notes:

- The SPEF in each folder is the extraction of the sign-off run that judged the layout, and the models are written from it. The layout flow's own extraction, which the own clock script still times, has 10% more wire capacitance and left the flat worst setup 10 ps short of sign-off's.
- The models are written from the functional sign-off constraints without derates and with every input at 20 ps. The writer had put the derates into the input checks (up to 26 ps) but not into the clock-to-output arcs. The chip adds each port's variation margin, which the integration notes tabulate.
- The sessions that write the models time the inputs of a gate one by one, as sign-off does, and both sides of the check are timed in OpenSTA, as sign-off times.
- The abstract's obstructions are cut around every pin and strap shape and each pin's way to the edge. As written, every layer in use was blocked over the whole die, pins and straps included.

| Level | Flat against sign-off, worst | Model against flat, setup at SS | Model against flat, hold at FF | Ports not compared | Abstract |
|---|---|---|---|---|---|
| `occ` | 0.2 ps | -0.62 ps (`m_axis_tdata[56]`, 20 fF) | -0.24 ps (`m_axis_tdata[56]`, 20 fF) | 8 listed, 54 with no path | pass |
| `occ_eco` | 0.2 ps | -0.62 ps (`m_axis_tdata[56]`, 20 fF) | -0.24 ps (`m_axis_tdata[56]`, 20 fF) | 8 listed, 54 with no path | pass |
| `occ_metal` | 0.1 ps | -0.62 ps (`m_axis_tdata[56]`, 20 fF) | -0.24 ps (`m_axis_tdata[56]`, 20 fF) | 8 listed, 54 with no path | pass |
| `occ_eco_metal` | 0.5 ps | -0.62 ps (`m_axis_tdata[56]`, 20 fF) | -0.24 ps (`m_axis_tdata[56]`, 20 fF) | 8 listed, 54 with no path | pass |
| `occ_1200` | 0.7 ps | +0.65 ps (`reg_rdata[17]`, 20 fF) | -1.00 ps (`reg_rdata[17]`, 20 fF) | 8 listed, 54 with no path | pass |
| `occ_eco_1200` | 0.5 ps | +0.66 ps (`reg_rdata[17]`, 20 fF) | -1.00 ps (`reg_rdata[17]`, 20 fF) | 8 listed, 54 with no path | pass |
| `occ_l2` | 0.2 ps | +0.74 ps (`reg_rdata[11]`, 20 fF) | -0.94 ps (`reg_rdata[11]`, 20 fF) | 8 listed, 54 with no path | pass |
| `occ_lp` | 0.2 ps | +0.97 ps (`reg_ack`, 20 fF) | -0.27 ps (`scan_out[6]`, 20 fF) | 8 listed, 54 with no path | pass |

The eight listed ports are the two clocks, whose latency the arcs carry; `scan_mode` and `scan_en`, held at 0 in functional mode; the resets `rst_core_n` and `rst_reg_n`, which sign-off bounds without clock latency and the chip must time as asynchronous inputs (each reaches its first synchronizer stage in at most 70 ps at SS, against a bound of one core cycle); and, listed the same way, the register port's crossings inside the block. The 54 ports with no path on either side are the unused data bits `s_axis_tdata[127:76]` and `reg_addr[1:0]`.
The tolerances are 5 ps per port and 2 ps against sign-off. Each folder's `reports/models.txt` lists every port's flat and model slack, the difference and its margin, and `reports/abstract.txt` the abstract's comparisons.

All eight levels are signed off.
A clean checkout of ffa39ab, rebuilt from synthesis to GDS by `make signoff RECORD=1`, gave **SIGNOFF PASS** for all eight, the project's own checks passed on all eight layouts, every final DEF and `runs/signoff.csv` came out identical to release 1.4's, `signoff run --release` gave **SIGNOFF PASS** for each of the eight, and `make handoff` built all eight folders with both view checks passing ([runs/release_1_5.rst](runs/release_1_5.rst)).
Nothing stands in `signoff/pending` or `tb/pending`.

<img src="runs/layout_lp.png" alt="Routed layout of the power revision, north up, with its spare cells in blue" width="200">

## Power revision `occ_lp`

`occ_lp` gates the clock of every SRAM macro by the macro's own access enable, thirteen gates in all, and the clocks of the register groups that load only now and then (staged and committed configuration, tile descriptors, relaxing penalties, above labels and label slot), seven more.
Each SRAM gate stands at its macro as a leaf of the clock tree, with the four-drive cell.
The level's own cost-bank model judges the first load of every buffer, which the locked model, counting its gated clock, would miss ([runs/power_revision.rst](runs/power_revision.rst)).

The SRAM views charge a clock edge whatever the chip enable, so the saving that sign-off reports is the views' figure.
A compiled SRAM with its enable low draws less than its view says, so silicon would save less.

| Figure (workload run, TT) | `occ_eco_metal` | `occ_lp` |
|---|---|---|
| Power on the workload | 90.57 mW | 71.21 mW (goal at most 76) |
| SRAM views | 36.51 mW | 18.81 mW |
| SRAM, the specification's figures | 26.00 mW | 26.00 mW |
| Flip-flops | 16.82 mW | 15.97 mW |
| Clock tree | 5.44 mW | 4.67 mW |
| Combinational | 5.79 mW | 5.76 mW |
| Hold cells, inside the parts above | 0.55 mW | 0.33 mW |
| Leakage, inside the parts above | 1.44 mW | 1.44 mW |
| Standard-cell area | 8,516.9 um2 | 8,591.1 um2 |
| Hold cells by cause | 3,631: scan shift 2,558, SRAM input 504, ingest port input 293, register to register 250, scan input port 19, register port input 7 | 2,377: scan shift 1,400, SRAM input 548, ingest port input 272, register to register 134, scan input port 21, register port input 1, reset port input 1 |
| Setup at SS (func), hold at FF | +102.5 ps, +11.8 ps | +63.7 ps, +10.7 ps |
| clk_core insertion and skew over every sink | at most 299.9 ps and 58.8 ps | at most 328.6 ps and 67.8 ps, the 13 gated macro clock pins included |
| Static IR drop | 1.87% VDD, 2.05% VSS | 1.26% VDD, 1.14% VSS |

The `occ_eco_metal` column is the release 1.3 run of commit f8d5c32, and the `occ_lp` column the release 1.4 run of commit bc42f83.
Power by part comes from `make power-parts` on each sign-off run, the hold cells from `make hold-report`, and insertion and skew from the own clock script.

## Spare inventory

| | `occ` | `occ_1200` | `occ_l2` | `occ_lp` |
|---|---|---|---|---|
| Clusters | 37 | 40 | 25 | 40 |
| Spare cells | 883 (1.64% of the cells) | 985 (1.80%) | 670 (2.02%) | 998 (1.83%) |
| Spare flops, on their unit's clock branch and in a chain | 39, 2 of them on `clk_reg` | 42, 2 on `clk_reg` | 27, 2 on `clk_reg` | 42, 2 on `clk_reg`, none on the gate of a macro clock pin or of a register group |
| Farthest register of a control unit (register block, ingest, sequencer, output) from a cluster | 19.6 um | 21.0 um | 20.3 um | 20.9 um |
| Farthest register of a lane from a cluster | 24.7 um | 26.7 um | 28.5 um | 29.3 um |
| Farthest cell from a cluster | 54.8 um (4 cells beyond 40 um: the clock root, two port buffers, a clock leaf) | 47.3 um (10 beyond 40 um) | 51.8 um (8 beyond 40 um) | 54.5 um (46 beyond 40 um) |
| Mix per cluster | NAND2, NOR2 (two each), AND2, OR2, NAND3, NOR3, AND3, OR3, AO22, OA22, XOR2, two INVx1, BUFx8, INVx8, one SDFHx1, tie cells; more at the register block and ingest | same | same | same |

## Two-lane derivative `occ_l2`

`occ_l2` serves a TV line at 8K and 60 frames/s or 4K and 120 frames/s, a quarter of the flagship's block rate, on a die of 120.69 x 241.38 um (29,132 um2, 2:1 at 52% starting utilization).
Ports, registers, modes, clocks, scan and port budgets are the released block's, and INFO reads 0x302.
Its pins lie on the released edges in regions of their own, so it does not drop into the 1.0 GHz block's place ([doc/integration.rst](doc/integration.rst), section Two-lane derivative).
Its column in the table below comes from the release 1.4 run, which gave the figures of release 1.3, and [runs/release_1_3.rst](runs/release_1_3.rst) sets them beside the first pass ([runs/derivative_l2.rst](runs/derivative_l2.rst)).

| | `occ_l2` |
|---|---|
| Hold cells by cause (`occ` in brackets) | 1,472 (3,631): scan shift 537 (2,558), SRAM input 511 (504), ingest port input 317 (293), register to register 80 (250), scan input port 26 (19), reset port input 1 (0), register port input 0 (7) |
| Spares | 25 clusters, 670 cells, 27 flops |
| Pins | west 132 (`s_axis_*`, 7.2 to 38.5 um), east 68 (`m_axis_*`, 15.1 to 25.1 um), south 96 (register port, resets, scan, 7.2 to 118.4 um), `clk_core` at the south-west corner |
| DRC coverage | 173 of 325 windows (53.2%) in the default draw and seeds 11 to 24, all clean; the review asked for 75% |

## Targets and results

Figures from the clean-checkout run of commit ffa39ab (release 1.5), whose columns equal release 1.4's row for row, and whose seven released columns equal release 1.3's and release 1.2's.

| Target | Specification | `occ` | `occ_eco` | `occ_metal` | `occ_eco_metal` | `occ_1200` | `occ_eco_1200` | `occ_l2` | `occ_lp` | Source |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, 1.2 GHz | +123.9 ps (func), +313.6 ps (shift) | +102.6 ps (func), +180.2 ps (shift) | +123.7 ps (func), +196.2 ps (shift) | +102.5 ps (func), +171.6 ps (shift) | +11.6 ps (func), +165.2 ps (shift) | +10.7 ps (func), +70.5 ps (shift) | +93.5 ps (func), +357.0 ps (shift) | +63.7 ps (func), +283.3 ps (shift) | sign-off |
| Hold at SS and FF, 8 ps; FF at least 10 ps | no violation | +33.6 ps (SS), +15.3 ps (FF) | +33.6 ps (SS), +11.8 ps (FF) | +33.5 ps (SS), +15.3 ps (FF) | +33.3 ps (SS), +11.8 ps (FF) | +34.8 ps (SS), +13.7 ps (FF) | +37.2 ps (SS), +14.8 ps (FF) | +36.4 ps (SS), +11.8 ps (FF), 1,472 hold cells | +31.7 ps (SS), +10.7 ps (FF), 2,377 hold cells | sign-off |
| Register port clock, crossings | 100 MHz asynchronous; bound 1.0 ns, 0.8 ns at 1.2 GHz | crossings listed and bounded, slack met | crossings listed and bounded, slack met | crossings listed and bounded, slack met | crossings listed and bounded, slack met | same, at 0.8 ns | same, at 0.8 ns | crossings listed and bounded, slack met | crossings listed and bounded, slack met | sign-off |
| Port budgets from the mean clock arrival | ingest 400 ps, output 500 ps, register port 4.5 ns | met; port registers within 11.6 ps of the mean | met; port registers within 11.6 ps of the mean | met; port registers within 11.6 ps of the mean | met; port registers within 11.6 ps of the mean | met; port registers within 7.7 ps of the mean | met; port registers within 7.5 ps of the mean | met; port registers within 9.3 ps of the mean | met; port registers within 7.1 ps of the mean | sign-off |
| Clock insertion (clk_core) | at most 350 ps | 267.6 ps mean at SS; at most 298.2 ps over every sink | 268.0 ps mean at SS; at most 299.9 ps over every sink | 267.6 ps mean at SS; at most 298.2 ps over every sink | 268.0 ps mean at SS; at most 299.9 ps over every sink | 279.2 ps mean at SS; at most 303.7 ps over every sink | 279.5 ps mean at SS; at most 303.9 ps over every sink | 242.2 ps mean at SS; at most 267.9 ps over every sink | 293.9 ps mean at SS; at most 328.6 ps over every sink, the 13 gated macro clock pins included | sign-off, own clock script |
| Clock skew (clk_core) | at most 80 ps | 20.8 ps; at most 57.1 ps over every sink | 24.0 ps; at most 58.7 ps over every sink | 20.8 ps; at most 57.1 ps over every sink | 24.0 ps; at most 58.8 ps over every sink | 18.0 ps; at most 55.5 ps over every sink | 18.0 ps; at most 55.6 ps over every sink | 17.9 ps; at most 49.9 ps over every sink | 19.6 ps; at most 67.8 ps over every sink | sign-off, own clock script |
| Clock slew at TT | at most 60 ps | 27.6 ps | 37.1 ps | 27.6 ps | 37.1 ps | 27.3 ps | 33.7 ps | 30.5 ps | 34.0 ps | sign-off |
| SLVT share | at most 28% of cells | 1.9% of 53,919 cells | 1.9% of 54,003 cells | 1.9% of 53,919 cells | 1.9% of 54,003 cells | 5.1% of 54,869 cells | 5.0% of 55,106 cells | 1.7% of 33,098 cells | 1.3% of 54,518 cells | own script |
| Outline | 2:1 at 52% starting utilization; die at most 35,200 um2 (29,200 um2 at two lanes); drop-in at 1.2 GHz and for the power revision | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.1% with spares at sign-off | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.2% with spares at sign-off | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.1% with spares at sign-off | die 132.57 x 265.14 um, 51.95% at the floorplan, 54.2% with spares at sign-off | die 132.57 x 265.14 um, 52.17% at the floorplan, 54.4% with spares at sign-off | die 132.57 x 265.14 um, 52.17% at the floorplan, 54.6% with spares at sign-off | die 120.69 x 241.38 um (29,132 um2, goal at most 29,200), 51.97% at the floorplan, 53.5% with spares at sign-off | die 132.57 x 265.14 um (drop-in), 52.56% at the floorplan, 54.4% with spares at sign-off | sign-off, own script |
| Pins | ingest west, output east, register port and scan south, clk_core south-west | all 297 pins on their sides | unchanged (frozen) | unchanged (frozen) | unchanged (frozen) | every pin at the released place and layer (frozen) | unchanged (frozen) | all 297 pins on their sides, in regions of their own | every pin at the released place and layer (frozen) | own script, sign-off frozen check |
| Layers | signals on M1 to M7, M8 and M9 power | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | sign-off |
| Static IR drop | at most 3% per rail; block share 2.5% at 1.0 GHz, 2.4% at 1.2 GHz | 1.87% VDD, 2.05% VSS | 1.87% VDD, 2.05% VSS | 1.87% VDD, 2.05% VSS | 1.87% VDD, 2.05% VSS | 1.41% VDD, 1.53% VSS | 1.41% VDD, 1.53% VSS | 1.48% VDD, 1.55% VSS | 1.26% VDD, 1.14% VSS | sign-off (estimate: SRAM power per the specification) |
| Power and leakage on the workload | (reported); at most 76 mW for the power revision | 90.4 mW, leakage 1.44 mW | 90.6 mW, leakage 1.44 mW | 90.4 mW, leakage 1.44 mW | 90.6 mW, leakage 1.44 mW | 108.5 mW, leakage 1.46 mW | 108.6 mW, leakage 1.46 mW | 78.7 mW, leakage 1.43 mW | 71.2 mW (goal at most 76), leakage 1.44 mW | sign-off (estimate, TT) |
| Throughput | at most 1,100 cycles per 4-pass tile at 4 lanes (2,200 at two lanes) | 1,040 cycles | 1,040 cycles | 1,040 cycles | 1,040 cycles | 1,040 cycles | 1,040 cycles | 2,062 cycles at two lanes (at most 2,200), 1,031 scaled to four | 1,040 cycles | testbench workload run |
| Size | about 50,000 cells | 48,709 after synthesis, 53,919 placed | 50,579 after synthesis, 54,003 placed | 48,800 after synthesis, 53,919 placed | 50,661 after synthesis, 54,003 placed | 49,450 after synthesis, 54,869 placed | 50,398 after synthesis, 55,106 placed | 30,277 after synthesis, 33,098 placed | 50,655 after synthesis, 54,518 placed | sign-off |
| Full scan | eight chains, chain 7 on clk_reg | 8 chains, 3,494 shift cycles | 8 chains, 3,510 shift cycles | 8 chains, 3,494 shift cycles | 8 chains, 3,510 shift cycles | 8 chains, 3,494 shift cycles | 8 chains, 3,512 shift cycles | 8 chains, 2,196 shift cycles | 8 chains, 3,512 shift cycles | own scan script |
| Reset behaviour | no control output unknown after reset | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | passes on the final netlist in four states | own reset script |
| Testbench | self-checking, 12 runs | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines and branches 100%; mutants 100% and 100% | all pass on RTL and both netlists; lines 100%, branches 99.6% (one branch that the committed set's clock gate makes unreachable); mutants 100% and 100% | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | 0 violations, 0 router markers | sign-off |
| ECO | at most 500 cells added, moved or resized; SRAMs, pins and clock tree frozen; metal change: no cell changed | - | 276 added, 0 moved, 0 resized, 192 tie cells removed | 0 added, 0 moved, 0 resized, 0 removed; base layers, tree, pins and outline frozen | 0 added, 0 moved, 0 resized, 0 removed; base layers, tree, pins and outline frozen | - | 429 added, 0 moved, 0 resized, 192 tie cells removed | - | - | sign-off frozen check |

## Open items and what was not checked

- DRC runs on a fifth of the die's windows per run, drawn in favour of windows that hold more wires. On this release `occ_l2` ran the default draw and seeds 11 to 24 on the release build, 173 of its 325 windows (53.2%), all clean; the review's aim of 75% of its windows was not reached, because the draws overlap: the last ten seeds added 1 to 6 new windows each ([runs/release_1_3.rst](runs/release_1_3.rst)). `occ_lp` ran the default draw and seeds 11 to 14 on the release build, 182 of its 378 windows (48.1%), all clean ([runs/release_1_4.rst](runs/release_1_4.rst)). The six levels of release 1.2 keep its coverage: the two metal levels 114 of 378 windows (30.2%) and the other four the default 76 (20.1%). The router found no violation on any level.
- The SRAMs have typical timing views only, so slack through them and the power and IR figures are estimates. The views charge every clock edge whatever the chip enable, so `occ_lp`'s saving is the views' figure, and a compiled SRAM would save less.
- `occ_lp`'s clock tree keeps 21 ps of its 350 ps insertion limit and 12 ps of its 80 ps skew limit over every sink, where the released base keeps 52 ps and 23 ps: the gated macro pins and the gates behind the ingest's own gate sit at the late end of the tree ([runs/power_revision.rst](runs/power_revision.rst)).
- `occ_lp`'s register-group gates leave one branch of the RTL unreachable in the bench (the committed set's clock edge with neither a reset nor a commit), so its branch coverage is 99.6%.
- `occ_lp`'s bank model arms its order check at the 256th core clock period by simulation time, from the bench's `+period_ns`. It sees only the accesses that the gates let through, so a gate that drops an access shows only as a gap in the next load, and a dropped read not at all. Reads are never judged, and a write at address 0 is always legal.
- 46 cells of `occ_lp` stand more than 40 um from a spare cluster, against 4 in `occ`; its control-unit and lane registers keep 20.9 um and 29.3 um.
- The limits give no budget for the scan ports; the sign-off configuration times them as the functional ports of their clock.
- The 1.2 GHz revisions have not taken the metal-only change; they take it later by the same script.
- The cost-bank order check in the SRAM model rests on the specification's statements and was not proved. It judges accesses from the 256th clock edge on, so a testbench that runs the block for more than 200 cycles before its first core reset has ended would report false errors, and the scan-shift simulation turns it off. An extra read that only ever meets a write, and a lost last word of a load, stay unseen ([runs/mutants_l2.rst](runs/mutants_l2.rst)).
- Mutant survivors: every level catches all of its default draw (30 of 30 and 20 of 20). Three mutants of the seed draws of the released levels change no output, and one mutant of the TILE_DROPPED change (a drop counted while a tile is closing) cannot be caught because the ingest accepts no beat then; their reasons are written out, not proved ([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).
- The derivative's setup margin, +93.5 ps, rests on a repair margin of 40 ps; with the released 10 ps a lane's full-adder chain left +68.5 ps.
- The metal change routes its new wiring on M2 to M4, but the router joins a changed net's own higher wire by a via where that wire runs higher: `occ_metal` changes one via on V4 and its M5 enclosure, and `occ_eco_metal` a via stack up to M6. Each level's frozen check lists only the layers that stay untouched ([runs/metal_eco.rst](runs/metal_eco.rst)).
- The spares cost the 1.2 GHz grade most of its setup margin: its worst path, from `m_axis_tready` into the output's head register, took three hold buffers where release 1.1 had one ([runs/spares.rst](runs/spares.rst)).
- A few cells stand more than 40 um from a spare cluster: the clock root, port buffers at the south-west corner and clock leaves at the edges.
- The released levels' top bench runs at LANES 4 only, since the bench may not override parameters. The derivative runs the same bench, with both change patches and one more check of input stalls, at LANES 2.
- The project's own equivalence run of the 1.2 GHz ECO netlist against the patched RTL gave no answer, so that ECO's equivalence rests on the sign-off's equivalence checks, which passed.
- The model check runs in functional mode at SS and FF, with every input at 20 ps and the outputs at their stated loads and at 20 fF. There is no model at TT or of shift mode, and no slower input transition is compared. The chip must drive the block's inputs at 20 ps and add the tabulated variation margins ([doc/integration.rst](doc/integration.rst), section Hand-off).
- The check times both sides in OpenSTA, as sign-off does. The router's own timer, which writes the models, picked another reference register for `occ_lp`'s port delays under the sign-off constraints and early-derated the capture clock of those delays, 8.7 ps off sign-off's worst FF setup; the models carry no such delays, and their arcs agree with OpenSTA's flat timing within 1 ps. The flat timing reads copies of the kit's sequential libraries whose clock gates pass every edge, since OpenSTA leaves the gated registers untimed once a gate's SE is held at 1 in shift mode ([runs/handoff_views.rst](runs/handoff_views.rst)).
- The handed SPEF is sign-off's extraction, while the own clock script times the layout flow's extraction, which has 10% more wire capacitance, so the clock figures of the own script are a little pessimistic against the handed views.
- The abstract check compares the LEF with the DEF, not with the GDS, and does not route to the pins.
- Some sign-off checks do not apply and report so on every run: `antenna` (the kit has no antenna rules), `rebuilt` (no committed view is compared with a rebuilt one), `levels` (no macro is a hardened block), `frozen` on `occ` and `occ_l2` (nothing is frozen on a base), `faults` on the seven levels without a planted fault (only `occ_lp` plants one), and `record` in `make signoff` runs, which write `runs/signoff.csv` and leave the comparison to the release runs.

## Building and testing

The tools are the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator, ImageMagick and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

| Command | Result |
|---|---|
| `make test` | the test command: model and checker tests, unit benches, the top bench in four states, and for each grade the function checks of the sign-off command, the flow through placement, the proof of the placed netlist, the early sign-off checks and the floorplan check; it ends with `N passed, N failed` |
| `make` | synthesis, floorplan, scan, power grid and placement, with the picture and the floorplan check; `LEVEL=occ_1200` builds the 1.2 GHz grade, here and in the targets below |
| `make final views` | clock tree, routing, GDS, and the hand-off views of the base in `build/occ/views/` (`build/occ_1200/views/`) |
| `make eco` | the tie-break ECO on the routed base, its GDS and views in `build/eco/` (`build/eco_1200/`) |
| `make metal` | the metal-only change on the routed `occ` and `occ_eco`, with GDS, views, the net-by-net wiring report and the mask report, in `build/metal/` and `build/eco_metal/` |
| `make derivative-test LEVEL=occ_l2` | the two-lane derivative's unit benches and top bench on its patched sources, in four states; `LEVEL=occ_l2` builds, checks and signs off the derivative in the other targets too, and `LEVEL=occ_lp` the power revision |
| `make lp-fault` | the power revision's first-load order fault on a copy of the project: the bench must pass clean, fail with the level's bank model and pass with the locked model |
| `make power-parts CONFIG=occ_lp` | a sign-off run's workload power by part, with the hold cells and clock gates inside it |
| `make hold-report` | the finished layout's hold cells by unit and cause beside the 1.0 GHz base's, and the ends whose hold slack changed most from global route to the extracted layout |
| `make spare-report`, `make spare-trial` | the spare clusters with their distances and each spare flop's branch and chain; the change mapped onto the spares of the placed base |
| `make signoff` | all eight levels rebuilt to GDS, then the whole sign-off of each, one after another, with its own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make signoff-release` | `signoff run --release` for each of the eight levels on the build that `make signoff` judged, in `build/signoff/release_*` |
| `make handoff` | GDS, DEF, LEF, Liberty at SS and FF, netlist, SPEF, one SDC per mode, the sign-off reports, the own checks' results and the view checks of each level in `build/handoff/`, refused unless that level's sign-off and own checks passed and read the same GDS, DEF and netlist, the SPEF is sign-off's extraction, and both view checks pass |
| `make margins` | the variation margin of every port and level, from the last `make handoff`, as the table that the integration notes include |
| `make drc-seeds` | the DRC check at further seeds (`DRC_SEEDS`, 11 to 14 by default) for every level of one grade (or of a derivative with `LEVEL=occ_l2` or `LEVEL=occ_lp`), and the share of the die's windows covered after each run |
| `make excerpts` | the report excerpts in `runs/signoff/` from the last sign-off runs of all eight levels |
| `make build/occ_1200/reports/cones_9_final.txt LEVEL=occ_1200` | the worst setup slack of each cone that limits the clock (`5_place` for the placed design) |
| `make own-checks` | the project's own checks of the routed base: scan shift, four-state reset simulation, clock insertion and skew, SLVT share, outline and pins, each with the SHA-256 of the files that it read |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |
| `python3 tests/cases/handoff_views/make_cases.py` | regenerates the small cases of the view checks |

Stages, synthesis included, rerun when the content of their inputs or their command changes, never for a newer date alone.
`build/` is a working folder and is never committed.
