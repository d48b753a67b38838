Speed grade 1.2 GHz
===================

The 1.2 GHz grade lays the released RTL out again for a ``clk_core`` period of 0.833 ns on the released outline and pins (level ``occ_1200``), and applies the tie-break ECO to that layout by a script of its own (level ``occ_eco_1200``).
No RTL change was needed.
This record follows the grade from the released layout timed at 0.833 ns to the signed-off layouts, cone by cone, and gives the ECO's trial.
Figures marked *clean* come from the clean-checkout sign-off of commit 744bdac (run record *Release 1.1*), and the others from working-tree builds of the commits named with them. The final DEF files of the working-tree build of 2c260eb equal those of the clean build byte for byte, and no layout input changed after that commit.

Cones at 0.833 ns
-----------------

Each cone that the plan named was timed at the slow corner by ``flow/cone_report.tcl``, which reports the worst setup slack into the registers that end the cone (``make build/occ_1200/reports/cones_9_final.txt LEVEL=occ_1200``).
The released layout was timed with the grade's constraints in the same way (``CONE_SDC=constraints/occ_1200_func.sdc`` on ``LEVEL=occ``).
Slack at placement is taken with ideal clocks, and on the finished layout with the extracted parasitics and the built tree.

.. list-table:: Worst setup slack at SS (ps)
   :header-rows: 1

   * - Cone
     - Released layout, placed
     - Released layout, finished
     - ``occ_1200``, released margins, finished
     - ``occ_1200``, placed
     - ``occ_1200``, finished
   * - Ingest argmin (to ``stage1_label``)
     - -32.6
     - -77.4
     - +17.9
     - +57.7
     - +69.3
   * - Vector distance and curve (to ``*_edge``)
     - -31.5
     - -28.1
     - +34.7
     - +78.9
     - +68.9
   * - Lane cost terms (to ``cost_stages``)
     - -65.6
     - -43.6
     - +35.1
     - +45.0
     - +64.8
   * - Argmin trees (to ``argmin_stages``)
     - +97.5
     - +80.0
     - +127.2
     - +147.2
     - +123.0
   * - Bank read (to ``read_data``)
     - +112.7
     - +138.7
     - +203.7
     - +192.1
     - +226.9
   * - Recurrence (to ``row_labels[62]``)
     - +375.0
     - +380.2
     - +370.4
     - +352.8
     - +356.9

The third column is a layout with the grade's pins and grid but the released repair margins, built from the working tree between commits b7f0f2b and a29976b, and the last two are commit a29976b.

Three cones missed at 0.833 ns on the released layout, all outside the recurrence: the ingest's initial-label argmin by 77 ps, the lane cost terms (weight times penalty, summed per label) by 44 ps and the ingest's vector distance by 28 ps.
The recurrence itself kept 380 ps, because its loop is a flop and two levels of 4:1 mux.
The bank read kept 139 ps.

What closed them, in order:

- Synthesis against the 0.833 ns constraints maps 18.2% of the cells to LVT (8,980 cells) where the released synthesis took 4.4%, with SLVT still at 0.01%.
  The synthesis estimate was -87 ps on the lane cost terms, which have a weight register driving 64 loads, and the placement repair buffers those nets and swaps threshold voltage where a path needs it.
- Placement repair then met every cone with ideal clocks (+21 ps on the first try).
- With the released margins (10 ps of setup margin in repair) the finished layout met setup by only 18 ps, on the ingest argmin, after the clock tree put its launching register 41 ps later than its capturing one.
  The grade's settings raise the repair margin to 40 ps and the placement margin to 20 ps, and the argmin cone finished at +69 ps.
  The SLVT share rose from 3.3% to 3.9% of the cells for it.

At sign-off (clean) the worst setup path of ``occ_1200`` is a lane cost term, from ``sequencer.relax_penalty[2]`` to ``lanes[0].relax_lane.cost_stages.left_term[8]``, at +69.3 ps.

Pins, grid and hold
-------------------

- Pins. The first layout of the grade placed its pins with the released floorplan, and the pin placer, which follows the netlist, moved 210 pins. Sign-off's frozen check against the released base failed on ``pins`` (210 changes) and ``pin_order`` (198 changes).
  The grade now sources every signal pin from ``flow/pins_released.tcl``, written from the released layout by ``scripts/pin_placement.py``, and both checks pass.
- Grid. At the scaled SRAM power the layout of commit b7f0f2b read 2.45% of drop on VSS and 2.25% on VDD, both at the label plane, over the block's 2.4% share (design review G2).
  The label plane and the east bank column lie east of the last M9 strap of either rail (x = 114.2 um for VSS and 116.8 um for VDD), so their current runs sideways on M8 and M7.
  The grade halves the M8 pitch over the whole core (M8 carries no signals) and adds one M7 strap pair east of the last M9 straps.
  The label plane then read 1.53% on VSS and 1.41% on VDD, and the drop at the east banks fell from between 7.3 and 8.2 mV to between 3.7 and 4.0 mV.
- Hold. The grade's repair keeps 20 ps of hold margin against the released 10 ps.
  Detailed routing and extraction took about 7 ps of it, so the flow's own extracted hold at FF is +12.9 ps, on an input of the above-row store.
  A margin of 25 ps left +20.3 ps but added 4,000 hold buffers (53,642 to 57,690 cells), so 20 ps was kept.
  ``scan_in[7]`` into the register-port reset synchronizer, 3.9 ps at FF in the released layout, has +17.2 ps at sign-off (clean) in both 1.2 GHz levels.
  The worst hold path at FF is now a shift path between lanes, from ``lanes[0].relax_lane.row_labels[106]`` to the scan input of ``lanes[2].relax_lane.row_labels[2]``, at +13.8 ps.

ECO trial on occ_1200
---------------------

The released ECO script was run on the routed ``occ_1200`` before it was frozen for the ECO.
It stopped at its first compare-select node with ``eco: no carry-in gate``, because synthesis at 0.833 ns names the carry-in majority gate ``_45_`` where the released netlist has ``_42_``.
The released script must stay as it is, so the grade's ECO is ``eco/eco_1200.tcl``, a copy of the released script with the changes below. The two scripts therefore share most of their lines, and a fix to the shared part must be made in both.

- Each carry-in gate is found through its tie cell, and the script stops unless each node has exactly one majority gate with one tied input.
- Each argmin tree has its own first-level decode (one LVT NOR2 for the low node and one for the high node), where the released ECO shared one NOR2 with 16 loads per lane and node column.
  Slot 1 of the old-label delay line is an LVT SDFHx4 and reaches each column through an LVT buffer or inverter of its own, so that a slot 1 flop drives four loads instead of 19.
- The released greedy choice of chain places ran out of places on this base, where one chain meets lane 3's clock branch at a single flop.
  Chain places are now handed out by a minimum-cost flow over the wire that each place adds, under the same balance and clock-branch rules.
  Once the greedy choice was mended by hand, it hung about 120 um of scan wire on an adder input and missed setup by 35 ps.
- After global routing, a data or scan input at a new flop whose hold slack is short of the repair margin takes a delay buffer.
  The clock reaches the leaves of one lane up to 30 ps apart at FF, and 9 inputs took one.

Two other ways were tried first: duplicated slot 1 flops gave about the same slack but 8 more flops and more hold buffers, and SDFHx2 slot 1 flops needed fewer hold buffers but gave about 25 ps less slack.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells added
   * - ``regs``
     - 24
   * - ``lanes[0]``
     - 102
   * - ``lanes[1]``, ``lanes[2]``, ``lanes[3]``
     - 99, 98, 98
   * - Total
     - 421 added (59 flops and 9 hold buffers among them), 0 moved, 0 resized, 192 tie cells removed

The ECO's worst path runs from ``lanes[0].relax_lane.tie_labels[3]`` (SDFHx4, LVT) through the column inverter (INVx3, LVT, 16 loads) and ``eco_lane0_low_prefer_0`` (NOR2x1, LVT) into the carry-in of ``trees[0].low_node`` and on to ``low_cost[5]``.
It had +86 ps at global route, and the cone report of the finished ECO layout (clean) gives the old-label cone +91.2 ps, against about -66 ps predicted for the released decode at 0.833 ns.
The ECO cost the block about 1 ps of setup elsewhere.
No leaf grew past the base's largest fanout (44 sinks), and the core chains end at 1,685 and 1,686 flops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released ``occ`` at 1.0 GHz (clean)
     - ``occ_1200``, placement
     - ``occ_1200``, global route
     - ``occ_1200``, sign-off (clean)
     - ``occ_eco_1200``, sign-off (clean)
   * - Setup slack at SS, func (ps)
     - +109.6
     - +45.0 (ideal clocks)
     - +57.7
     - +69.3
     - +68.2
   * - Hold slack at FF, func (ps)
     - +3.9
     - -
     - +20.0
     - +13.8
     - +13.6
   * - Hold slack at FF on ``scan_in[7]`` (ps)
     - +3.9
     - -
     - -
     - +17.2
     - +17.2
   * - Global-route overflow, router markers, DRC
     - 0, 0, 0
     - -
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - Placed cells, SLVT share
     - 51,254, 2.5%
     - 2,131 SLVT
     - 53,123 and 3.8% after the tree
     - 53,642, 3.9%
     - 53,871, 3.9%
   * - Cell area (um2), utilization
     - 8,236, 53.3%
     - -
     - -
     - 8,463, 54.0%
     - 8,513, 54.2%
   * - ``clk_core`` mean arrival at SS, FF (ps)
     - 268.6, 163.6
     - -
     - -
     - 288.4, 174.5
     - 288.8, 174.8
   * - Insertion, skew over every sink, own script (ps)
     - 296.0, 53.3
     - -
     - -
     - 316.4, 59.2
     - 316.6, 58.6
   * - Clock slew at TT (ps)
     - 33.9
     - -
     - -
     - 27.8
     - 30.8
   * - IR drop VDD, VSS (%)
     - 1.87, 2.04
     - -
     - -
     - 1.41, 1.53
     - 1.41, 1.53
   * - Workload power, leakage at TT (mW)
     - 89.9, 1.44
     - -
     - -
     - 108.2, 1.45
     - 108.4, 1.45
   * - ``FIGURE tile_cycles`` at 4 passes
     - 1,040
     - -
     - -
     - 1,040
     - 1,040

The workload power rose by 18.3 mW (20%) with the clock, 12.2 mW of it in the SRAMs as the sign-off tool counts them (62.5 to 74.7 mW) and 6.1 mW in the logic and the tree (27.4 to 33.5 mW).
Leakage at TT rose by 0.4% only, because the grade holds 3.9% SLVT against the release's 2.5% and its extra LVT cells leak little.

Not checked
-----------

- The SRAMs have typical views only, so slack through them, power and IR drop are estimates.
- The project's own equivalence run of the ECO netlist against the patched RTL gave no answer (5,730 registers unpaired), also for a control run, so the ECO's equivalence rests on sign-off's ``equiv`` and ``rtl`` checks, which passed.
- The released layout was timed at 0.833 ns only by the cone report, not by sign-off.
