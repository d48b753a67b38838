Release 1.4
===========

Release 1.4 adds the power revision ``occ_lp`` of the 1.0 GHz block beside the seven levels of release 1.3, drop-in on the released die and pins, with its workload power held to the 76 mW goal of its locked limits.
A clone of commit bc42f83 in an empty folder beside the lock, with an empty build folder, was built and signed off by ``make signoff RECORD=1``.
The four layouts (``occ``, ``occ_1200``, ``occ_l2``, ``occ_lp``) were built side by side with the ECOs and metal revisions, and the eight sign-off runs then went one after another at 8 jobs, each followed by its own checks.
It took 2 hours 40 minutes of wall time, beside the first release runs, the DRC seeds of ``occ_lp`` and a CI trial.
``runs/signoff.csv``, the excerpts in ``runs/signoff/`` and the pictures come from this run.

Every released layout is byte for byte that of release 1.3: the final DEFs have the same SHA-256 (``occ`` 7d100c61, ``occ_1200`` f9c5d4da, ``occ_eco`` 587f0f7f, ``occ_eco_1200`` 1465943b, ``occ_metal`` d60db4c7, ``occ_eco_metal`` a8d361c9, ``occ_l2`` 98d7adb3).
``occ_lp``'s final DEF (69d6ed6d) is that of the closure run in the working tree.
``runs/signoff.csv`` came out identical to the committed file, so the released levels' rows are still those of release 1.3 and ``occ_lp``'s those of its closure run.

::

    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed on all eight layouts.
For ``occ_lp`` the clock check lists the thirteen gated macro clock pins at both corners (run record ``power_revision.rst``), and the outline check holds the released die:

::

    clock_tree  PASS insertion at most 328.6 ps, skew at most 67.8 ps (limits 350 and 80 ps)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 52.56%, pins on their sides

The goals of ``occ_lp`` are judged with the record:

::

    goals: tile_cycles_at_4_lanes pass 1040 (at most 1100)
    goals: power_mw pass 71.208 (at most 76)
    goals: die_area_um2 pass 35150 (at most 35200)
    faults: 1 of 1 items passed (the first-load order fault fails the bench)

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

``make handoff-level`` for each grade and derivative, the steps of ``make handoff``, then wrote the eight folders in ``build/handoff/``, each as soon as its sign-off and own checks had ended.

::

    handoff: occ: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks, the spare report read
    handoff: occ_eco: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_metal: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_eco_metal: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_1200: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks, the spare report read
    handoff: occ_eco_1200: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_l2: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks, the spare report read
    handoff: occ_lp: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks, the spare report read

DRC at further seeds
--------------------

``occ_lp`` ran the DRC check at seeds 11 to 14 on the release build, at 2 jobs beside the sign-off runs, about 26 minutes each, and ``make drc-seeds LEVEL=occ_lp`` counted the windows:

::

    occ_lp: 76 windows (76 distinct), drc pass, 0 violations, 76 of 378 covered so far (20.1%)
    drc_occ_lp_s11: 76 windows (76 distinct), drc pass, 0 violations, 118 of 378 covered so far (31.2%)
    drc_occ_lp_s12: 76 windows (76 distinct), drc pass, 0 violations, 147 of 378 covered so far (38.9%)
    drc_occ_lp_s13: 76 windows (76 distinct), drc pass, 0 violations, 165 of 378 covered so far (43.7%)
    drc_occ_lp_s14: 76 windows (76 distinct), drc pass, 0 violations, 182 of 378 covered so far (48.1%)
    together: 182 of the die's 378 windows (48.1%)

All five runs passed with no violation, so 182 of ``occ_lp``'s 378 windows (48.1%) are checked clean. The router's own check, which covers the whole die, found no violation.

The other levels keep the coverage that earlier releases record, and the derivative's 53.2% stays open as listed.

A trial of CI on a clean clone of 146c36f (the code of bc42f83) with an empty home folder (``.ci/run``) ended with ``167 passed, 0 failed`` after 27 minutes, beside the clean run.

What failed or went unchecked
-----------------------------

* The release runs ran at 3 or 7 jobs and the clean run at 8, so their times are not comparable.
* ``occ_lp``'s power is the SRAM views' figure, and a compiled SRAM with its enable low draws less than its view says.
* The hand-off Liberty and LEF are not compared with the layout by any check.
