Release 1.7
===========

Release 1.7 times ``scan_en`` in shift mode at every scan flop (run record *Timing of scan_en in shift mode*) and corrects the specification's flow-control, framing, handshake, commit and throughput text.
It changes no layout.
A clone of commit 80d41ec in an empty folder, with an empty build folder, was built and signed off by ``make signoff RECORD=1``.
The four bases were built side by side with their ECOs and metal revisions, and the ten sign-off runs then went one after another at 8 jobs, each followed by its own checks: 4 hours 4 minutes of wall time in all, beside a CI trial, the release runs at 3 and 4 jobs and the first hand-offs, so stage times are not comparable with release 1.6's.
The excerpts in ``runs/signoff/`` and the scan-enable tables come from this run.

The ten final DEFs are byte for byte those of release 1.6 (``occ`` 7d100c61, ``occ_1200`` f9c5d4da, ``occ_eco`` 587f0f7f, ``occ_eco_1200`` 1465943b, ``occ_metal`` d60db4c7, ``occ_eco_metal`` a8d361c9, ``occ_metal_1200`` 27dcd826, ``occ_eco_metal_1200`` 628b035d, ``occ_l2`` 98d7adb3, ``occ_lp`` 69d6ed6d).
Of the rows of ``runs/signoff.csv``, the run changed ``timed_endpoints`` and ``exceptions`` on each level and left every other row as it was.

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

The own checks passed on all ten layouts.

Release runs
------------

On the same build, ``signoff run --release`` was run for each level, the commands of ``make signoff-release``: two at a time at 3 jobs while the clean run went on, and at 3 and 4 jobs after it.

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
Every folder passed both view checks:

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

Each folder's ``occ_shift.sdc`` now gives ``scan_en`` its input delays in place of the case analysis.
The flat timing with the shift constraints matched sign-off's shift-mode setup and hold at SS and FF within 0.2 ps on every level (0.2 ps on ``occ_lp``'s hold at FF, 0.0 elsewhere).

``make dropin`` and ``make margins`` then wrote the drop-in and margin tables of the integration notes from this hand-off; every figure in them came out as in release 1.6.

Scan enable
-----------

``make scan-enable-before`` and ``make scan-enable-timing`` then timed the paths from ``scan_en`` on the ten layouts with the constraints of 24b3d15 and with the committed ones (run record *Timing of scan_en in shift mode*): no path before, and after it all scan flops reached on every level, with at least +8,050.6 ps of setup at SS and +18.2 ps of hold at FF.

CI
--

A CI trial (``.ci/run`` with an empty HOME on a clean clone of 80d41ec, beside the build) gave ``197 passed, 0 failed`` in 26 minutes.
