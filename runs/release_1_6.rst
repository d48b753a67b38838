Release 1.6
===========

Release 1.6 adds STATUS.TILE_DROPPED in metal to both 1.2 GHz revisions, ``occ_metal_1200`` and ``occ_eco_metal_1200``, and changes no released layout.
A clone of commit 24b3d15 in an empty folder, with an empty build folder, was built and signed off by ``make signoff RECORD=1``.
The four bases were built side by side with their ECOs and metal revisions in 14 minutes, and the ten sign-off runs then went one after another at 8 jobs, each followed by its own checks: 2 hours 59 minutes of wall time in all, beside the release runs at 3 jobs, the first hand-offs and a CI trial.
The excerpts in ``runs/signoff/``, the two new layout pictures, the per-net timing tables of ``runs/metal_eco.rst``, and the drop-in and margin tables of the integration notes come from this run.

The eight released final DEFs are byte for byte those of release 1.5 (``occ`` 7d100c61, ``occ_1200`` f9c5d4da, ``occ_eco`` 587f0f7f, ``occ_eco_1200`` 1465943b, ``occ_metal`` d60db4c7, ``occ_eco_metal`` a8d361c9, ``occ_l2`` 98d7adb3, ``occ_lp`` 69d6ed6d), and their rows of ``runs/signoff.csv`` came out unchanged; the run added the rows of the two new levels (``occ_metal_1200`` 27dcd826, ``occ_eco_metal_1200`` 628b035d, the DEFs of the working build's third try).

::

    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_metal_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_metal_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed on all ten layouts, those of the eight released levels with the figures of release 1.5.
On the new levels: scan shift through the start's eight chains with the flag flop in chain 1 (3,494 and 3,512 cycles), the four-state reset simulation, clock insertion and skew equal to the start's (303.7 and 55.5 ps, 303.9 and 55.6 ps), SLVT 5.1% and 5.0%, outline and pins.
Sign-off's bench and gate-level runs include ``+test=framing,dropped``, which checks TILE_DROPPED and INFO, on the patched RTL and both netlists, its mutants check draws from the patched logic (100% and 100%), and its equivalence check proves each final netlist against the patched RTL synthesized with the grade's constraints.

Release runs
------------

On the same build, ``signoff run --release`` was run for each level, the commands of ``make signoff-release``: at 3 jobs while the clean run went on, two or three at a time, and at 7 after it.

::

    SIGNOFF PASS occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_metal_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_eco_metal_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_lp: 31 passed; not applicable: antenna, rebuilt, levels

The release bars admit nothing open, and nothing stood in ``signoff/pending`` or ``tb/pending``.
``signoff lock`` gave LOCK PASS on the four limits files.

Hand-off
--------

``make handoff-level`` for the 1.0 GHz grade and then the 1.2 GHz grade ran as soon as their sign-off runs and own checks had ended, and ``make handoff`` after the last one wrote the two derivatives and found the other eight folders up to date.
Every folder passed both view checks, and each released level's ``reports/models.txt`` is byte for byte that of release 1.5:

::

    models occ: PASS, 0 problems
    models occ_eco: PASS, 0 problems
    models occ_metal: PASS, 0 problems
    models occ_eco_metal: PASS, 0 problems
    models occ_1200: PASS, 0 problems
    models occ_eco_1200: PASS, 0 problems
    models occ_metal_1200: PASS, 0 problems
    models occ_eco_metal_1200: PASS, 0 problems
    models occ_l2: PASS, 0 problems
    models occ_lp: PASS, 0 problems
    abstract: PASS, 0 problems (on each of the ten)

From ``occ_metal_1200``'s and ``occ_eco_metal_1200``'s ``reports/models.txt``:

::

    occ_metal_1200      func FF setup flat 146.1 sign-off 145.7 (0.4); func SS setup flat 11.2 sign-off 10.9 (0.2)
                        model against flat, 237 data ports: setup at SS +0.66 ps, hold at FF -1.01 ps (reg_rdata[17], 20 fF)
    occ_eco_metal_1200  func FF setup flat 146.4 sign-off 145.5 (0.9); func SS setup flat 11.0 sign-off 10.3 (0.6)
                        model against flat, 237 data ports: setup at SS +0.66 ps, hold at FF -1.00 ps (reg_rdata[17], 20 fF)

``make dropin`` then timed the nine drop-in levels flat from their handed views, at their own and their base's mean register arrival (``doc/drop_in.rst``, included in the integration notes), and ``make margins`` wrote the margin table for all ten levels.
``make metal-timing`` wrote the four metal revisions' per-net tables with sign-off's extraction; those of the two new levels equal the working build's byte for byte.

CI
--

A CI trial (``.ci/run`` with an empty HOME on a clean clone of 24b3d15) gave ``192 passed, 0 failed`` in 21 minutes.
