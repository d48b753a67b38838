First mutant run
================

The mutant check first stopped before drawing any mutant::

    error run: with no mutant on, run test=workload of occ_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL ... output beat 4: got ... 0000000000000000, scoreboard expects ... 00000000000000a0

The RTL itself passed all twelve runs in Verilator and in the four-state simulator.
Putting one unit back as RTL at a time showed the ingest unit as the cause.
Its initial labels were written with variable part-selects (``collected_labels[2*column +: 2]``).
Yosys writes these back as a shift by a negative amount, and Verilator then placed every label at column 0, so every initial label but column 0's was lost.
Each label slot of the ingest now has its own decoded enable, which is the same logic cycle for cycle and reads alike in every tool.

The same investigation found that discarded beats kept STATUS.IDLE low, against the register description.
IDLE now ignores beats that the ingest discards, and the ingest unit bench checks it.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - before the fix
     - not run
     - not run
   * - after the fix (seed 1)
     - 28 of 30 caught
     - 18 of 20 caught

The bars are 85% and 70%.
The survivors were:

* ``occ_ingest`` IDLE term ``!tile_closing`` stuck at 1: IDLE reads 1 for the single cycle of ``tile_loaded``.
* ``occ_sequencer`` ``lead_previous_real`` stuck at 1: only visible after a reset that catches the sequencer in mid group.
* ``occ_lane`` lane 1 ``schedule_next_real`` stuck at 1: one extra label-plane read per pass, which only takes a cycle from the output.
* ``occ_label_plane`` ``!already_read`` stuck at 1: initial-label writes wait for the whole previous output, which is a stall only.

Each needs a better test, not a design change. The bench work for them is recorded with the next mutant run.
