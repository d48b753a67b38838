Release 1.2
===========

Release 1.2 adds spare cells to both bases, applies both tie-break ECOs again on them, and adds STATUS.TILE_DROPPED in metal only to both 1.0 GHz revisions (``occ_metal`` and ``occ_eco_metal``).
A clone of commit ee050a6 in an empty folder beside the lock, with an empty build folder, was built and signed off by ``make signoff RECORD=1``.
Both grades were built side by side (8 and 7 layout threads), with their ECOs and metal revisions, in about 9 minutes, and the six sign-off runs then went one after another at 8 jobs, each followed by its own checks.
It took 1 hour 48 minutes of wall time, part of it beside DRC runs at further seeds and the first release runs.
``runs/signoff.csv``, the excerpts in ``runs/signoff/`` and the pictures come from this run.

::

    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1682, 1683, 1682, 1683, 1682, 1683, 1683, 79 flops, 3494 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 298.2 ps, skew at most 57.1 ps (limits 350 and 80 ps)
    slvt_share  PASS 1.9% of 53919 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1691, 1691, 1691, 1691, 1691, 1691, 1691, 79 flops, 3510 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 299.9 ps, skew at most 58.7 ps (limits 350 and 80 ps)
    slvt_share  PASS 1.9% of 54003 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

    SIGNOFF PASS occ_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1682, 1683, 1682, 1683, 1682, 1683, 1683, 79 flops, 3494 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 298.2 ps, skew at most 57.1 ps (limits 350 and 80 ps)
    slvt_share  PASS 1.9% of 53919 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

    SIGNOFF PASS occ_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1683, 1683, 1683, 1683, 1683, 1683, 1683, 79 flops, 3494 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 303.7 ps, skew at most 55.5 ps (limits 350 and 80 ps)
    slvt_share  PASS 5.1% of 54869 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 52.17%, pins on their sides

    SIGNOFF PASS occ_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1692, 1692, 1692, 1691, 1691, 1691, 1691, 79 flops, 3512 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 303.9 ps, skew at most 55.6 ps (limits 350 and 80 ps)
    slvt_share  PASS 5.0% of 55106 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 52.17%, pins on their sides

    SIGNOFF PASS occ_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1691, 1691, 1691, 1691, 1691, 1691, 1691, 79 flops, 3510 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 299.9 ps, skew at most 58.8 ps (limits 350 and 80 ps)
    slvt_share  PASS 1.9% of 54003 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

On the same build, ``signoff run --release`` was then run for each level, one or two at a time at 4 to 7 jobs each, and so was ``make handoff``.

::

    SIGNOFF PASS occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS occ_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars admit nothing open, and nothing stood in ``signoff/pending`` or ``tb/pending``.
Each release run compared its figures with ``runs/signoff.csv`` of the same build, and the record check passed in all six.
``make handoff`` wrote ``build/handoff/occ``, ``occ_eco``, ``occ_metal``, ``occ_eco_metal``, ``occ_1200`` and ``occ_eco_1200``, each with its GDS, LEF, Liberty at SS and FF, netlist, SPEF, an SDC per mode, the sign-off reports and a MANIFEST of sha256 sums.

A trial build of CI on a clean clone of ee050a6 with an empty home folder (``.ci/run``) ended with ``132 passed, 0 failed`` in 520 s.

DRC at further seeds
--------------------

``make drc-seeds`` now covers every level of a grade, at seeds 11 to 14.
On the release build one DRC run at a seed takes about 10 minutes beside a sign-off run, so the 24 further runs did not fit beside the clean run and the release runs.
Seed 11 was run for the two metal levels, whose wiring is new, with six jobs each:

::

    occ_metal: 76 windows (76 distinct), drc pass, 0 violations
    drc_occ_metal_s11: 76 windows (76 distinct), drc pass, 0 violations
    together: 114 of the die's 378 windows (30.2%)

    occ_eco_metal: 76 windows (76 distinct), drc pass, 0 violations
    drc_occ_eco_metal_s11: 76 windows (76 distinct), drc pass, 0 violations
    together: 114 of the die's 378 windows (30.2%)

The other four levels of this release ran the default draw of 76 windows only (20.1%), and the further seeds of release 1.1 (48% for the 1.0 GHz levels) were of the layouts without spares.
The router's own check found no violation anywhere on all six layouts.
