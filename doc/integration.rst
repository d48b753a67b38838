===============================
Cerveteri-OCC integration notes
===============================

Cerveteri-OCC is delivered as a hard macro of 132.57 x 265.14 um that sits between the motion estimator and the interpolator.
It ships in revisions with the same outline, pins and supply, all signed off against the same limits: the base and the tie-break ECO revision in two speed grades, and at 1.0 GHz two more revisions that add STATUS.TILE_DROPPED in metal only.
The port list, port budgets and registers are in *Cerveteri-OCC ports and registers*, and the outline and the other sizes behind these notes are derived in *Cerveteri-OCC specification*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Clock
     - Frequency
     - Pin
     - Notes
   * - ``clk_core``
     - 1.0 GHz
     - South-west corner
     - From the chip's clock generator beside that corner
   * - ``clk_reg``
     - 100 MHz
     - South edge
     - Any phase and frequency relation to ``clk_core``
   * - Shift
     - 100 MHz
     - Both pins
     - Both clocks run at 100 MHz during scan shift

Inside the block the ``clk_core`` insertion delay is at most 350 ps and the skew at most 80 ps at every corner, and the block's timing models give the actual insertion.
The sign-off of commit ee050a6 measured a mean ``clk_core`` arrival at the registers of 267.6 ps at SS and 162.6 ps at FF in the base, and 268.0 ps and 162.8 ps in the ECO revision.
The metal revisions keep the tree of their start.
The estimator's and interpolator's registers on the two streams must be clocked at that arrival, because the port budgets count from the mean clock arrival at the block's registers.

Both clocks must run during a reset.
The block derives no clock internally, so every port is timed against ``clk_core`` or ``clk_reg`` as it enters.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted asynchronously, alone or together, in any order.
The block synchronizes both edges itself, so the SoC needs no reset synchronizer in front of it.
Each reset must be held for its minimum length (*Cerveteri-OCC specification*, section Minimum reset lengths).

After a core reset the estimator can carry on where it is.
The block discards beats until the next frame start, and the frame in progress is lost.
The interpolator must resynchronize on ``m_axis_tuser``, because the tile that was being output when the reset came ends without ``m_axis_tlast``.

During ``rst_reg_n`` the register master must hold ``reg_req`` low, and it starts a new request only after the reset has ended and ``reg_ack`` is low.

Scan
====

The block has full scan in eight chains, and chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
Chain 7 holds exactly the ``clk_reg`` flops, and chains 0 to 6 share the ``clk_core`` flops.
The chain report in each hand-off gives every chain's clock, length and end flops.
ASAP7's scan flop has only an inverted output, so the data inverts from stage to stage along a chain.

For shift, the tester drives ``scan_en`` and ``scan_mode`` high, runs both clocks at 100 MHz and holds both resets high.
``scan_mode`` hands the raw reset ports to every flop and opens every clock gate.
In functional mode both signals must be low, and the functional constraints and timing models hold them at 0.
Chains 0 to 6 take the input stream's port budget on ``clk_core``, and chain 7 takes the register port's on ``clk_reg``.
``scan_en`` takes the input stream's budget on ``clk_core`` as well, and the shift constraints (``occ_shift.sdc``) time its setup and hold at every scan flop's scan enable, together with the shift and capture paths, at 100 MHz.
The block keeps at least 10 ps of hold at FF on every path in every revision (11.8 ps at the least, in the sign-off of commit ee050a6), and the scan ports have their hold inside that.

Pins and routing
================

* West edge: ``s_axis_*``, in the lower third, facing the estimator.
* East edge: ``m_axis_*``, towards the interpolator.
* South edge: ``reg_*``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n`` and ``scan_*``.
* South-west corner: ``clk_core``.

Signals use M1 to M7 and the block's power uses M8 and M9, so the SoC cannot route over the block.
Pins are driven and loaded as the port timing table assumes (a BUFx2_ASAP7_75t_R driver, and 3 fF, 10 fF and 5 fF of load on the input stream, the output stream and the rest).
The estimator must deliver the input stream within its 400 ps, the interpolator's wiring across the die must take the output within its 500 ps, and the register port's 4.5 ns covers the path to the register master.

Supply
======

The block has one supply pair, VDD and VSS, whose pins are the block's M9 straps.
The SoC feeds them from bumps above the block or by joining its M9 grid to them at the block edge.
The specification's IR-drop limit of 3% per rail is shared between the levels, whose drops add.
The block grid takes 2.5% and the SoC's grid and bumps may drop 0.5% down to the block's M9 straps.
The sign-off of commit ee050a6 read 1.87% on VDD and 2.05% on VSS for the block in every 1.0 GHz revision, fed at its M9 pins with ideal supplies.
In that run the base drew 90.4 mW on the workload and the ECO revision 90.6 mW, 62.5 mW of it in the SRAMs, whose power is the specification's figure for each macro plus the internal power of its view.

What the SoC provides
=====================

* ``clk_core`` at 1.0 GHz and ``clk_reg`` at up to 100 MHz, running through reset.
* The two resets, each held for its minimum length.
* ``scan_en`` and ``scan_mode`` low in functional mode, and driven for test as section Scan describes.
* An input stream with TUSER exactly on a frame's first beat and TLAST exactly on each tile's last beat.
* An output sink that accepts ``m_axis_tvalid`` falling without a transfer when the core reset asserts.
* A register master that follows the four-phase handshake and waits for each edge of ``reg_ack``.
  An access takes about ten ``clk_reg`` cycles (estimate from the synchronizer depths).

Software
========

* The block runs 8K (30 tiles by 1,080 rows, 8 passes) from reset without any write.
* To change the configuration, software waits for COMMIT.PENDING to read 0, writes the staged registers and then writes 1 to COMMIT.
  The next frame start takes the whole set.
* A framing error sets STATUS.FRAMING_ERROR, and the block recovers by itself at the next frame start.
  Software clears the bit by writing 1 to it.
* INFO gives the lane count and the feature bits of the revision (section Spare cells and metal revisions).
* STATUS.TILE_DROPPED, where INFO[9] is set, tells software that a frame has tiles without labels. Software clears it by writing 1 to bit 2.

ECO revision
============

The ECO changes only the tie-break of the label decision.
With CONTROL.TIE_PREVIOUS = 1 a block keeps its previous label on a tie when that label has the minimum cost, and with the bit at 0 (its reset value) the ECO revision labels exactly like the base.
The change awaits the picture-quality review, so both revisions are delivered and the SoC chooses one.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Base
     - ECO
   * - INFO[11:8]
     - 0
     - 1
   * - CONTROL
     - Reads 0, writes ignored
     - [0] TIE_PREVIOUS
   * - Outline, pins, LEF
     - Frozen
     - Same as the base
   * - SRAM placement, clock tree
     - Frozen
     - Same as the base
   * - Cells added or moved
     -
     - At most 500, and the new flops join existing clock leaves and scan chains

TIE_PREVIOUS may be changed only while STATUS.IDLE reads 1, between a frame's last output beat and the next frame's first input beat, with the input held off until the write is acknowledged.
The estimator and the register master must be sequenced to allow that pause.

Speed grade 1.2 GHz
===================

The base, the ECO revision and both metal revisions also come in a 1.2 GHz grade: ``occ_1200`` for the base, ``occ_eco_1200`` for the ECO, and ``occ_metal_1200`` and ``occ_eco_metal_1200`` for STATUS.TILE_DROPPED added in metal to each (section Spare cells and metal revisions).
``clk_core`` runs at 1.2 GHz (0.833 ns), and ``clk_reg`` and scan shift stay at 100 MHz.
Ports, registers, resets and modes are those of the released block, and the grade behaves the same cycle for cycle.
The minimum reset lengths stay at 4 cycles of each clock, which is 3.33 ns of ``clk_core``.

The grade is a drop-in replacement for the released block in outline, pins, supply, function and registers.
The die is the same 132.57 x 265.14 um, every pin sits at the same place on the same layer, and the supply pins are the same M9 straps.
It is not drop-in for the clock arrival: macros, power grid and clock tree inside the block differ, so the mean clock arrival is the grade's own, and the estimator's and interpolator's registers must be clocked at that arrival.
The port budgets are unchanged in absolute time, counted from that arrival.
Section Drop-in timing gives each port group's slack when a chip keeps the registers of another level at their old arrival.

The SoC's drop grows with the block's current, which rises from about 128 mA to about 154 mA (estimate).
A supply path that gives 0.5% for the released block therefore gives about 0.6% for the grade, and the SoC must show at most 0.6% at the grade's current.
The block grid takes the remaining 2.4% of the specification's 3% per rail.

==========================================  ================  ================
Sign-off of commit ee050a6                  ``occ_1200``      ``occ_eco_1200``
==========================================  ================  ================
Mean ``clk_core`` arrival, SS               279.2 ps          279.5 ps
Mean ``clk_core`` arrival, FF               172.5 ps          172.6 ps
Worst hold slack at FF                      +13.7 ps          +14.8 ps
Static IR drop, VDD                         1.41%             1.41%
Static IR drop, VSS                         1.53%             1.53%
Power on the workload                       108.5 mW          108.6 mW
==========================================  ================  ================

Each level is handed over in a folder of its own, ``build/handoff/occ_1200/``, ``occ_eco_1200/``, ``occ_metal_1200/`` and ``occ_eco_metal_1200/``, with the same files and under the same rule as the released folders (section Hand-off).
The cell is called ``occ`` in every folder, so a chip takes its views from one folder only.

Spare cells and metal revisions
===============================

Every base (``occ``, ``occ_1200``, ``occ_l2`` and ``occ_lp``) carries spare cells for changes in metal only.
Each cluster holds tied gates with open outputs (NAND2, NOR2, AND2, OR2, NAND3, NOR3, AND3, OR3, AO22, OA22, XOR2, inverters, a BUFx8 and an INVx8), one free scan flop on its unit's clock branch and in a scan chain of its clock, and tie cells.
``build/<level>/reports/spares.rpt``, written by ``make spare-report``, lists the clusters, their cells, the farthest register of each unit from a cluster, and every spare flop with its clock branch, leaf and chain.

====================================  =====================  ============  ===========  ============
Spare inventory                       ``occ``                ``occ_1200``  ``occ_l2``   ``occ_lp``
====================================  =====================  ============  ===========  ============
Clusters                              37                     40            25           40
Cells                                 883 (1.64%)            985 (1.80%)   670 (2.02%)  998 (1.83%)
Spare flops (``clk_reg`` among them)  39 (2)                 42 (2)        27 (2)       42 (2)
Farthest register of a control unit   19.6 um                21.0 um       20.3 um      20.9 um
Farthest register of a lane           24.7 um                26.7 um       28.5 um      29.3 um
Farthest cell from a cluster          54.8 um (4 beyond 40)  47.3 um (10)  51.8 um (8)  54.5 um (46)
====================================  =====================  ============  ===========  ============

The cells beyond 40 um of ``occ`` are the clock root, two port buffers and a clock leaf. On ``occ_lp`` no spare flop hangs from the gate of a macro clock pin or a register group.
The figures are those of the release 1.4 run, from ``make spare-report``.

A metal change must leave the spare flops of a lane, the ingest or the output on their gated branch, and take an ungated flop for state that must update while the unit's clock is off.

Each grade ships two more revisions, which add STATUS.TILE_DROPPED (section Dropped tiles of the interface specification) in metal on the routed base and ECO revisions, by one script whose grade choices are settings.
They have the base layers, clock tree, pins and outline of their start, so a chip can take a metal revision without changing its base masks.

======================  =====  ================  =======  ========================================================
Revision                INFO   Start             Clock    Masks that differ from the start
======================  =====  ================  =======  ========================================================
``occ``                 0x004  -                 1.0 GHz  -
``occ_eco``             0x104  ``occ``           1.0 GHz  all (cells added)
``occ_metal``           0x204  ``occ``           1.0 GHz  V1, M2, V2, M3, V3, M4, V4 and M5 (one via)
``occ_eco_metal``       0x304  ``occ_eco``       1.0 GHz  V1 to V5 and M2 to M6 (one via stack)
``occ_1200``            0x004  -                 1.2 GHz  -
``occ_eco_1200``        0x104  ``occ_1200``      1.2 GHz  all (cells added)
``occ_metal_1200``      0x204  ``occ_1200``      1.2 GHz  V1 to V6 and M2 to M7 (two via stacks to M7, one V4 via)
``occ_eco_metal_1200``  0x304  ``occ_eco_1200``  1.2 GHz  V1 to V6 and M2 to M7 (two via stacks to M7, one V4 via)
======================  =====  ================  =======  ========================================================

INFO gives the features, not the grade: software can read INFO[9] to know whether STATUS.TILE_DROPPED exists, and the chip's own identification must tell the grades apart.
On both 1.2 GHz metal revisions two branches of the ingest's beat registers pass the previous-row register file's pin edge, where M2 to M4 are crowded with its pin wiring, by via stacks up to M7, so their change takes twelve of the 45 GDS layers where the 1.0 GHz revisions take eight and ten (``runs/metal_eco.rst`` gives the nets).

Each metal revision's ``reports/metal_spares.rpt`` lists the spares that the change used and, for every cluster of the register block and the ingest, the gates and flops left for a second change.
On ``occ_metal_1200`` the register block's main cluster keeps no free AND3 or NOR3, so a second change that needs them there takes them from the next cluster, ``spare_c2``, about 29 um away.

Two-lane derivative
===================

``occ_l2`` is a separate product, the block at two lanes with the tie-break rule and STATUS.TILE_DROPPED built in, for a chip that needs a quarter of the flagship's block rate.
It is released from release 1.3 on and handed over in ``build/handoff/occ_l2/`` like the other levels.

It is not a drop-in replacement for the 1.0 GHz block.
Its die is 120.69 x 241.38 um (29,132 um2), 2:1 like the released block's 132.57 x 265.14 um, and its pins sit on the same edges but in regions of their own, placed for the smaller die.
A floorplan made for ``occ`` therefore needs a new outline, new pin positions and new channels for ``occ_l2``.

Ports, registers, resets, modes, clocks, scan ports and the eight chains are those of the released block, and so are the port budgets and the 1.0 GHz core clock.
INFO reads 0x302, LANES 2 in [3:0] and feature bits 3 in [11:8], so software finds both CONTROL.TIE_PREVIOUS (bit 8) and STATUS.TILE_DROPPED (bit 9).
TIE_PREVIOUS resets to 0, so the block relaxes as the base does until software sets it.
A 4-pass tile takes 2,062 cycles, about twice the four-lane figure, within the 2,200 cycles that the specification allows at two lanes.

=================  ===============================  =====  ==========================================
Edge               Ports                            Pins   Span from the die's south-west corner
=================  ===============================  =====  ==========================================
West               ``s_axis_*``                     132    y = 7.2 to 38.5 um, on M4
East               ``m_axis_*``                     68     y = 15.1 to 25.1 um, on M4
South              ``reg_*``, ``clk_reg``, resets,  96     x = 7.2 to 118.4 um, on M5
                   ``scan_*``
South-west corner  ``clk_core``                     1      x = 3.2 um, on M5
=================  ===============================  =====  ==========================================

The supply pins are the M9 straps over the die, as on the released block.
Hold is repaired after routing on the extracted layout, where an end is under 12 ps at FF, instead of with the released 20 ps margin everywhere, so the derivative has 1,472 hold cells against the base's 3,631.
Its FF hold slack in sign-off is at least 10 ps, as on every released level.

Power revision
==============

``occ_lp`` is a second mask set of the 1.0 GHz block with the same function as ``occ_eco_metal``, drop-in for the released block in outline, pins, supply, function and registers but not in its clock arrival, that draws less power on the workload.
It is released from release 1.4 on and handed over in ``build/handoff/occ_lp/`` like the other levels.

Its die, pins and pin layers are those of the released block, and sign-off holds them against the released base, so a floorplan made for ``occ`` takes it unchanged.
Ports, registers, resets, modes, clocks, scan ports, the eight chains, the port budgets and the cycles are those of ``occ_eco_metal``.
INFO reads 0x304, as on ``occ_eco_metal``, so software sees the same block, and the chip's own identification must tell the two mask sets apart.

Every SRAM clock pin is gated by its macro's own access enable, and the rarely loaded register groups (configuration, tile descriptors, relaxing penalties, above labels) are clocked only when they load.
In scan mode every gate is held open.
Sign-off's mean ``clk_core`` arrival at the port registers is 293.9 ps at SS and 175.3 ps at FF in the release 1.4 run, 26 ps and 13 ps later than the released block's, and the port budgets count from the block's own mean arrival, so the SoC must clock the stream registers at ``occ_lp``'s arrival, as for every level.
Section Drop-in timing gives each port group's slack for a chip that keeps them at the released block's arrival.

For the SoC's power and IR budgets, the release 1.4 run gave 71.2 mW on the workload (leakage 1.44 mW), against 90.6 mW for ``occ_eco_metal``, and a static drop inside the block of 1.26% on VDD and 1.14% on VSS, fed at its M9 pins with ideal supplies.
The SRAM views charge a clock edge whatever the chip enable, so the saving that sign-off reports is the views' figure.
A compiled SRAM with its enable low draws less than its view says, so silicon would save less.
The specification's SRAM figures stay in the count and in the IR analysis.

Drop-in timing
==============

Drop-in covers the outline, the pins and their layers, the supply straps, the function and the registers: a floorplan and software made for the base take the level unchanged.
It does not cover the clock arrival. Each level's port budgets count from its own mean register clock arrival, and a level whose tree differs from its base's clocks its port registers earlier or later, so a chip that keeps the registers on the other side of the ports at the base's arrival sees other port slacks than sign-off's.
The 1.0 GHz revisions and ``occ_lp`` are compared with ``occ``, and the 1.2 GHz revisions with ``occ_1200``. ``occ_l2`` has an outline of its own and no base.

``make dropin`` (``flow/dropin_timing.tcl``) times each level flat from its handed netlist and SPEF at SS and FF, under the chip's port constraints of the model check (clocks at the ports, every input at 20 ps, the stated loads) with the sign-off derates and clock uncertainty, and each port's budget counted from a chip register clocked first at the level's own mean arrival over all its registers, from which the budgets count, and then at its base's.
The tables give, for each port group, the worst slack with the chip's registers at the base's arrival, and in brackets the change from the level's own arrival.
A positive change is slack that the level gains against its own budgets. Sign-off's port-skew items give the mean over the port registers alone, which is a different figure (``occ_lp`` 293.9 ps at SS against ``occ``'s 267.6 ps in the release 1.4 run).

Port slack by level
-------------------

From ``make dropin`` on the hand-off of the release 1.6 run. Slacks are in ps; every group meets its budget at both arrivals on every level.

.. include:: drop_in.rst

Hand-off
========

Each level is handed over as one folder in ``build/handoff/``, named after the level (``occ``, ``occ_eco``, ``occ_metal``, ``occ_eco_metal``, ``occ_1200``, ``occ_eco_1200``, ``occ_metal_1200``, ``occ_eco_metal_1200``, ``occ_l2`` and ``occ_lp``), which ``make handoff`` assembles.
The cell is called ``occ`` in each, and a MANIFEST lists every file with its SHA-256.

A folder is written only when the level's last sign-off run passed, every own check passed, the handed GDS, DEF and netlist are byte for byte the files that they read, and both view checks below pass.
Each own check records the SHA-256 of every file it reads and fails if one changes while it runs, and the spare report names the SHA-256 of the routed database that it read.
The hand-off compares the handed GDS and DEF with the sums in the sign-off report, the handed DEF and netlist with the sums that the own checks recorded, every file an own check read with its present content, the handed SPEF with the extraction of the same sign-off run, and, on a base level, the database of the spare report with the one that the views were written from.
Any difference or failed check refuses the level and removes its folder, and ``reports/inputs.txt``, ``reports/models.txt`` and ``reports/abstract.txt`` give the results.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Contents
     - Checked by
   * - ``occ.gds``
     - The routed block with the cells' layouts merged in
     - Sign-off (DRC, LVS, routing, supply grid and IR drop on this GDS and its DEF)
   * - ``occ.def``
     - The routed layout that the GDS was streamed from
     - Sign-off, and the own outline and pin check
   * - ``occ.lef``
     - Abstract with the pins and the supply straps, and every layer in use blocked over the die except the pin and strap shapes and each pin's way to the die edge
     - The abstract check: SIZE equal to the DEF's die, every pin equal to its DEF pin in name, direction, use, layer and rectangle (exactly, in database units), VDD and VSS with shapes on M8 and M9, an obstruction on every routing layer that the layout uses, none over a pin or strap shape on its own layer, and a clear way from every signal pin to the die edge
   * - ``occ_ss.lib``, ``occ_ff.lib``
     - Timing models in functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), written with every input at 20 ps and without derates. The FF model carries the earliest clock-to-output of every output, the SS model the latest
     - The model check: each data port's setup slack on the SS model and hold slack on the FF model within 5 ps of the flat timing of ``occ.v`` with ``occ.spef``, at the stated loads and at 20 fF on every output, under the chip constraints below. The flat timing with the sign-off constraints is within 2 ps of every worst slack in the sign-off report. Pin names and directions equal the netlist's, the LEF's and the DEF's, and each input's capacitance is within 10% of its extracted load
   * - ``occ.v``
     - Routed netlist, fill and tap cells included
     - The own scan shift, reset and SLVT checks and the own clock script simulate or read this file. Sign-off's equivalence checks prove the netlist that it takes from the same layout
   * - ``occ.spef``
     - The parasitics that sign-off extracted from the judged layout (one extraction serves SS, TT and FF)
     - The hand-off compares it with the sign-off run's file. The models and their check are timed with it. The own clock script times the layout flow's own extraction, which has 10% more wire capacitance
   * - ``occ_func.sdc``, ``occ_shift.sdc``
     - The constraints of each mode as the timer holds them, in plain SDC
     - The hand-off target, as described below. Sign-off times the committed constraints that they are written from
   * - ``reports/timing/``
     - Sign-off's setup and hold reports with the worst paths, for both modes at SS, TT and FF
     - Sign-off
   * - ``reports/ir/``
     - Sign-off's static IR drop for each rail
     - Sign-off
   * - ``reports/report.json``, ``reports/signoff.txt``
     - Sign-off's verdict, and every check with its items and figures, among them power on the workload and clock insertion and skew (``signoff.txt`` lists the same as text)
     - Sign-off
   * - ``reports/scan_chains.rpt``
     - The chains as the layout stitched them
     - The own scan shift simulation, which shifts through the chains that it lists
   * - ``reports/own_checks.txt``, ``reports/spares.rpt``
     - The own checks' results with the SHA-256 of each file that they read, and on a base level the spare clusters, their distances and each spare flop's branch and chain
     - The own checks
   * - ``reports/models.txt``, ``reports/abstract.txt``
     - The model check, with every port's flat and model slack, its variation margin and the ports not compared, and the abstract check
     - The hand-off target
   * - ``reports/inputs.txt``
     - The comparison of the handed files with those that sign-off and the own checks read
     - The hand-off target

Using the timing models
-----------------------

The models are written one corner a session, because with both corners loaded the fast model would take the slow clock-to-output and hide hold misses at the top.
They come from the functional sign-off constraints and sign-off's parasitics, with every input at 20 ps in place of the driving cell, which the model would count into every arc, and without the derates, which the writer would put into the input checks but not into the clock-to-output arcs.
The writer leaves out exceptions with ``-through`` or ``-to``, which here are the register port's crossings.

The models stand for the block as the chip sees it at its ports, with the clocks defined at ``clk_core`` and ``clk_reg`` and every arc counting the block's own clock tree.
The chip must use them under these conditions:

* Every input is driven at 20 ps. The models have no input-transition tables, and the clock root buffer alone moves by 4 to 5 ps between 5 and 20 ps of transition.
* The models hold no on-chip variation. The chip adds each port's variation margin from the table below (setup at SS, hold at FF) on top of its own derates of the paths outside the block.
* ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are driven by several registers. Hold must be timed with the FF model, whose arcs carry the earliest of them.
* ``rst_core_n`` and ``rst_reg_n`` are asynchronous and must be timed as such. Inside the block each reaches only the first stage of its synchronizer, within the one-cycle bound that sign-off holds (the delays are in each ``reports/models.txt``), and their model arcs are not to be used.
* ``scan_en`` and ``scan_mode`` are held at 0 and have no arcs. Scan is timed with the netlist, the SPEF and ``occ_shift.sdc``.
* The register port's crossings run between registers inside the block and have no arc.

The model check times both sides in OpenSTA, as sign-off does, under the constraints in ``flow/chip_ports.sdc``: the two clocks at their ports with no latency, the port budgets of the specification counted from those clocks (ingest 400 ps, label output 500 ps, register port 4.5 ns, the scan ports with their clock's budget), every input at 20 ps and the stated output loads.
Slacks under these constraints count from the clock at the block's port, so an output path shows the block's whole insertion, and the real margin at the chip depends on the chip's own tree to this port and to its registers.

The variation margin is the flat slack without derates less the flat slack with the sign-off derates (5% on cells and wires, 10% on the SRAMs), in ps.
Each entry gives setup at SS and then hold at FF, and an output shows both.

.. include:: port_margins.rst

Mode constraints
----------------

Each SDC is written from a session that read that mode's committed constraints on the final database, with the clock tree built, the parasitics loaded and SS and FF loaded together.
The port budgets therefore count from a reference pin, the register nearest the mean clock arrival at both corners, and the file sources nothing.
Sign-off reads the same constraints one corner at a time and may pick another register near the mean at each corner.
The driving cells name no library, so each file also reads with one corner's libraries alone.
The layout itself leaves ``scan_en`` free under a setup false path, so that the shift paths get hold repair too, and no hand-off file is written with that setting.
The hand-off target fails if an SDC sources another file, if ``occ_func.sdc`` does not hold ``scan_en`` at 0 or if it has an exception on ``scan_en``.

What was not checked
--------------------

* There is no model at TT and none of shift mode, and the model check runs at one input transition only.
* The SRAMs have typical timing views only. They carry a 10% derate at every corner, so slack on paths through them is an estimate, and their power, and with it the IR drop, is an estimate too.
* IR drop is static and assumes ideal supplies at the block's M9 pins, so the SoC's own 0.5% must be shown at the top.
* The own checks read the DEF, netlist and SPEF, not the GDS. The GDS is tied to the DEF by sign-off, which judges both.
* The abstract check compares the LEF with the DEF, not with the GDS, and does not judge whether a chip router reaches each pin.
