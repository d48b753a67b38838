=================================
Cerveteri-OCC ports and registers
=================================

The block takes one block of motion data per beat from the motion estimator on a 128-bit stream, and gives 32 labels per beat to the interpolator on a 64-bit stream.
Both streams and all the processing run on ``clk_core``.
Software reaches the registers through a four-phase request and acknowledge port on ``clk_reg``, which is asynchronous to ``clk_core``.
The label function, the reset lengths and the throughput are defined in *Cerveteri-OCC specification*, and this document gives what is seen at the ports.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 100 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk_core``
     - One block per beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - Last beat of a tile
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - First beat of a frame
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_core``
     - 32 labels per beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - Last beat of a tile
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_core``
     - First beat of a frame
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, which bypasses the reset synchronizers and opens the clock gates
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs, chain 7 on ``clk_reg``
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, driven once the chains are stitched in layout

In functional mode ``scan_en`` and ``scan_mode`` must be low.

Port timing
-----------

``clk_core`` has a period of 1,000 ps and ``clk_reg`` of 10 ns in functional mode, and both run at 10 ns in shift mode.
Uncertainty is 30 ps for setup and 8 ps for hold.
External delays count from the mean clock arrival at the block's registers, and the time left inside the block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 12 16 14 12

   * - Ports
     - Clock
     - External delay, max
     - Min
     - Left inside
     - Driver
     - Load
   * - ``s_axis_*``
     - ``clk_core``
     - 400 ps
     - 0
     - 570 ps
     - BUFx2_ASAP7_75t_R
     - 3 fF
   * - ``m_axis_*``
     - ``clk_core``
     - 500 ps
     - 0
     - 470 ps
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - ``reg_*``
     - ``clk_reg``
     - 4.5 ns
     - 0
     - 5.47 ns
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - Others
     -
     -
     -
     -
     - BUFx2_ASAP7_75t_R
     - 5 fF

The resets are asynchronous and are bounded to their synchronizers by a maximum delay of 1.0 ns.
Scan ports are timed in shift mode only.

Input stream
============

Beat format
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Encoding
   * - [9:0]
     - D0
     - Match error of label 0 (visible in both frames), unsigned
   * - [19:10]
     - D1
     - Label 1 (covered)
   * - [29:20]
     - D2
     - Label 2 (uncovered)
   * - [39:30]
     - D3
     - Label 3 (unreliable)
   * - [48:40]
     - Forward x
     - 9-bit two's complement
   * - [57:49]
     - Forward y
     - 9-bit two's complement
   * - [66:58]
     - Backward x
     - 9-bit two's complement
   * - [75:67]
     - Backward y
     - 9-bit two's complement
   * - [127:76]
     -
     - Ignored

Order
-----

Tiles arrive tile row by tile row from the top, and left to right within a tile row.
Inside a tile the beats are in raster order over the present rows only, so a tile has 64 beats per present row.
``s_axis_tuser`` is 1 exactly on a frame's first beat and ``s_axis_tlast`` exactly on a tile's last beat.
The frame geometry is the one taken at the frame's first beat (see Configuration commit).

Flow control
------------

``s_axis_tready`` is low in these cases:

* while the core is in reset,
* at a tile's first beat, until the previous tile has finished loading (at least 10 cycles after its last beat) and the tile buffer it loads into has been released by the lanes,
* for one cycle after a beat at a tile's last position, also one that drops the tile,
* while an initial-label word waits for the label plane and the next beat would produce another.

Beats that the block discards (see Framing errors) are accepted with ``s_axis_tready`` high.
The source may pause for any number of cycles at any beat.
A frame's last tile is relaxed and output as soon as it is loaded, whether or not more beats follow.

Output stream
=============

Each tile that was loaded completely is output once, after its last pass, and tiles leave in input order.
A tile has two beats per present row, in raster order.
Beat (r, h) carries the labels of columns 32h to 32h+31 of row r, with the label of column 32h+i in bits [2i+1:2i].

* ``m_axis_tlast`` is 1 on the tile's last beat (beat 2 * rows - 1).
* ``m_axis_tuser`` is 1 on the first beat of a frame's first tile.

A dropped tile always ends its frame, so the output of a frame is an unbroken run of its tiles from tile 0, and a frame whose first tile is dropped has no output.

``m_axis_tvalid`` stays high, with data and flags stable, until the beat is accepted.
The only exception is a core reset, which forces it low at once.
The output accepts any ``m_axis_tready`` pattern, and gaps in ``m_axis_tvalid`` can occur inside a tile.

Register port
=============

Handshake
---------

A register access is a four-phase handshake on ``clk_reg``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until step 3.
2. The block performs the access once and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``.
   The next request may start once ``reg_ack`` is low.

The latency of each phase is not fixed, because request and acknowledge pass synchronizers and an access waits out a core reset.
A master must wait for each edge of ``reg_ack`` and never count cycles.
``clk_reg`` may stop at any time outside a reset, and an access in flight completes once it runs again.

Register map
------------

Addresses are byte addresses, and ``reg_addr[1:0]`` is ignored.
Unmapped addresses read 0 and ignore writes, and bits outside the fields below read 0.
Registers marked staged belong to the configuration set (see Configuration commit), and they read back the value written, not the clamped value in use.

.. list-table::
   :header-rows: 1
   :widths: 9 14 14 14 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x00000000
     - [0] TIE_PREVIOUS, on revisions with INFO feature bit 8 only. Elsewhere the register reads 0 and ignores writes.
   * - 0x04
     - COMMIT
     - RW
     - 0x00000000
     - [0] PENDING. Writing 1 requests a commit and writing 0 has no effect. Reads 1 until a frame start takes the staged set.
   * - 0x08
     - STATUS
     - RO, W1C
     - 0x00000002
     - [0] FRAMING_ERROR, sticky, cleared by writing 1. [1] IDLE, read only and live. [2] TILE_DROPPED, on revisions with INFO feature bit 9 only (elsewhere it reads 0), sticky, cleared by writing 1 (see Dropped tiles).
   * - 0x0C
     - FRAME
     - RW, staged
     - 0x0438001E
     - [5:0] WIDTH_TILES (30), used as max(1, min(32, value)). [26:16] HEIGHT_ROWS (1,080), used as max(1, value).
   * - 0x10
     - RELAX
     - RW, staged
     - 0x00000208
     - [3:0] PASSES (8), used as max(1, min(12, value)). [11:8] CURVE_SHIFT (2).
   * - 0x14
     - CURVE0
     - RW, staged
     - 0x0C080400
     - Curve entries 0 to 3
   * - 0x18
     - CURVE1
     - RW, staged
     - 0x1C181410
     - Curve entries 4 to 7
   * - 0x1C
     - CURVE2
     - RW, staged
     - 0x2C282420
     - Curve entries 8 to 11
   * - 0x20
     - CURVE3
     - RW, staged
     - 0x3C383430
     - Curve entries 12 to 15
   * - 0x24
     - PENALTY0
     - RW, staged
     - 0x44044440
     - P[0][0..3] and P[1][0..3]
   * - 0x28
     - PENALTY1
     - RW, staged
     - 0x04444044
     - P[2][0..3] and P[3][0..3]
   * - 0x2C
     - INFO
     - RO
     - 0x00000004
     - [3:0] LANES. [11:8] feature bits: [8] the tie-break rule (CONTROL.TIE_PREVIOUS), [9] STATUS.TILE_DROPPED, [11:10] 0. The reset column shows the base at four lanes.

Curve entry k (6 bits) sits in CURVEn with n = k div 4, at bits [8i+5:8i] with i = k mod 4.
The reset curve is entry k = 4k.

Penalty entry P[a][b] (4 bits, a the block's own label, b the neighbour's) sits in nibble 4a + b of PENALTY0 for a = 0 and 1, and in nibble 4(a-2) + b of PENALTY1 for a = 2 and 3.
The reset table is 0 on the diagonal and 4 elsewhere.

INFO reads as follows on each level.

======================  ==========  =====  ==========  ==================================================================
Level                   INFO        LANES  INFO[11:8]  Revision
======================  ==========  =====  ==========  ==================================================================
``occ``                 0x00000004  4      0           base
``occ_eco``             0x00000104  4      1           tie-break revision
``occ_metal``           0x00000204  4      2           base with TILE_DROPPED added in metal
``occ_eco_metal``       0x00000304  4      3           tie-break revision with TILE_DROPPED added in metal
``occ_1200``            0x00000004  4      0           base, 1.2 GHz grade
``occ_eco_1200``        0x00000104  4      1           tie-break revision, 1.2 GHz grade
``occ_metal_1200``      0x00000204  4      2           base with TILE_DROPPED added in metal, 1.2 GHz grade
``occ_eco_metal_1200``  0x00000304  4      3           tie-break revision with TILE_DROPPED added in metal, 1.2 GHz grade
``occ_l2``              0x00000302  2      3           two-lane derivative with both changes designed in
``occ_lp``              0x00000304  4      3           power revision with both changes designed in
======================  ==========  =====  ==========  ==================================================================

``occ_lp`` and ``occ_eco_metal`` read the same INFO, because their ports, registers, labels and cycles are the same, and each metal revision of the 1.2 GHz grade reads the INFO of its 1.0 GHz twin, because INFO gives the features and not the grade.
INFO does not tell these mask sets apart, and the chip's own identification must do so.

STATUS.IDLE is 1 when no tile is being loaded, relaxed or output and no initial-label word is waiting.
Beats that are discarded do not clear it.
IDLE is sampled in the core cycle in which the read is performed.

Configuration commit
====================

The configuration is held twice.
Software writes the staged set (FRAME, RELAX, CURVE0 to CURVE3, PENALTY0 and PENALTY1), and the block works from the active set.
Both sets reset to the reset values above, so a frame runs correctly without any write.

1. Software writes the staged registers it wants to change.
2. Software writes 1 to COMMIT.
3. At the next frame start (the cycle in which a beat with ``s_axis_tuser`` = 1 is accepted), the staged set becomes the active set and PENDING returns to 0.
   Without a pending commit the new frame keeps the active set.

The frame's width, height, curve and shift are used by the ingest for that frame.
Passes and the penalty table travel with each tile, so a tile relaxes with the values of its frame even while the next frame loads with another set.
A write to a staged register never changes a frame that has already started.
A commit that changes FRAME must be acknowledged before the source offers the first beat of the frame that is to use it.

To commit a set as a whole, software writes it only while PENDING reads 0.
A staged write made while PENDING is 1 joins the pending commit if the core performs it before the next frame start.

CONTROL.TIE_PREVIOUS is not staged, and the lanes read it directly.
It may change only while STATUS.IDLE reads 1, after the last output beat of a frame has been accepted and before the next frame's first beat, and the source must hold that beat back until the write is acknowledged.
Written at any other time, it leaves the labels of the tiles then relaxing undefined.

Framing errors
==============

A beat with ``s_axis_tuser`` = 1 always starts a new frame at tile 0, row 0, and takes the configuration.
A tile that it cuts short is dropped without output, and tiles already loaded are relaxed and output as usual.
Such a beat is never an error in itself.

Each of these cases is a framing error:

* ``s_axis_tlast`` = 1 on a beat that is not a tile's last,
* ``s_axis_tlast`` = 0 on a tile's last beat,
* a beat with ``s_axis_tuser`` = 0 where a frame's first beat is expected, after the last tile of a frame.

A framing error sets STATUS.FRAMING_ERROR, drops the tile in progress together with the beat, and makes the ingest discard beats until the next beat with ``s_axis_tuser`` = 1.
Discarded beats are never framing errors.
A beat that carries both flags starts the new frame (and takes a pending commit) and is then an error by the first case, so that frame is discarded.
After a core reset the ingest also discards beats until a beat with ``s_axis_tuser`` = 1, without setting the error bit.

Dropped tiles
=============

STATUS.TILE_DROPPED tells software that a frame has tiles without labels.
It exists on the revisions that read INFO bit 9 as 1, and reads 0 elsewhere.

A tile counts as dropped when the ingest has taken at least one of its beats and then drops it without output, which happens in two ways:

* a framing error on a later beat of the tile (see Framing errors), including a beat at the tile's last position whose ``s_axis_tlast`` is 0, and a beat that carries both flags,
* a beat with ``s_axis_tuser`` = 1 that cuts the tile short.

These do not count:

* a beat that is discarded, or a framing error while no tile is in progress (on a tile's first beat, where a frame's first beat is expected, or while discarding),
* a beat with ``s_axis_tuser`` = 1 that arrives between tiles,
* a tile whose last beat has been taken with ``s_axis_tlast`` = 1. It is complete and is output, even while its last entries are still being written, because the ingest accepts no further beat until the tile is loaded, so no beat can cut it short,
* tiles dropped by a core reset.

In the cycle in which the ingest drops a counted tile, TILE_DROPPED is set.
It stays set until software writes STATUS with bit 2 set, and bits 0 and 2 clear independently.
A drop in the cycle of the clearing write leaves the bit set, as a framing error does for FRAMING_ERROR.
A core reset clears it, and a register-port reset alone leaves it.
A framing error that drops a tile sets both FRAMING_ERROR and TILE_DROPPED.

Resets
======

Each reset may be asserted alone or with the other, at any time, and must be held for its minimum length (*Cerveteri-OCC specification*, section Minimum reset lengths).
A port may complete a transfer in the 2 to 3 cycles before its synchronized reset asserts, and that transfer belongs to the traffic that the reset drops.
After release the first transfer can happen in the cycle after the synchronized reset rises, 2 to 3 cycles after the port rises.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * -
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
     - Both
   * - Ports during reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` low
     - ``reg_ack`` low
     - All three low
   * - Output flags
     - ``m_axis_tlast`` and ``m_axis_tuser`` low from the first core clock edge of the synchronized reset until the first output beat after release
     - Untouched
     - As for ``rst_core_n``
   * - Streams
     - Every tile in the block is dropped. The output may end inside a tile without ``m_axis_tlast``. After release the ingest discards beats until a frame start, and the next output beat is the first of a frame, with ``m_axis_tuser``.
     - Untouched
     - As for ``rst_core_n``
   * - Register values
     - Reset values, in both sets. STATUS.FRAMING_ERROR and STATUS.TILE_DROPPED 0.
     - Kept, TILE_DROPPED too
     - Reset values
   * - Request in flight
     - Completes. If the core had not performed it before the reset, it does so after the reset.
     - Dropped
     - None during ``rst_reg_n``. A request raised after it waits for the core reset to end.
   * - Master
     - No rule
     - Holds ``reg_req`` low during the reset and starts a new request after it
     - As for ``rst_reg_n``

A request in flight when a core reset begins is performed once, either before the synchronized core reset asserts or after it ends.
A write performed before is overwritten by the reset values, and a read returns the value of the cycle in which it is performed.
The testbench accepts both outcomes.

A request dropped by a register-port reset gives no acknowledge, except that ``reg_ack`` may still rise in the cycles before the synchronized reset asserts, and the master must ignore it.
A write dropped this way may or may not have taken effect.

Requests that meet
==================

Where two requests can reach one address or resource in the same cycle, the outcome is fixed as below.
The label plane and the previous-row store are 1R1W macros that are never read and written at one address in one cycle.
Their wrappers assert it, and the macros' behaviour in that case is not relied on.

Label plane
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Lane write-back and an initial-label word from the ingest, on the write port
     - The lanes go first and do not stall. The ingest's word waits, at most one word waits, and ``s_axis_tready`` goes low while a second would have to.
   * - Lane row loads and output reads, on the read port
     - The lanes go first. The output waits, which only adds gaps in ``m_axis_tvalid``.
   * - Lane write-back and output read of one word
     - Cannot meet. The output reads a finished tile, and the lanes touch only the words of the tile they relax.
   * - Initial-label word of tile n+2 and the output of tile n, both in buffer b
     - The ingest writes a word only after the output has read the same word of tile n in an earlier cycle. Under output back-pressure the input stalls instead.
   * - A short tile loaded into buffer b while rows of tile n beyond its height still wait for output
     - The short tile's relaxation reads and writes its present rows only, so those words of tile n are output unchanged.

Ingest memories
---------------

The previous-row store is read at column c for beat (r, c), and the entry of that beat is written a fixed number of cycles later.
Writes follow the reads in column order, so the read in the cycle of a write, if any, is for a later column, and a read always returns the entry written by the previous row.

The above-row store is a single-port 2048x39 with one entry per frame column, and it takes at most one access per beat.
Its entries pass between rows as follows at four lanes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Row of the tile
     - Access
     - Content
   * - 0
     - Read
     - Row 15 of the tile above, vectors and initial label. Not used in a frame's first tile row.
   * - 3, 7, 11
     - Write
     - The row's vectors. Skipped when the row is the last present row.
   * - 4, 8, 12
     - Read
     - The vectors written by the row above in this tile
   * - 15
     - Write
     - Vectors and initial label, for row 0 of the tile below

At two lanes the odd rows write and the even rows read in the same way, with row 0 reading and row 15 writing as above.
A dropped tile may leave entries half rewritten.
The next tile loaded after a drop is always in the first tile row of a frame, which does not use them.

Cost banks
----------

Each 256x64 bank is single-port.
The ingest writes only the banks of the buffer being loaded and the lanes read only those of the buffer being relaxed.
The ingest's two write channels carry consecutive rows and so address different banks.
A buffer is handed to the ingest only after the lanes' last read of it, and the ingest holds ``s_axis_tready`` low at the tile's first beat until then.
A bank therefore never sees two accesses in one cycle.

A bank's port passes one access per cycle, so a read that meets a write, or two writes, cannot be seen there.
The rules above leave an order that a testbench can check at the port instead:

* A bank is loaded in address order.
  The ingest writes a tile's rows in order and each row's columns in order, and a tile is always 64 columns wide, so every write is at address 0 or one above the bank's previous write.
* Reads and loads of a bank never interleave.
  After a bank has been read, its next write starts the load of a new tile, at address 0.
* A core reset drops the load in progress, and the next load starts at address 0.

Before the first core reset has ended a bank's accesses follow no rule.
Every testbench of the block must end that reset within 200 core cycles of its start, so a check at a bank's port judges every access from the 256th clock edge on.
The longest lead-in is that of the minimum-reset test, which runs 6 register cycles of random traffic from a random start state before a reset of minimum length, about 90 core cycles at 1.2 GHz.
A simulation that never resets the block, such as scan shifting, cannot be judged.

On ``occ_lp`` a bank's clock pin sees an edge only in the cycles in which the bank is accessed (see SRAM clocks), so a check must count core cycles, not the edges at the pin.

SRAM clocks
-----------

On ``occ_lp`` every SRAM clock pin is gated by a clock gate of its own, enabled exactly in the cycles in which the macro is accessed.
The enable is the chip enable, read enable or write enable that the macro receives, so the macro sees the same accesses in the same cycles as on the other levels, and only the edges of idle cycles are removed.

=====================  ==============  ==============================================================
Macro                  Clock pin       Edge in a cycle in which
=====================  ==============  ==============================================================
Cost bank (8)          ``clk``         the ingest writes the bank on either channel, or its lane reads it
Above-row store        ``clk``         a beat that needs the above row is taken, or stage 1 writes row 15
Previous-row store     ``rclk``        a beat of a row other than row 0 is taken
Previous-row store     ``wclk``        the ingest writes a previous-row word
Label plane            ``rclk``        a lane or the output reads a word
Label plane            ``wclk``        a lane writes a word or the ingest writes an initial-label word
=====================  ==============  ==============================================================

The gates behave as follows in the special cases:

* In scan mode (``scan_mode`` high, shift and capture) the test enable holds every gate open, so each macro is clocked on every edge, as on the other levels.
* During a core reset the above-row store and the previous-row store's read clock are held off by the reset itself, and the other enables come from valid flags that the reset clears, so no gate passes an edge once the reset has reached them.
* A register-port reset alone does not touch them, because every macro and gate is on ``clk_core``.
* In the first cycle after a core reset no access is made, so every gate is closed. The first edge a macro sees is that of its first access.

Registers against the streams
-----------------------------

The core performs each register access in a single ``clk_core`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - COMMIT written in the cycle of a frame start
     - The frame keeps the active set. PENDING stays 1 and the next frame start takes the staged set.
   * - Staged register written in the cycle of a frame start that takes a commit
     - The active set gets the value from before the write. The new value stays staged until the next commit.
   * - COMMIT read in the cycle of a frame start that takes a commit
     - Reads 1
   * - STATUS written with bit 0 set in the cycle of a new framing error
     - FRAMING_ERROR stays 1
   * - STATUS written with bit 2 set in the cycle of a counted tile drop
     - TILE_DROPPED stays 1
   * - Staged register written during a frame
     - No effect on that frame or its tiles
   * - Any access during a core reset
     - Waits until the core is out of reset (see Resets)

The cycle in which the core performs an access is not visible at the ports.
For a write whose handshake overlaps a frame's first beat, a testbench must accept either outcome.
