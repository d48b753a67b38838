Mutant survivors and the testbench
==================================

After the first mutant run we drew three sets of mutants (seeds 1 to 3) on the current RTL and answered each survivor with a test written from the specification.
A draw with the same seed can move when the RTL moves, so the before and after sets are not identical.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (all, control)
     - Survivors before
     - After (all, control)
     - Survivors after
   * - 1
     - 30/30, 19/20
     - 106
     - 30/30, 19/20
     - 93
   * - 2
     - 30/30, 18/20
     - 90, 101
     - 30/30, 19/20
     - 90
   * - 3
     - 28/30, 20/20
     - 13, 22
     - 29/30, 20/20
     - 13

The tests added to the testbench:

* STATUS reads swept over the first 32 cycles after a tile's last beat must give IDLE = 0 (catches IDLE dropping for the ``tile_loaded`` cycle).
* A minimum-length core reset swept over 180 cycles of a relaxing tile, after which nothing may come out (catches a sequencer that restarts from a stale position).
* Frames with every curve entry at 63 and penalties of 12 to 15, so that costs pass 4,095.
* A slow sink (ready 8% of the time): the tile period must stay within the specification's 1,100 cycles at four lanes (catches initial-label writes that wait for the whole previous output, which gave 1,191).
* A scan-mode reset, which reached the last uncovered branch.

Three survivors remain, and we found no test that the specification supports for them.
They stay listed here as known weaknesses of the bench.

* Seed 1, mutant 93: lane 1 makes one extra label-plane read per pass. With the sink always ready a tile's output ends before that read, and a check tight enough to see a one-cycle delay would hold the RTL's own timing rather than a rule of the specification.
* Seed 2, mutant 90: the first stage of the acknowledge synchronizer loses its reset. The core-side reset clears the acknowledge within three core cycles, before the register-port reset acts, so the difference needs a reset shorter than the minimum or a stopped clock.
* Seed 3, mutant 13: lane 1's clock gate has its test pin inverted, so lane 1's clock runs while the lane is idle. This costs power and changes no output.

Coverage over the twelve runs is 100% of lines (573) and 100% of branches (236); the scan-mode reset check reached the last branch (the reset synchronizer's scan bypass).
