Release 1.1
===========

Release 1.1 adds the 1.2 GHz grade (``occ_1200`` and ``occ_eco_1200``) beside the released 1.0 GHz levels (``occ`` and ``occ_eco``).
A clone of commit 744bdac in an empty folder beside the lock, with an empty build folder, was built and signed off by ``make signoff RECORD=1 SIGNOFF_JOBS=12``.
Both grades were routed side by side (8 and 7 layout threads), and the four sign-off runs then took turns at 12 jobs while the ECOs and the own checks ran beside them.
It took 38 minutes 12 seconds of wall time.
``runs/signoff.csv``, the excerpts in ``runs/signoff/`` and the pictures come from this run.

::

    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1677, 1677, 1677, 1678, 1677, 1677, 1678, 77 flops, 3484 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 296.0 ps, skew at most 53.3 ps (limits 350 and 80 ps)
    slvt_share  PASS 2.5% of 51254 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1686, 1686, 1686, 1686, 1685, 1685, 1686, 77 flops, 3500 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 298.1 ps, skew at most 54.9 ps (limits 350 and 80 ps)
    slvt_share  PASS 2.5% of 51338 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

    SIGNOFF PASS occ_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1677, 1677, 1677, 1678, 1677, 1677, 1678, 77 flops, 3484 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 316.4 ps, skew at most 59.2 ps (limits 350 and 80 ps)
    slvt_share  PASS 3.9% of 53642 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 52.17%, pins on their sides

    SIGNOFF PASS occ_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1686, 1686, 1686, 1686, 1685, 1685, 1686, 77 flops, 3500 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 316.6 ps, skew at most 58.6 ps (limits 350 and 80 ps)
    slvt_share  PASS 3.9% of 53871 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 52.17%, pins on their sides

On the same build, ``signoff run --release`` was then run for each level, two at a time at 7 jobs each, and so was ``make handoff``.

::

    SIGNOFF PASS occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars admit nothing open, and nothing stood in ``signoff/pending`` or ``tb/pending``.
Each release run compared its figures with ``runs/signoff.csv`` of the same build, and the record check passed in all four.
``make handoff`` wrote ``build/handoff/occ``, ``occ_eco``, ``occ_1200`` and ``occ_eco_1200``, each with its GDS, LEF, Liberty at SS and FF, netlist, SPEF, an SDC per mode, the sign-off reports and a MANIFEST of sha256 sums.

Earlier runs
------------

A first clean run of commit 2c260eb, in a folder away from the lock, gave the same four passes and the same figures (its lock check read N/A there), and release runs from a checkout beside the lock on that build passed for all four.
Its hand-off showed that the mode SDCs of the 1.2 GHz levels had been written from the 1.0 GHz constraints and clocked ``clk_core`` at 1000 ps.
Sign-off reads the constraints itself, so its verdicts stood, but the views were wrong.
Commit 240f875 writes each level's mode SDCs from its own constraints, and the hand-off now refuses a functional SDC whose ``clk_core`` period differs from the level's design file (it failed on the 2c260eb views and passed on the 1.0 GHz ones).
The run above repeats the whole build and sign-off on that fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``occ``
     - ``occ_eco``
     - ``occ_1200``
     - ``occ_eco_1200``
   * - Setup slack at SS, func and shift (ps)
     - +109.6, +304.1
     - +100.4, +184.6
     - +69.3, +171.3
     - +68.2, +76.2
   * - Hold slack at SS and FF, func (ps)
     - +20.1, +3.9
     - +20.1, +4.0
     - +33.1, +13.8
     - +33.1, +13.6
   * - ``clk_core`` mean arrival at SS, FF (ps)
     - 268.6, 163.6
     - 269.1, 163.9
     - 288.4, 174.5
     - 288.8, 174.8
   * - Clock slew at TT (ps)
     - 33.9
     - 40.1
     - 27.8
     - 30.8
   * - IR drop VDD, VSS (%)
     - 1.87, 2.04
     - 1.87, 2.04
     - 1.41, 1.53
     - 1.41, 1.53
   * - Workload power, leakage (mW)
     - 89.9, 1.44
     - 90.0, 1.44
     - 108.2, 1.45
     - 108.4, 1.45
   * - Placed cells, SLVT share
     - 51,254, 2.5%
     - 51,338, 2.5%
     - 53,642, 3.9%
     - 53,871, 3.9%
   * - ECO cells added, moved, resized
     - -
     - 276, 0, 0
     - -
     - 421, 0, 0
   * - DRC violations (76 windows), router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The notes of the runs are those of the release 1.0 runs: the SRAMs' typical-only views make slack through them, power and IR drop estimates, the ASAP7 kit has no LVS deck, and the DRC deck ran on a fifth of the die's windows.
