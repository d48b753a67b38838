===========================
Cerveteri-OCC specification
===========================

Cerveteri-OCC is the occlusion classifier of an 8K frame-rate converter.
For every 4x4 block of a frame it decides whether the block is visible in both frames, covered, uncovered or unreliable (labels 0 to 3).
The motion estimator supplies four 10-bit match errors and a forward and a backward motion vector per block.
The block turns the vector differences between neighbours into edge weights, relaxes the labels of a tile of 64 by 16 blocks with a few raster-order passes, and streams the final labels to the interpolator.

The block is one flat ASAP7 design with one functional clock of 1.0 GHz, eleven SRAMs and about 49,000 cells (48,915 at synthesis).
Ports, beat formats, registers and the outcome of requests that meet on one resource are given in *Cerveteri-OCC ports and registers*.
Numbers marked as estimates come from the first plan and are replaced as synthesis and layout runs give them.

Function
========

Tiles and frames
----------------

A tile is 64 columns by 16 rows of blocks.
A frame is W tiles wide (1 to 32) and H block rows high (1 to 2,047), so it has ceil(H/16) tile rows.
The last tile row holds the remaining H - 16 * (ceil(H/16) - 1) rows.
At 8K (W = 30, H = 1,080) that is 67 full tile rows and one of 8 rows.
Rows past the frame height do not exist. They are not loaded, take no part in any cost and are not output.

Tiles do not interact left and right.
Column 0 has no left neighbour and column 63 has no right neighbour.
Vertically, row 0 of a tile sees row 15 of the tile directly above it in the same frame columns, except in the first tile row of a frame.

Edge weights
------------

The distance between blocks A and B is the sum of the four absolute differences of their vector components (forward x and y, backward x and y)::

    d = |fxA - fxB| + |fyA - fyB| + |bxA - bxB| + |byA - byB|      (0 to 2,044)
    w = CURVE[min(15, d >> CURVE_SHIFT)]                             (6 bits)

Block (r, c) of a tile has four weights:

* ``w_up`` is the weight to (r-1, c). For r = 0 it is the weight to row 15 of the tile above, and 0 in the first tile row of a frame.
* ``w_left`` is the weight to (r, c-1), and 0 at c = 0.
* ``w_right`` is ``w_left`` of (r, c+1), and 0 at c = 63.
* ``w_down`` is ``w_up`` of (r+1, c), and 0 on the last present row.

Labels
------

The initial label of a block is the label with the smallest match error D[l], ties going to the lowest label.

The cost of label l is::

    Cost(l) = D[l] + w_up * P[l][U] + w_left * P[l][L] + w_right * P[l][R] + w_down * P[l][Dn]

P is the programmable 4x4 penalty table of 4-bit entries, indexed by the block's own label and the neighbour's label.
U, L, R and Dn are the neighbours' current labels.
A neighbour with weight 0 adds nothing, whatever its label.
The largest cost is 1,023 + 4 * 63 * 15 = 4,803, so costs are kept at 13 bits and never clipped.
Row 0's up label is the initial label of the block above, and it stays fixed for the whole tile.

A pass updates each present block once, in raster order and in place.
Up and left neighbours already carry this pass's labels, while right and down neighbours still carry the previous pass's (the initial labels in the first pass).
The new label is the one with the smallest cost, ties going to the lowest label.
The hardware must match this plain sequential sweep exactly.
A tile runs 1 to 12 passes and is then output.

In the ECO revision, CONTROL.TIE_PREVIOUS = 1 changes the tie rule.
A block keeps its label from before the update when that label's cost equals the minimum, and otherwise the lowest label with the minimum cost wins.
With the bit at 0 the ECO revision behaves exactly like the base.

The Python model in ``model/`` implements this section bit for bit, together with framing, dropped tiles and the configuration commit, and writes the expected outputs that the testbench reads.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``occ_ingest``
     - Input stream and framing, vector distances, weight curve, initial labels, above labels, cost words
   * - ``occ_cost_banks``
     - Eight 256x64 single-port banks, write steering, bank read mux and its output register
   * - ``occ_lane`` (x LANES)
     - The label update, one block per cycle
   * - ``occ_label_plane``
     - 1R1W 64x64 store of both tiles' labels and its port arbitration
   * - ``occ_sequencer``
     - Tile buffer ownership, pass count, swap, hand-over to the output
   * - ``occ_output``
     - Output stream
   * - ``occ_regs``
     - Register port handshake, crossing into ``clk_core``, register file
   * - Wrappers
     - Every SRAM, clock gate, synchronizer and reset synchronizer sits in a wrapper module of its own

Cost words
----------

The ingest packs one 64-bit cost word per block.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Note
   * - [63:58]
     - ``w_down``
     - Written only in held-back rows, 0 elsewhere
   * - [57:52]
     - ``w_right``
     -
   * - [51:46]
     - ``w_left``
     -
   * - [45:40]
     - ``w_up``
     -
   * - [39:0]
     - D3, D2, D1, D0
     - 10 bits each, D0 lowest

Row r of tile buffer b sits in bank 4b + (r mod 4) at address (r div 4) * 64 + c.
Banks 0 to 3 hold one buffer and banks 4 to 7 the other.
The lanes always work on consecutive rows, so they read different banks, one word each per cycle.

* ``w_right`` is the next block's ``w_left``, so word (r, c) is written when beat (r, c+1) arrives.
  Column 63's right weight is 0, and its word is written one clock after its beat whether or not another beat follows.
* ``w_down`` is the ``w_up`` of the block below.
  Lanes 0 to LANES-2 take it from the word that the next lane reads for the block below one cycle later.
  The last lane's row below belongs to lane 0's next row, which lane 0 reads about 64 cycles later, and that bank has no spare read cycle.
  The ingest therefore holds back the words of rows LANES-1, 2*LANES-1 and so on, except the last present row, fills in ``w_down`` when the row below arrives, and writes them on a second write channel.
  The two channels always address consecutive rows and therefore different banks.

Ingest memories
---------------

* The previous-row store (1R1W 64x64) holds the previous row's vectors (36 bits), or after a held-back row that row's partial cost words (58 bits).
  A beat reads its column, and its own entry is written some cycles later, behind the reads, so that a read and a write in one cycle always address different columns.
* The above-row store (2048x39, single port) holds one entry per frame column (address tile * 64 + c).
  Held-back rows write their vectors there, and row 15 writes its vectors with its initial label (bit 38 is spare).
  Row 0 reads the entry of the tile above, and the row after a held-back row reads that row's vectors.
  At LANES = 2 every row uses it, odd rows writing and even rows reading.
* Each memory sees at most one read and one write per beat, and the 2048x39 at most one access.
* At row 0 the above row's initial labels go into a 128-bit register that belongs to the tile buffer being loaded, and lane 0 uses them as row 0's up labels in all passes.

Lanes and the label plane
-------------------------

Lane k owns rows k, k+LANES, k+2*LANES and so on, and runs one block behind lane k-1.
Each lane keeps its current row in a circulating 64-label row register, so the block's own old label, its right neighbour's and the next row's sit at fixed taps.
The register turns over one 32-label word at a time.
A word is written back to the label plane as soon as its last label is final, and that half is reloaded with the lane's next row about 25 cycles before it is needed.

* Lane k takes its down neighbours' old labels from lane k+1's row register.
* The last lane has a down-row register, loaded from the plane with the next row group's first row.
* Lane 0 has an up-row register holding the previous group's last row with its new labels.
  It is either loaded from the plane or captured from the last lane's outputs, and both are cycle-exact.

The label plane holds 32 words per tile buffer, two per row, at word address {buffer, row, half}.
Per pass of 256 cycles at four lanes the lanes make about 44 reads and 32 writes, in bursts of at most four.
The ingest adds 32 writes of initial labels per tile and the output 32 reads, so each port stays under a third busy.

Tile buffers
------------

A tile buffer swaps when its tile has finished relaxing and the other buffer has finished loading.
A frame's last tile relaxes as soon as it is loaded, even when the source then goes idle.
Passes and the penalty table travel with each tile, so a tile relaxes with the settings of its frame while the next frame loads with another set.

The recurrence
==============

Each new label must reach the next block in its lane and the block below in the next lane on the following cycle.
Without that a pass no longer follows the sequential sweep, so the update cannot be pipelined through the labels.
Only a small selection depends on those two fresh labels, and everything else is precomputed.

* Four cycles or more ahead, each lane forms the partial cost of each label from the data terms and the old right and down labels.
* It adds the up and left terms for all 16 combinations of up and left label, and takes the 16 argmins.
* The last stage selects one of the 16 two-bit results with the fresh up label and the fresh left label, and registers it.
  The up label comes from the previous lane's output of the previous cycle (lane 0 uses its up-row register, or the above labels in row 0).
  The left label is the lane's own output of the previous cycle.

The loop is then one flop, two levels of 4:1 mux and a short wire to the next lane.
The rest is pipelined at one 13-bit add or one 13-bit compare and select per stage.
The cost-bank read adds 218 ps (typical view) plus the bank mux, so the bank data is registered right after the mux, and a lane sees its data two cycles after the request.

Compare and select
------------------

Each argmin is a tree of two-input compare-select nodes, label 0 against 1 and 2 against 3, then a root between the two winners.
A node has only a less-than output and takes the right input when it is strictly smaller, so ties go to the lower label.
The less-than is the carry out of left + ~right, whose carry-in the base ties to 0.
Synthesis keeps ``occ_compare_select`` as a separate module, because the ECO edits it.

The ECO feeds the tie preference in as that carry-in.
With a carry-in of 1 the node takes the right input on a tie, and the AND at the lowest bit of the carry chain becomes a majority gate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Node
     - Carry-in with TIE_PREVIOUS = 1
   * - 0 against 1
     - Previous label is 1
   * - 2 against 3
     - Previous label is 3
   * - Root
     - Previous label is the winner of the 2 against 3 node

The enable is one static register bit.
The block's own old label sits in the row register only in the cycle of its cost-bank read, seven to eight cycles before the argmin stages, so the ECO carries it down a 2-bit delay line in each lane.
The base node already builds its less-than with a majority gate at the lowest bit, so the ECO only drives the carry-in.
A trial on the base netlist counted 275 cells (59 of them flops) against the 500 that the ECO may add or move, and the edited netlist was proved equal to the patched RTL (run record *Trial of the tie-break ECO*).
The ECO must therefore be an edit of the frozen netlist and database: synthesizing the patched RTL afresh moves about 10,000 cells.

Throughput
==========

A pass takes 16 * 64 / LANES cycles (256 at four lanes).
Passes follow back to back, because a pass's first row needs only the previous pass's second row.
A tile of P passes then takes P * 16 * 64 / LANES cycles plus LANES plus the pipeline depth, which at four lanes and four passes is 1,040 cycles, as the testbench's workload run measures (``FIGURE tile_cycles``).
The ingest of the next tile (1,024 beats) runs underneath, so at four lanes and fewer than four passes the input rate sets the tile time.

8K at 120 frames/s is 1,920 x 1,080 blocks, 2,073,600 blocks per frame and 0.25 G blocks/s.
A frame of 2,010 full tiles and 30 half tiles takes 2,040 tile times, because a pass runs its full length whatever the number of present rows, so 120 frames/s allows about 4,085 cycles per tile.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - LANES
     - Passes
     - Cycles per tile
     - G blocks/s
     - 8K frames/s
   * - 4
     - 4
     - 1,060
     - 0.97
     - 462
   * - 4
     - 8
     - 2,084
     - 0.49
     - 235
   * - 4
     - 12
     - 3,108
     - 0.33
     - 158
   * - 2
     - 7
     - 3,620
     - 0.28
     - 135
   * - 2
     - 8
     - 4,132
     - 0.25
     - 118.6

The table assumes about 36 cycles of lane stagger and pipeline per tile, which the workload run replaces with its measured ``FIGURE tile_cycles``.
The specification's throughput limit is 1,100 cycles per tile at four passes. At another lane count the measured cycles are scaled by LANES / 4 before the comparison.
On these estimates, eight passes at two lanes miss 120 frames/s by about 1% and seven passes meet it.

Clocks and resets
=================

Clock domains
-------------

``clk_core`` (1.0 GHz) clocks everything except the register port's ``clk_reg`` side.
``clk_reg`` (100 MHz) is asynchronous to it.
The register file itself is on ``clk_core``.

The register port crosses as a four-phase handshake:

* ``reg_write``, ``reg_addr`` and ``reg_wdata`` are captured in ``clk_reg`` flops while the request is up, and the core reads them only behind the synchronized request.
* Request and acknowledge each pass a two-flop synchronizer (``occ_sync_bit``).
* Read data is held in a ``clk_core`` register and captured by ``clk_reg`` flops behind the synchronized acknowledge.

All crossings, including the raw reset inputs, are bounded by a maximum delay of 1.0 ns that ignores clock latency, with hold removed.

Reset synchronizers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Signal
     - From
     - Into
     - Resets
   * - ``core_reset_n``
     - ``rst_core_n``
     - ``clk_core``
     - Every functional ``clk_core`` flop, the register file
   * - ``reg_reset_n``
     - ``rst_reg_n``
     - ``clk_reg``
     - The ``clk_reg`` side of the register handshake
   * - ``reg_reset_core_n``
     - ``rst_reg_n``
     - ``clk_core``
     - The core side of the handshake (request synchronizer, acknowledge, read-data hold)

Each synchronizer is two flops whose D input is the port level, so it synchronizes assertion as well as release.
Running logic therefore sees a reset change only at a clock edge of its domain.
The synchronized reset asserts 2 to 3 cycles after the port falls and releases 2 to 3 cycles after it rises.
In scan mode the raw port replaces the synchronizer output.

Functional flops use the synchronized reset synchronously, because ASAP7 scan flops have no asynchronous reset.
Datapath flops whose contents are qualified by a valid bit have no reset.
The same synchronized signal forces ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` low, so no port transfers while the logic behind it is in reset.

Clock gates sit behind ``occ_clock_gate``, one per lane, one for the ingest datapath and one for the output unit.
Each gate's enable is its functional enable or ``~core_reset_n``, and its test enable is ``scan_mode``.
The gate's latch passes the forced enable in the low phase of the cycle in which the reset asserts, so gated flops are reset on the same edge as the others.

Minimum reset lengths
---------------------

Both clocks must run during a reset, and either reset may be asserted alone, or both together, at any time.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Minimum low time
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles

The rule behind both figures is that a reset must have reached every flop it feeds before the port rises.
The first clock edge after the port falls comes within one cycle, the synchronizer output falls on the second or third edge, and the flops take the reset on the edge after that.
Each flop is therefore reset within four cycles of its clock after the fall, which sets the minimum.
Each side releases at least two cycles after the rise, so no part of the block leaves reset while another part has not yet entered it.

For ``rst_reg_n`` this matters in both domains.
When the core side comes out of reset, the ``clk_reg`` request flop is already clear, so the core never takes a stale request.
When the ``clk_reg`` side comes out, the core's acknowledge is already clear, so ``reg_ack`` never rises for a dropped request.
A port may still complete a transfer in the 2 to 3 cycles before its synchronized reset asserts, and that transfer belongs to the traffic that the reset drops.

Scan
----

The block has full scan in eight chains.
Chain 7 holds exactly the ``clk_reg`` flops, and the ``clk_core`` flops are balanced over chains 0 to 6.
Shift runs both clocks at 100 MHz with ``scan_en`` and ``scan_mode`` high.
Flops are swapped for scan flops after the floorplan and stitched by location after a first global placement.
No chain ends on the first stage of a synchronizer.
ASAP7's scan flop has only an inverted output, so chains invert between stages.

Floorplan
=========

Macro and core area
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 26 17 17

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Total (um2)
   * - ``fakeram_256x64`` (cost banks)
     - 8
     - 16.72 x 42.0
     - 702
     - 5,618
   * - ``fakeram7_2048x39`` (above-row store)
     - 1
     - 20.33 x 166.6
     - 3,387
     - 3,387
   * - ``fakeregfile_64x64`` (previous-row store, label plane)
     - 2
     - 8.36 x 28.0
     - 234
     - 468
   * - All macros
     - 11
     -
     -
     - 9,473

The outline is sized from the cells and macros of the RTL-freeze synthesis (commit d90d62b) at 52% starting utilization, counted as (cells + macros) / core area.
The die is what chip integration places, so the die is the 2:1 rectangle, and the core is the die less a 2.16 um margin on every side.
The die width is a multiple of 0.27 um, so that the core's width is a whole number of 0.054 um sites and its height a whole number of 0.27 um rows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Standard cells
     - 7,906 um2 for 48,709 cells, with every flop counted at the size of its scan twin
   * - Macros
     - 9,473 um2
   * - Core area at 52%
     - (7,906 + 9,473) / 0.52 = 33,421 um2
   * - Die width W
     - (W - 4.32) x (2W - 4.32) = 33,421 gives W = 132.51 um, rounded up to the 0.27 um grid: 132.57 um
   * - Die outline, 2:1
     - 132.57 x 265.14 um (35,150 um2)
   * - Core outline
     - 128.25 x 260.82 um (33,450 um2)
   * - Macro share of the core
     - 28%
   * - Starting utilization
     - 51.95%

The die and core are frozen as numbers in the floorplan settings, so that a new synthesis or tool version cannot move the outline, the pins, the macros or the ECO's frozen start.
The floorplan prints the starting utilization of the netlist that it reads, and the outline checks hold it within 0.5 point of 52% and the die to exactly 2:1.
The die stands taller than wide because the 2048x39 is 166.6 um tall.
The fakerams have all signal pins on their left edge in M4, and their supply stripes run horizontally in M4.
Rotating them would turn those stripes parallel to the block's M5 straps, so the macros are not rotated, and R0 and MY are used to face their pins west or east.

Placement
---------

The floorplan follows the data flow:

* West: the 2048x39 flush with the core edge in the upper part, in MY so that its pins face east.
  The ``s_axis_*`` pins sit on the west edge below it, with the ingest logic and the previous-row store beside them.
* Centre: the cost banks in four rows, one per lane, in two columns.
  Bank k (MY, pins east) in the west column and bank k+4 (R0, pins west) in the east column face each other across the lane channel, 54 um wide, and lane k sits between them.
  The lane rows are stacked in lane order so that each lane's labels reach the next lane's row.
* East: the east bank column flush with the core edge, and the label plane under it, also flush east, with its pins facing the lanes.
  The output logic and the ``m_axis_*`` pins sit beside it.
* South: the register block above the register port, ``clk_reg``, reset and scan pins.
  The ``clk_core`` pin is at the south-west corner.

The plan first put the label plane east of the banks at lane height, which would have left a lane channel of only about 20 um.
Under the east bank column it costs the label words a longer wire and leaves the lanes their 54 um.
The four bank rows take about 180 um of the 259 um height and leave about 77 um in the south, where the placer puts the register block, the output and part of the lower lanes.

The fakeram views ask for 50 ps of hold on each input, so a halo on each macro's pin edge leaves room for about five hold buffers per input pin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Edge
     - Ports
     - Pins
     - Span and pitch
   * - West
     - ``s_axis_*``
     - 132
     - About 70 um below the 2048x39, about 0.5 um a pin on M4 and M6
   * - East
     - ``m_axis_*``
     - 68
     - Beside the output logic, on M4 and M6
   * - South
     - ``reg_*``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_*``
     - 96
     - 122 um, about 1.2 um a pin on M5 and M7
   * - South-west corner
     - ``clk_core``
     - 1
     -

Signals use M1 to M7 (routing on M2 to M7), and M8 and M9 carry only power.

Clock tree
----------

``clk_core`` enters at the south-west corner next to the chip's clock generator, far from the lanes.
A trunk runs from the pin to one buffer at the centroid of the six clock gates, at the foot of the lane rows, and feeds a balanced tree.
The path from the pin to the farthest leaf is about 390 um (129 + 259 um of core plus detours).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Figure
     - Limit
   * - Insertion, LVT buffers
     - About 285 ps (estimate)
     - 350 ps
   * - Insertion, RVT buffers
     - About 370 ps (estimate)
     - 350 ps
   * - Insertion at SS with 5% OCV, built tree
     - 296 ps at most (own clock script, commit 7ad1f38)
     - 350 ps
   * - Skew at SS, built tree
     - 53 ps at most (own clock script, commit 7ad1f38)
     - 80 ps

The tree is built from LVT buffers because RVT would miss the insertion limit, and LVT leaves about 55 ps of margin.
The limits apply at all corners, and the slow corner binds insertion.
The SRAM clock pins hang on the register tree rather than on a separate macro tree, so that the banks' read data and the registers that take it share one arrival.
Skew counts most on the lane-to-lane recurrence, a short path with little hold margin, so the four lanes are kept under neighbouring branches of the tree.
Insertion and skew are measured at each corner by a project script after the tree is built.

Power and IR drop
=================

The grid has M1 and M2 rails, M5 and M6 straps, and M7 to connect to M8 and M9, which carry only power and form the block's supply pins (VDD and VSS).
The macros are reached by M5 straps over their M4 supply stripes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Power (mW)
     - Note
   * - 8 x 256x64 at 2.5 mW
     - 20.0
     - Specification
   * - 2048x39
     - 3.0
     - Specification
   * - 2 x 64x64 at 1.5 mW
     - 3.0
     - Specification
   * - Logic and clock tree
     - 27.4
     - Workload run, sign-off of commit 7ad1f38 (base)
   * - SRAMs as the sign-off tool counts them
     - 62.5
     - The figures above plus the SRAM views' own internal power
   * - Total
     - 89.9
     - About 128 mA at 0.7 V

The specification allows a static drop of 3% per rail, and the drops of the block and the level above add.
It is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the supply path
     - Share
     - At 0.7 V
   * - Block grid, from its M9 straps to the cells and macros
     - 2.5%
     - 17.5 mV
   * - SoC grid and bumps, down to the block's M9 straps
     - 0.5%
     - 3.5 mV

The block's part is measured by sign-off at the workload's power with the macro figures above, fed at the block's M9 straps.
It read 2.04% (14.3 mV) on VSS and 1.87% on VDD in the sign-off of commit 7ad1f38, so the block keeps a little margin within its share.
The SoC must hold its own drop to the block's straps to 0.5%, which means bumps directly over the block or a wide M9 joint along its edge.

Implementation
==============

The flow is flat.
Synthesis runs at the slow corner with LVT, RVT and SLVT cells, holding SLVT to at most 28% of cells, keeping registers as written and ``occ_compare_select`` as a separate module.
The layout stages (floorplan, scan swap, power grid, placement, scan stitch, clock tree, timing repair, routing) each save a database.
The ECO is a script on the frozen database, with its RTL change kept as a patch.
Which tool runs each step is listed in ``tools/``.

Timing targets are setup at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty.
The SRAMs have only a typical view, so they carry a 10% derate, and figures that rest on their timing are estimates.

Speed grade 1.2 GHz
===================

The 1.2 GHz grade is the released block laid out for a ``clk_core`` period of 0.833 ns.
It runs the same RTL, so it behaves cycle for cycle like the 1.0 GHz grade and passes the same testbench with the same cycle figures.
The sections above hold for it except where this section says otherwise.

Why 1.2 GHz
-----------

8K at 240 frames/s is 2,073,600 x 240 blocks/s, or 0.50 G blocks/s.
At four lanes an 8-pass tile takes about 2,064 cycles, the measured 1,040 cycles of a 4-pass tile plus four passes of 256.
A pass runs its full 256 cycles whatever the number of present rows, so the 30 short tiles of the last tile row cost as much as full ones and an 8K frame takes 2,040 tile times.
At 240 frames/s a tile may then take 1 / (240 x 2,040) = 2.04 us.

=========  ======================  ======================  ===============================  ===========
Clock      Cycles per 8-pass tile  G blocks/s, full tiles  Cycles per tile at 240 frames/s  8K frames/s
=========  ======================  ======================  ===============================  ===========
1.0 GHz    2,064                   0.496                   2,042                            237.5
1.2 GHz    2,064                   0.595                   2,451                            285
=========  ======================  ======================  ===============================  ===========

At 1.0 GHz eight passes miss 240 frames/s by 22 cycles a tile, and at 1.2 GHz they meet it with 19% to spare.

Targets
-------

========================================  =====================================================  ==========================
Target                                    1.0 GHz grade                                          1.2 GHz grade
========================================  =====================================================  ==========================
``clk_core`` in ``func``                  1.000 ns                                               0.833 ns
``clk_reg`` and scan shift                100 MHz                                                Unchanged
Uncertainty and OCV                       30 ps setup at SS with 5% OCV, 8 ps hold at SS and FF  Unchanged
Port budgets from the mean clock arrival  Ingest 400 ps, output 500 ps, register port 4.5 ns     Unchanged in absolute time
Crossings and asynchronous inputs         1.0 ns                                                 0.8 ns
Clock insertion, skew, slew at TT         350 ps, 80 ps, 60 ps                                   Unchanged
SLVT share                                At most 28% of cells                                   Unchanged
Die and pins                              132.57 x 265.14 um, pins as released                   Unchanged
Signal layers                             M1 to M7                                               Unchanged
4-pass tile at four lanes                 At most 1,100 cycles                                   Unchanged
Static IR drop, block share per rail      2.5%                                                   2.4%
========================================  =====================================================  ==========================

The port budgets leave the block 433 ps of the cycle behind an input and 333 ps ahead of an output, before uncertainty.
The grade is a drop-in replacement with every pin at the same place on the same layer, and sign-off of ``occ_1200`` compares its die and pins with the routed ``occ``.
Macros, power grid and clock tree inside the outline may move.
The ECO keeps the released rules, with the SRAM placement, pins and clock tree of ``occ_1200`` frozen.

Closing timing
--------------

The shorter period takes 167 ps from every path.
The release's worst base path, the ingest's initial-label argmin (18 cells from one beat's data terms to ``stage1_label``), had +110 ps and drops to about -57 ps.
The ingest's vector-distance cone read +76 ps before the outline was fixed (about -91 ps), and the ECO's worst path had +100 ps (about -66 ps).
Each failing cone (ingest argmin, vector distance and curve, bank read, recurrence, ECO decode) is named in the run record, and the cones are closed in this order:

* Synthesis and repair aim at 0.833 ns with LVT first and SLVT only where a path still needs it.
  Synthesis of the release maps 95% of cells to RVT and the layout holds 2.5% SLVT, and the argmin cone's 13 RVT cells carry about 525 ps, of which LVT saves about a fifth (about 105 ps against the 57 ps missing).
* Each lane's argmin stage is placed next to its own row register and the next lane's, to keep the label wire to the lane below short.
* The ECO's slow net is the old-label decode (``tie_labels`` through a NOR2 of fanout 16 to the carry-in), not the enable, which acts cycles earlier at the delay line's input.
  The 1.2 GHz ECO splits the decode per argmin tree and builds its cells on that path in faster Vt, within the 500 cells, and is tried on ``occ_1200`` before that layout is frozen for it.
* The RTL changes only for a path that the steps above cannot close.
  Outside the recurrence a change may add a pipeline stage where *Cerveteri-OCC ports and registers* leaves the latency free, and inside it the update stays cycle-exact.

Layout of the grade
-------------------

The grade's settings (``flow/settings_1200.tcl``) differ from the released ones in four places.

* Pins. Every signal pin is placed from ``flow/pins_released.tcl``, which ``scripts/pin_placement.py`` writes from the released layout, because the pin placer follows the netlist and moved 210 pins on the first try.
* Grid. The label plane and the east bank column lie east of the last M9 strap of either rail, so their current runs sideways on M8 and M7. The M8 pitch is halved over the whole core, since M8 carries no signals, and one M7 pair is added east of the last M9 straps.
* Setup margin. Repair keeps 40 ps of setup margin after the tree and 20 ps at placement, where the released flow keeps 10 and 0, so that extraction and the ECO find room.
* Hold margin. Repair keeps 20 ps of hold margin instead of 10 ps, because detailed routing and extraction took 6 to 7 ps of the margin and left ``scan_in[7]`` at 3.9 ps at FF in the released layout.

Both grades run the tie-break ECO script ``eco/eco.tcl``, which finds each carry-in gate through its tie cell, because synthesis names that gate differently in each grade.
The grade's choices are set in the section *TIE-BREAK ECO* of ``flow/settings_1200.tcl``: it builds the split decode in LVT, hands out chain places by a minimum-cost flow over the added wire and pads short hold paths at the new flops (run record *Speed grade 1.2 GHz*).
With the released settings the script rebuilds the released ``occ_eco`` database bit for bit.

Power and IR share
------------------

The specification's SRAM power scales with the clock to 3.0 mW per 256x64, 3.6 mW for the 2048x39 and 1.8 mW per 64x64.

======================================  ============  ================
Load                                    1.0 GHz (mW)  1.2 GHz (mW)
======================================  ============  ================
8 x 256x64                              20.0          24.0
2048x39                                 3.0           3.6
2 x 64x64                               3.0           3.6
SRAMs, specification                    26.0          31.2
Logic and clock tree, workload run      27.4          33.5
SRAMs as the sign-off tool counts them  62.5          74.7
Total                                   89.9          108.2
======================================  ============  ================

The 1.2 GHz figures come from the sign-off of commit 744bdac and are estimates, because the SRAMs have typical views only.
The logic power rises by about a fifth with the clock, and extra SLVT cells add leakage, so both are reported at each grade (README, targets table).

The SoC's drop comes from the block's current through the SoC grid and bumps.
Its 0.5% was set at about 128 mA and grows to about 0.6% at about 154 mA (estimate), so the block's share at 1.2 GHz is 2.4% per rail.
The released 2.04% on VSS scales to about 2.45%, or 2.7% from the 2.26% of an earlier layout of the same netlist.
The 1.2 GHz grid therefore adds straps near the label plane, where the worst drop sat, and aims at about 2.2%.
Sign-off holds the block to the specification's 3% per rail, so the 2.4% share is checked against its IR report in the README's targets table.
``occ_1200`` reads 1.41% on VDD and 1.53% on VSS in the sign-off of commit 744bdac, both at the label plane, so the block keeps 0.87 points of margin within its 2.4% share.

Crossings and resets
--------------------

The minimum reset length of 4 core cycles (section Minimum reset lengths) counts from the port's fall and assumes that the fall reaches the first synchronizer stage within one core cycle.
The released bound of 1.0 ns is 1.2 cycles at 0.833 ns.
A fall that takes that long is caught one edge later, and a reset of minimum length could then rise before the last flops have taken it.
The grade bounds the raw reset inputs and the register-port crossings at 0.8 ns, inside one core cycle, and keeps the minimum at 4 cycles (3.33 ns).
The testbench runs every test, the minimum-reset test included, at a core period of 0.833 ns for the grade.

Levels and builds
-----------------

==================  =======  ===========================================  ==============================
Level               Clock    Built from                                   Sign-off configuration
==================  =======  ===========================================  ==============================
``occ``             1.0 GHz  Released RTL, settings and constraints       ``signoff/occ.toml``
``occ_eco``         1.0 GHz  Tie-break ECO on the routed ``occ``          ``signoff/occ_eco.toml``
``occ_1200``        1.2 GHz  Released RTL, the grade's own settings       ``signoff/occ_1200.toml``
``occ_eco_1200``    1.2 GHz  Tie-break ECO on the routed ``occ_1200``     ``signoff/occ_eco_1200.toml``
==================  =======  ===========================================  ==============================

The four levels build from one checkout, each in a folder of its own under ``build/``, and ``make signoff`` rebuilds all of them.
The released RTL stays unchanged, because the ECO script edits the base netlist cell by cell and any RTL edit re-maps the whole block (run record *Trial of the tie-break ECO*).
One ECO script serves both grades, with each grade's choices in its settings file.
The grade's settings are in ``flow/settings_1200.tcl``, read after ``flow/settings.tcl``.
``constraints/occ_1200_func.sdc`` and ``constraints/occ_1200_shift.sdc`` set the core period and the 0.8 ns bound and then read the released constraints.
An RTL change for the grade, if one is ever needed, is a patch applied to a copy of the RTL for the two 1.2 GHz levels only, with the tie-break patch after it.

Spare cells and the metal-only change
=====================================

Both bases carry spare cells, so that a change found after the base-layer masks are made needs new metal masks only.
One metal-only change, TILE_DROPPED, on both shipping revisions of the 1.0 GHz grade shows that they serve.

Spare mix and placement
-----------------------

A cluster holds the gates that control changes are made of, with its inputs on tie cells and its outputs open:

* two each of NAND2 and NOR2, one each of AND2, OR2, NAND3, NOR3, AND3, OR3, AO22, OA22 and XOR2, and two inverters,
* a BUFx8 and an INVx8, since a metal change cannot resize a weak driver on a long net,
* one scan flop of the design's type (SDFHx1), with its D tied and its scan enable on ``scan_en``.

Clusters at the register block and the ingest take a larger mix, set from the trial below so that they hold that change twice: four NOR2, three each of NAND2, OR2, AND3 and NOR3, two each of AND2, NAND3 and INVx1, and one each of the rest.
Each row of six gates has its own tie cell, which keeps every tie net short.

``flow/spares.tcl`` places the clusters after global placement and before the scan stitch and the tree.
It finds the units by the first level of the instance hierarchy and their registers by query, and places sites greedily, each where it brings the most uncovered registers within reach:

==========================================  ==========
Registers or cells                          Reach
==========================================  ==========
Register block, ingest, sequencer, output   20 um
Each lane, counting its own sites only      30 um
Every cell                                  35 um
==========================================  ==========

A lane counts only its own sites, so that every lane channel has clusters whose flop is on the lane's branch.
The 35 um reach over every cell at placement keeps the tree and repair buffers added later within about 40 um of a cluster.

Each spare flop hangs on its unit's clock branch (the lane's, ingest's or output's clock gate, or the ungated tree for the register block and the sequencer), and two more at the register block sit on ``clk_reg`` near the port's registers.
The tree builder balances them with the design's flops, and the scan stitch puts them into the chains of their clock, which stay balanced.
Spare gates and their tie cells are dont_touch, so repair and the tie-break ECO leave them alone, and the flops are not, because the tree builder stops on a dont_touch flop.
``make spare-report`` lists every cluster, the farthest register of each unit and the farthest cell from a cluster, and each spare flop's branch, leaf and chain.

The change
----------

TILE_DROPPED (STATUS[2]) is set when the ingest drops a tile that has taken a beat and not its last, by a framing error or by a TUSER beat (section Dropped tiles of the interface specification).
In the RTL it is ``flush && tile_open`` in the ingest and a sticky flag in the register block, where a drop wins over the clearing write and a core reset over both.
INFO[11:8] becomes feature bits, so the base reads 0, the tie-break revision 1, ``occ_metal`` 2 and ``occ_eco_metal`` 3.
``eco/tile_dropped.patch`` applies to the released RTL and after the tie-break patch, and ``eco/tile_dropped_tests.patch`` to the bench.

The register block keeps no synchronized reset or access term as a net, so the change rebuilds them as the tie-break ECO did.
Mapped onto the spares (``eco/metal.tcl``) it takes 27 gates and one flop on the base:

* 8 for the reset and access terms,
* 5 for the STATUS decode and the clearing write,
* 3 at the ingest for the drop (a valid TUSER beat or the framing error's next state, while a tile is open),
* 3 for the flag's next state and the flop,
* 3 for the STATUS read, and 4 for the INFO read and 2 OR gates into the read register's next state.

On the tie-break revision the reset, access and INFO read terms already exist as nets of its ECO, and the script reuses them, so the change takes 15 gates and the flop there.

Metal-only layout
-----------------

The script works on the routed revision.
It picks the nearest free spare of each kind to the middle of the gate's drivers and loads, cuts the spare's tie connections and connects it, and no cell is added, removed, moved or resized.
A net that lost a pin loses its wires, and a net that only gained loads keeps them.
The router also moves other nets to make way, so the changed nets are routed in a scratch session from the DEF in which every other net is held as special wiring (``eco/metal_route.tcl``), on M2 to M4, and ``scripts/splice_nets.py`` puts their routing into the patched DEF.
A new branch can still join a changed net's own wire where that wire runs on M5 or above, by a via, so a few upper masks take one or two vias.
Sign-off's frozen check holds the base layers, the tree, the pins and the outline against the routed start, and each metal level lists the layers that its change leaves alone.
``scripts/wiring_diff.py`` compares start and revision net by net, and ``scripts/mask_layers.py`` lists the GDS layers that differ.

======================  =======  ================================================  ===================================
Level                   Clock    Built from                                        Sign-off configuration
======================  =======  ================================================  ===================================
``occ_metal``           1.0 GHz  TILE_DROPPED in metal on the routed ``occ``       ``signoff/occ_metal.toml``
``occ_eco_metal``       1.0 GHz  The same on the routed ``occ_eco``                ``signoff/occ_eco_metal.toml``
``occ_metal_1200``      1.2 GHz  The same on the routed ``occ_1200``               ``signoff/occ_metal_1200.toml``
``occ_eco_metal_1200``  1.2 GHz  The same on the routed ``occ_eco_1200``           ``signoff/occ_eco_metal_1200.toml``
======================  =======  ================================================  ===================================

The 1.2 GHz revisions were added in release 1.6 by the same script, with the grade's choices in ``flow/settings_1200_metal.tcl`` (section Metal change at 1.2 GHz).

Metal change at 1.2 GHz
-----------------------

At 0.833 ns ``occ_1200`` keeps +11.6 ps and ``occ_eco_1200`` +10.7 ps, and every load that a metal change adds lands on a path of the base, since no driver can be resized and no buffer added.
The change is therefore timed net by net before it is routed (``make occ_metal_1200``, ``reports/metal_timing_before.rpt``).
``eco/metal_estimate.tcl`` writes the patched netlist, the placement estimate of every net and the changed nets' pins; ``scripts/metal_parasitics.py`` keeps the start's extraction for every net and for the kept wiring of a changed net, and hangs each new pin from the net's nearest old pin by the estimator's signal wire over the Manhattan distance, while a new net or one that lost its wiring takes the estimate whole.
``eco/metal_timing.tcl`` then times, at SS with the sign-off constraints in both modes, each changed net's load, the start's worst slack through it, the slack that the same path keeps, and the worst slack with the change's new paths, and the three register-port crossings of the change into the flag and ``read_hold[2]`` and ``read_hold[9]``.
A tap is tight when its path keeps less than its own loss plus 25 ps, the largest gap between estimates and sign-off in the grade's cone table.
After sign-off, ``make metal-timing`` adds the routed revision's figures with sign-off's extraction.

A spare buffer cannot relieve a tight tap, since it stays in its cluster and its input is no smaller than the pin that it replaces, so none is used as a load isolator.
The grade's settings (``flow/settings_1200_metal.tcl``) take each read OR nearest its ``read_hold`` flop rather than amid its inputs, place STATUS's gate of word bits 4 and 5 by those two registers alone, and on the ECO revision read STATUS's zero bits 2, 4 and 5 from the tie-break's INFO term, which has the same zeros and 500 ps of slack.
All three settings are off at 1.0 GHz, so the released metal revisions keep their layouts.

Hold margin
-----------

Detailed routing and extraction take up to 9 ps of hold at FF from the global-route estimate, and the released 10 ps margin left 3.9 ps on ``scan_in[7]``.
Both grades now repair hold with 20 ps, which keeps every level above 10 ps at FF, at the cost of about 2,200 more hold buffers in the 1.0 GHz grade.

Two-lane derivative
===================

``occ_l2`` is the block at two lanes, with the tie-break rule (CONTROL.TIE_PREVIOUS) and STATUS.TILE_DROPPED designed in, on an outline of its own.
It serves a second TV line at 8K and 60 frames/s or 4K and 120 frames/s, which needs a quarter of the flagship's block rate.
It is a new product with its own masks and changes none of the six released levels.

Why two lanes
-------------

8K at 60 frames/s is 2,073,600 x 60 blocks/s, or 0.124 G blocks/s, and 4K at 120 frames/s is 0.062 G blocks/s.
At two lanes a pass takes 512 cycles, and the workload run measures a 4-pass tile at 2,062 cycles, within the specification's 1,100 cycles at four lanes scaled by LANES / 4 (2,200 cycles).
An 8-pass tile then takes about 2,062 + 4 x 512 = 4,110 cycles.

======  =================  ==========  ===================================
Passes  Cycles per tile    G blocks/s  8K frames/s (2,040 tile times each)
======  =================  ==========  ===================================
4       2,062 (measured)   0.50        238
8       4,110              0.25        119
12      6,158              0.17        80
======  =================  ==========  ===================================

Eight passes therefore fit 8K at 60 frames/s twice over.

Sources
-------

The derivative's sources are made in ``build/occ_l2/source/`` from the committed files by the tie-break and TILE_DROPPED patches and their test patches, in that order, and by one parameter change, ``LANES = 2`` in ``occ.sv`` (``flow/derivative.mk``).
The released sources stay as they are.
CONTROL.TIE_PREVIOUS resets to 0, so the derivative behaves as the base until software sets it, and INFO reads 0x302 (two lanes, feature bits 3).
The testbench is the released one with both test patches and the derivative's run list in ``designs/occ_l2.json``.
It reads the lane count from INFO, runs the same cases and compares the labels with the model's, which do not depend on the lane count because the update order is the raster order.
Synthesis runs at LANES 2 with the released script and constraints (``constraints/occ_l2_func.sdc`` reads ``constraints/occ_func.sdc``, since the derivative keeps every target of ``occ``).

Outline
-------

The outline comes from the derivative's first synthesis, counted as the floorplan counts it, at 52% starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Standard cells
     - 4,862.5 um2 for 30,277 cells, with the 7,290 flops at the size of their scan twin (2,657.6 um2)
   * - Macros
     - 9,473.1 um2, the same eleven
   * - Core area at 52%
     - (4,862.5 + 9,473.1) / 0.52 = 27,568 um2
   * - Die width W
     - (W - 4.32) x (2W - 4.32) = 27,568 gives W = 120.65 um, rounded up to the 0.27 um grid: 120.69 um
   * - Die outline, 2:1
     - 120.69 x 241.38 um (29,132 um2)
   * - Core outline
     - 116.37 x 237.06 um (27,587 um2)
   * - Macro share of the core
     - 34%
   * - Starting utilization
     - 51.97%

The die is set in ``flow/settings_l2.tcl``, read after ``flow/settings.tcl``, and the floorplan check holds the derivative to it, to 2:1 and to 52% within 0.5 point.

Floorplan and bank order
------------------------

The floorplan script and its rules are those of the released block.
At two lanes lane k reads banks k and k + 2 of each buffer, so the released stacking of bank i in row i mod 4 would put lane 0 in rows 0 and 2 and lane 1 in rows 1 and 3.
The bank-row order is therefore a setting, ``bank_row_order``, the released 0, 1, 2, 3 by default and 0, 2, 1, 3 for ``occ_l2``, with the lane count in ``lane_count``.

=====  ==============  ====
Row    Banks           Lane
=====  ==============  ====
0      0 and 4         0
1      2 and 6         0
2      1 and 5         1
3      3 and 7         1
=====  ==============  ====

Each lane's two bank rows are then adjacent, and the lanes meet in the middle of the channel.
Lane 0's new label goes to lane 1 in the next cycle across that boundary, and lane 1's label reaches lane 0 through lane 0's up-row delay line, with the down weights and labels taken across as well.
The floorplan prints each bank's row and lane, and the floorplan check fails a lane whose rows are not adjacent.
With the default order ``occ`` and ``occ_1200`` rebuild to byte-identical floorplan DEFs.

The lane channel is 42.5 um wide, against 54.4 um in the released block, and the four bank rows take 180 um of the 237 um core height.
The 2048x39 still fits the west edge unrotated, and the label plane sits under the east bank column.

Pins are placed as the released base's are, by the pin placer within edge regions clear of the edge macros, and the released pin file does not apply.

=================  ===============================  =====  ==========================================
Edge               Ports                            Pins   Span
=================  ===============================  =====  ==========================================
West               ``s_axis_*``                     132    7.2 to 38.5 um, under the previous-row store, on M4
East               ``m_axis_*``                     68     15.1 to 25.1 um, under the label plane, on M4
South              ``reg_*``, ``clk_reg``, resets,  96     7.2 to 118.4 um, on M5
                   ``scan_*``
South-west corner  ``clk_core``                     1      3.2 um from the corner, on M5
=================  ===============================  =====  ==========================================

The power grid, the clock tree from the south-west corner and the spare clusters follow the released rules on the new die, and the run record gives their figures.

Closure
-------

Hold is repaired where it is short, not by a blanket margin.
The 1.0 GHz base took 3,631 hold cells with a 20 ps margin over the whole design.
On the derivative's first layout with a 10 ps margin, detailed routing and extraction moved the median hold slack at FF by +0.07 ps, and took up to 7 ps on a few dozen ends that start at the register-port and scan inputs.
The derivative therefore repairs hold with 10 ps before routing, and after detailed routing it extracts the layout and gives more buffers only to the ends under 12 ps, which are then placed and routed alone (``flow/route_hold.tcl``).
``make hold-report`` lists the hold cells by unit and by cause beside ``occ``'s, and the ends that lost most between global route and the finished layout.

This routed repair, with its 12 ps target on the extracted layout and the ends listed before and after, is the method for every new layout from release 1.3 on.
The six released levels keep the 20 ps blanket margin, because their layouts are frozen.
The metal revisions are metal-only changes of the released bases, whose spare cells, placement and base layers must not move, and the tie-break ECOs were reproduced byte for byte on those bases, so a rebuild with another hold method would give new masks for every layer and a new layout to sign off for each of the six.
Their hold at FF already meets the 10 ps that the method aims to keep, from 11.8 to 15.3 ps in release 1.2.

Setup repair keeps 40 ps in hand and placement repair 20 ps, as in the 1.2 GHz grade.
With the released 10 ps the worst path was a lane's cost adder, a ripple chain of twelve RVT full adders with short wires, at +68 ps in sign-off, below the +75 to +100 ps expected from the tie-break decode and a first synthesis 52 ps short at two lanes.

Power revision of the 1.0 GHz block
===================================

``occ_lp`` is a second mask set of the 1.0 GHz block, drop-in for the released one, that spends less power on the workload.
It has the function of ``occ_eco_metal`` (the tie-break rule and STATUS.TILE_DROPPED designed in), the same ports, clocks, resets, modes, scan ports and eight chains, and the released die and pins.
INFO reads 0x304, as on ``occ_eco_metal``.
The seven released levels keep their RTL, layouts and figures.

Why
---

The released block draws 90.4 mW on the workload run (90.6 mW with both changes), and 62.5 mW of it is counted in the SRAMs: the specification's 26.0 mW plus 36.5 mW of the views' internal power.
Each SRAM view charges 2.69 mW for each clock pin at 1.0 GHz on every edge, whatever its chip enable.
On the workload the enables are high in only part of the cycles (cost banks 51.8%, the above-row store 38.8%, the previous-row store 77.7% for reads and 82.8% for writes, the label plane 15.5% and 12.9%), so gating each macro clock by its own enable saves about 17.7 mW by that count.
The views charge an edge whatever the enable, so the saving is the views' figure.
A compiled SRAM with its enable low draws less than its view says, so silicon would save less.

The change
----------

Each SRAM wrapper gates its macro's clock through ``occ_clock_gate``, with the enable that the macro already receives: a single-port macro's chip enable, a register file's read enable for its read clock and write enable for its write clock.
There are thirteen gates, and no state, cycle or label changes.
The test enable of each gate is ``scan_mode``, as for the unit gates, so in scan mode every macro is clocked on every edge.
Interface document, section SRAM clocks, gives what each macro sees per cycle and what the gates do at a reset of either domain and in the first cycle after one.

The change is ``eco/sram_clock_gates.patch``.
``flow/derivative.mk`` makes ``build/occ_lp/source/`` from the committed files by the tie-break and TILE_DROPPED patches and their test patches, the gate patch and ``eco/occ_lp_tests.patch``, which points the copy's benches at the level's bank model, so the released RTL stays byte for byte.
Synthesis and constraints are the released ones (``constraints/occ_lp_func.sdc`` reads ``constraints/occ_func.sdc``).
The gate enables met the gates' setup in the first layout with over 150 ps to spare, so no enable is computed early.

Clock tree
----------

A gate in front of a macro clock pin would add its own delay to a pin that the released tree clocks at its leaf level, and a two-drive gate gives the 25 fF pin a slew of 120 ps at SS.
The builder, left alone, gave each gated one-pin net a buffer of its own, 40 ps late, and delayed every register to match.
So each SRAM gate:

* is placed just outside its macro's halo, level with the clock pin, after global placement,
* takes the four-drive cell, with a slew of 63 ps at SS at the pin,
* is a leaf of the tree, whose one-pin net gets no buffer, so that the builder balances the pin with the gate's delay counted.

The trunk stands at the centroid of the clock gates that drive registers, found by query, so the SRAM gates do not pull it towards the banks.
These are ``occ_lp`` settings (``flow/settings_lp.tcl``), and their defaults leave the released layouts as they were.
The die and pins are the released ones (``flow/pins_released.tcl``), and sign-off holds them against the released base.
The released die leaves the power revision's netlist at 52.6% starting utilization, against 52% for the released netlist, and the floorplan checks hold it to that figure.

Spares and checks
-----------------

Each unit's spare flops take the clock gate that drives most of the unit's registers, and a unit whose gates drive no register (cost banks, label plane) takes the ungated tree, so no spare flop depends on a macro's access cycles.
The spare report fails a spare flop whose gate drives a macro clock pin.

The locked cost-bank model arms its order check after 256 edges of its own clock, which on a gated clock is a bank's whole first load.
The level's own bank model (``tb/macros_gated/fakeram_256x64.v``) arms it at the 256th core clock period by simulation time, so it judges the first load of every buffer in every bench, gate-level and mutant run.
A fault that swaps word pairs in the first row of each bank's first load, in writes and reads alike, keeps the function and fails every bench run with the level's model, while the locked model passes it (``make lp-fault`` and sign-off's ``faults`` check).

Register groups
---------------

After the SRAM gates the flip-flops are the largest part of the power (17.2 mW in the first layout).
Most of it is in the lanes' cost and argmin stages, which load on every cycle that the lane's own gate is open.
The groups that load only now and then and that one enable serves are clocked behind gates of their own (``eco/register_clock_gates.patch``):

* the staged configuration, on register writes and in reset,
* the committed configuration, at a commit and in reset,
* the sequencer's tile descriptors, once a tile, and its relaxing penalties, at the start of a relaxation,
* the ingest's above labels of each buffer, in the first tile row, and its label slot, once every 32 columns, behind the ingest's own gate.

These seven gates stay out of the trunk's centroid and never clock spare flops (``group_gate_patterns``).
Together they save 1.7 mW.

Closure
-------

Hold is repaired with 10 ps before routing and after detailed routing on the extracted layout, at ends under 12 ps only, as on ``occ_l2``.
Setup repair keeps the released 10 ps.
``scan_mode`` now reaches the test enable of 26 clock gates, and the repair leaves the fanout of a port under case analysis unbuffered, so it is repaired once more with the case analysis lifted (``repair_case_ports``).
The run record ``runs/power_revision.rst`` gives each step with its power and timing.

Figures
-------

========================================  =====================  ======================
Figure                                    ``occ_eco_metal``      ``occ_lp``
========================================  =====================  ======================
Power on the workload                     90.6 mW                71.2 mW
SRAM views                                36.5 mW                18.8 mW
Flip-flops and clock tree                 22.3 mW                20.6 mW
Setup at SS, hold at FF                   +102.5 ps, +11.8 ps    +63.7 ps, +10.7 ps
Insertion and skew over every sink        299.9 ps, 58.8 ps      328.6 ps, 67.8 ps
Hold cells                                3,631                  2,377
Static IR drop, worse rail                2.05%                  1.26%
========================================  =====================  ======================

The ``occ_lp`` figures are those of the release 1.4 run and ``occ_eco_metal``'s those of release 1.3.

Hand-off views checked against the layout
=========================================

Chip integration places the block by its LEF abstract and times the chip with its Liberty models, so from release 1.5 on each level's views are checked against its signed-off layout before they are handed over.
The layout does not change, and every final DEF stays that of release 1.4.

Model check
-----------

Each model is compared with the flat timing of the handed netlist and SPEF under the constraints that a chip would give at the block's ports (``flow/chip_ports.sdc``): the clocks at ``clk_core`` and ``clk_reg`` with no latency of their own, the specification's port budgets counted from them, every input at 20 ps and the stated output loads.
The check takes each data port's setup slack on the SS model and hold slack on the FF model, outputs also at 20 fF, and fails a difference over 5 ps.
The flat side is held to sign-off: with the sign-off constraints and derates it must give every worst setup and hold slack of the sign-off report, both modes at SS and FF, within 2 ps.
Pin names and directions must equal the netlist's, the LEF's and the DEF's, and each input's capacitance must lie within 10% of its extracted load.

The models hold no on-chip variation and no input-transition tables, so they are written without derates and at the one transition that the chip must then drive.
A second flat run with the sign-off derates gives each port's variation margin at SS and FF, which the integration notes publish for the chip to add.
The FF model, which the chip uses for hold, carries the earliest clock-to-output of each output and the SS model the latest.
The resets and the register port's crossings, which sign-off bounds without clock latency, are listed with their delays and not compared.

Three things follow from holding the flat side to sign-off.
The handed SPEF and the models come from sign-off's own extraction of the judged layout, since the layout flow's extraction has 10% more wire capacitance.
Both sides are timed in OpenSTA, as sign-off times them, and the flat side reads the sequential libraries with the clock gates' edge condition taken off, so that the gated registers are timed in shift mode as sign-off times them.
The sessions that write the models time the inputs of a gate one by one, as sign-off's timer does.

Abstract check
--------------

The abstract must have the die's size, every pin of the DEF with the same name, direction, use, layer and rectangle, VDD and VSS with their straps on M8 and M9, and an obstruction on every routing layer that the layout uses.
No obstruction may cover a pin or strap shape on its own layer, and each signal pin needs a clear way to the die edge.
The writer blocks each layer in use over the whole die, so a step after writing cuts the pin and strap shapes and each pin's way to the edge out of the obstructions.

Both checks run in ``make handoff`` and refuse a level whose views fail, and each is seen to fail on small cases in ``make test``.
The run record ``runs/handoff_views.rst`` gives what the first comparison showed and each fix.
