===============================
Cerveteri-OCC integration notes
===============================

Cerveteri-OCC is delivered as a hard macro of about 122 x 244 um (estimate until the outline is frozen) that sits between the motion estimator and the interpolator.
It ships in two revisions with the same outline, pins and supply, and both are signed off against the same limits.
The port list, port budgets and registers are in *Cerveteri-OCC ports and registers*, and the sizes behind these notes are derived in *Cerveteri-OCC specification*.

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

Inside the block the ``clk_core`` insertion delay is at most 350 ps and the skew at most 80 ps at every corner, and the block's timing views give the actual insertion.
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
The block grid takes 2.5% (it read 2.26% at sign-off) and the SoC's grid and bumps may drop 0.5% down to the block's M9 straps.
The block draws 90.4 mW on the sustained workload (62.5 mW of it in the SRAMs, from their views and the specification's figures).

What the SoC provides
=====================

* ``clk_core`` at 1.0 GHz and ``clk_reg`` at up to 100 MHz, running through reset.
* The two resets, each held for its minimum length.
* ``scan_en`` and ``scan_mode`` low in functional mode.
  For test, eight scan chains (chain 7 on ``clk_reg``) shift at 100 MHz on both clocks with both signals high.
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
* INFO gives the lane count and the revision.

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
     - At most 500, and the new flop joins an existing clock leaf and scan chain

TIE_PREVIOUS may be changed only while STATUS.IDLE reads 1, between a frame's last output beat and the next frame's first input beat, with the input held off until the write is acknowledged.
The estimator and the register master must be sequenced to allow that pause.

Hand-off
========

For each revision we deliver the GDS, LEF, Liberty views for each sign-off corner, the routed netlist, SPEF, the constraints of both modes (function and scan shift), and the timing and IR-drop reports.
