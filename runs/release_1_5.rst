Release 1.5
===========

Release 1.5 checks the hand-off views of all eight levels against their layouts and changes no layout.
A clone of commit ffa39ab in an empty folder, with an empty build folder, was built and signed off by ``make signoff RECORD=1``.
The four layouts were built side by side with the ECOs and metal revisions, and the eight sign-off runs then went one after another at 8 jobs, each followed by its own checks.
It took 2 hours 37 minutes of wall time, beside the release runs at 3 jobs, the first hand-offs and a CI trial.
The excerpts in ``runs/signoff/`` and the margin table of the integration notes come from this run.

Every final DEF is byte for byte that of release 1.4 (``occ`` 7d100c61, ``occ_1200`` f9c5d4da, ``occ_eco`` 587f0f7f, ``occ_eco_1200`` 1465943b, ``occ_metal`` d60db4c7, ``occ_eco_metal`` a8d361c9, ``occ_l2`` 98d7adb3, ``occ_lp`` 69d6ed6d), and ``runs/signoff.csv`` came out identical to the committed file.
The layout pictures of release 1.4 therefore still show these layouts.

::

    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed on all eight layouts with the figures of release 1.4.

Release runs
------------

On the same build, ``signoff run --release`` was run for each level, the commands of ``make signoff-release``, at 3 jobs while the clean run went on and at 7 after it.

::

    SIGNOFF PASS occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS occ_lp: 31 passed; not applicable: antenna, rebuilt, levels

The release bars admit nothing open, and nothing stood in ``signoff/pending`` or ``tb/pending``.

Hand-off
--------

``make handoff-level`` for the 1.2 GHz grade and then the 1.0 GHz grade ran as soon as their sign-off runs and own checks had ended, and ``make handoff`` after the last one wrote the two derivatives and found the other six folders up to date.
Every folder passed both view checks:

::

    models occ: PASS, 0 problems
    models occ_eco: PASS, 0 problems
    models occ_metal: PASS, 0 problems
    models occ_eco_metal: PASS, 0 problems
    models occ_1200: PASS, 0 problems
    models occ_eco_1200: PASS, 0 problems
    models occ_l2: PASS, 0 problems
    models occ_lp: PASS, 0 problems
    abstract: PASS, 0 problems (on each of the eight)
    handoff: occ: the handed GDS, DEF and netlist are the files that sign-off, 5 own checks, the spare report read, and the handed SPEF is sign-off's extraction

From ``occ``'s ``reports/models.txt``:

::

    Flat timing with the sign-off constraints against the sign-off report (ps)
      func  FF setup  flat    283.1  sign-off    282.9  difference   0.1  ok
      func  SS setup  flat    123.7  sign-off    123.9  difference  -0.2  ok
      shift FF hold   flat     15.3  sign-off     15.3  difference   0.0  ok
    Model against flat, 237 data ports, tolerance 5 ps: worst setup difference at SS -0.62 ps (m_axis_tdata[56] setup large), worst hold difference at FF -0.24 ps (m_axis_tdata[56] hold large)
        SS: 35.7 ps to core_reset_sync.first_stage$_DFF_P_/D, slack 928.3 ps against the bound

From its ``reports/abstract.txt``:

::

    abstract: size 132.57 x 265.14 um, the die's
    abstract: pins 299 in the LEF, 299 in the DEF, 0 with other shapes
    abstract: supply VDD (POWER) on M8, M9
    abstract: pin shapes under an obstruction 0, signal pins without a clear path to the edge 0

The figures of every level are in ``runs/handoff_views.rst``, section Final figures; the largest tie to sign-off is 0.7 ps (``occ_1200``) and the largest model difference 1.0 ps (``occ_1200``, hold at FF at 20 fF).

A trial of CI on a clean clone of ffa39ab with an empty home folder (``.ci/run``) ended with ``182 passed, 0 failed`` after 19 minutes, beside the clean run.
The first trial, on the commit before, failed one test: the note on the view-check cases had been added to the generated list of ``tests/cases``, which its generator then did not match. The note moved to the cases' own folder and the release run was started again from ffa39ab.

What failed or went unchecked
-----------------------------

* No DRC seeds were run in this release, since no layout changed; every level keeps the coverage that earlier releases record.
* The model check runs in functional mode at SS and FF at one input transition, and the abstract check against the DEF only.
* The release runs ran at 3 or 7 jobs and the clean run at 8, so their times are not comparable.
