Release 1.3
===========

Release 1.3 makes the two-lane derivative ``occ_l2`` a released level beside the six levels of release 1.2, on the die that its locked limits now hold as a goal (at most 29,200 um2).
It also adds the cost-bank order check to the SRAM model, ties the own checks and the hand-off to the files that they read, and records the derivative's DRC at further seeds.
A clone of commit f8d5c32 in an empty folder beside the lock, with an empty build folder, was built and signed off by ``make signoff RECORD=1``.
The three layouts (``occ``, ``occ_1200``, ``occ_l2``) were built side by side with their ECOs and metal revisions, and the seven sign-off runs then went one after another at 8 jobs, each followed by its own checks.
It took 2 hours 3 minutes of wall time, beside the derivative's DRC seeds, the first release runs and a CI trial.
``runs/signoff.csv``, the excerpts in ``runs/signoff/`` and the pictures come from this run.

Every layout is byte for byte that of the clean run of d26468d: the final DEFs of ``occ`` and ``occ_l2`` have the same SHA-256 (``7d100c61...`` and ``98d7adb3...``), and the routed database of ``occ_l2`` too (``4a20599e...``).
``runs/signoff.csv`` came out identical to the committed file, so the six released levels' rows are still release 1.2's, row for row, and the derivative's are those of its first pass.

::

    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS occ_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on all seven layouts with the figures of release 1.2 and of the derivative's first pass.
Each result now names the files that it read:

::

    scan_shift  PASS 8 chains of 1034, 1034, 1034, 1034, 1034, 1034, 1034, 79 flops, 2196 shift cycles
        read netlist build/occ_l2/final.v sha256 e4093b93fff9ee96762b4f415c7282d208722ddfff50e85c77834bcc473b8dfd
        read chains build/occ_l2/reports/scan_chains.rpt sha256 6ed4a0675536c40502b09c093744d3d28b77dac8637b97b1aa6aa8548a65dd6b
    outline     PASS die 120.69 x 241.38 um (29132.2 um2), core 116.37 x 237.06 um, margins 2.16 um, utilization 51.97%, pins on their sides
        read layout build/occ_l2/final.def sha256 98d7adb3ff9daf2ddad89895462704581f3573f19516f7fc3b0c2e25c8371188

The mutant check of every level caught all 30 of its default draw and all 20 of its control draw.
For ``occ_l2`` that is two more of the default draw than the first pass, because the SRAM model's order check catches mutants 8 and 25 (run record ``mutants_l2.rst``).
The die goal is judged with the throughput goal:

::

    goals: tile_cycles_at_4_lanes pass 1031 (at most 1100)
    goals: die_area_um2 pass 29132 (at most 29200)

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

The release bars admit nothing open, and nothing stood in ``signoff/pending`` or ``tb/pending``.
Each release run compared its figures with ``runs/signoff.csv`` of the same build, and the record check passed in all seven.

Hand-off
--------

``make handoff`` then wrote the seven folders in ``build/handoff/``, each with its GDS, DEF, LEF, Liberty at SS and FF, netlist, SPEF, an SDC per mode, the sign-off reports, the own checks' results and a MANIFEST of SHA-256 sums.

::

    handoff: occ: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks, the spare report read
    handoff: occ_eco: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_metal: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_eco_metal: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_1200: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks, the spare report read
    handoff: occ_eco_1200: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks read
    handoff: occ_l2: the handed GDS, DEF, netlist and SPEF are the files that sign-off, 5 own checks, the spare report read

The refusal was shown on ``occ_l2`` in the working tree with the hand-off code of commit 4fdf5cd, on the same layout.
One comment line was appended to ``build/occ_l2/final.def`` after its sign-off and own checks, and ``make handoff-level LEVEL=occ_l2`` was run.
The GDS was streamed again from the edited DEF, and the hand-off was refused and its folder removed:

::

    handoff: occ_l2: build/occ_l2/final.gds is not the file that sign-off judged (sha256 96748b01..., judged 5798a52a...)
    handoff: occ_l2: the handed build/handoff/occ_l2/occ.gds is not the file that sign-off judged (sha256 96748b01..., judged 5798a52a...)
    handoff: occ_l2: build/occ_l2/final.def is not the file that sign-off judged (sha256 853ad647..., judged 98d7adb3...)
    handoff: occ_l2: the handed build/handoff/occ_l2/occ.def is not the file that sign-off judged (sha256 853ad647..., judged 98d7adb3...)
    handoff: occ_l2: build/occ_l2/final.def changed after own check outline read it (sha256 853ad647..., read 98d7adb3...)
    handoff: occ_l2: the handed build/handoff/occ_l2/occ.def is not the layout that own check outline read (sha256 853ad647..., read 98d7adb3...)
    handoff: occ_l2 refused, 6 problems

With the DEF restored the hand-off was still refused, on the GDS alone, since the GDS streamed again carries a new date stamp and is not the file that sign-off judged.
The pytest cases of ``tests/test_handoff_inputs.py`` cover the other refusals.

DRC at further seeds
--------------------

The derivative's DRC ran at seeds 11 to 24 on the release build, at 4 jobs beside the sign-off and release runs, about 9 to 10 minutes each.
The window count adds each run's windows to those of the runs before it, in this order:

::

    occ_l2: 65 windows (65 distinct), drc pass, 0 violations, 65 of 325 covered so far (20.0%)
    drc_occ_l2_s11: 65 windows (65 distinct), drc pass, 0 violations, 96 of 325 covered so far (29.5%)
    drc_occ_l2_s12: 65 windows (65 distinct), drc pass, 0 violations, 117 of 325 covered so far (36.0%)
    drc_occ_l2_s13: 65 windows (65 distinct), drc pass, 0 violations, 130 of 325 covered so far (40.0%)
    drc_occ_l2_s14: 65 windows (65 distinct), drc pass, 0 violations, 138 of 325 covered so far (42.5%)
    drc_occ_l2_s15: 65 windows (65 distinct), drc pass, 0 violations, 146 of 325 covered so far (44.9%)
    drc_occ_l2_s16: 65 windows (65 distinct), drc pass, 0 violations, 148 of 325 covered so far (45.5%)
    drc_occ_l2_s17: 65 windows (65 distinct), drc pass, 0 violations, 150 of 325 covered so far (46.2%)
    drc_occ_l2_s18: 65 windows (65 distinct), drc pass, 0 violations, 153 of 325 covered so far (47.1%)
    drc_occ_l2_s19: 65 windows (65 distinct), drc pass, 0 violations, 155 of 325 covered so far (47.7%)
    drc_occ_l2_s20: 65 windows (65 distinct), drc pass, 0 violations, 158 of 325 covered so far (48.6%)
    drc_occ_l2_s21: 65 windows (65 distinct), drc pass, 0 violations, 159 of 325 covered so far (48.9%)
    drc_occ_l2_s22: 65 windows (65 distinct), drc pass, 0 violations, 163 of 325 covered so far (50.2%)
    drc_occ_l2_s23: 65 windows (65 distinct), drc pass, 0 violations, 167 of 325 covered so far (51.4%)
    drc_occ_l2_s24: 65 windows (65 distinct), drc pass, 0 violations, 173 of 325 covered so far (53.2%)
    together: 173 of the die's 325 windows (53.2%)

Every run passed with no violation, so 173 of the derivative's 325 windows (53.2%) have now been checked clean.
The review asked for 75%, and the runs stopped short of it.
The draws overlap heavily, as the sign-off command's draw favours windows that hold more wires: the first four seeds added 31, 21, 13 and 8 new windows, and the last ten between 1 and 6 each.
At that rate the 71 windows still missing to 75% would take several dozen further runs of about 10 minutes, which did not fit beside the release runs.
The router's own check, which covers the whole die, found no violation.
The released levels keep the coverage that release 1.2 records: 114 of 378 windows (30.2%) for the two metal levels and the default 76 (20.1%) for the other four.

The derivative, first pass and release
--------------------------------------

The layout is the same, so every layout figure is the same, and only the bench's figures moved.

========================================  ==================================  ==================================
Figure                                    First pass (d26468d)                Release (f8d5c32)
========================================  ==================================  ==================================
Setup at SS, func and shift               +93.5 ps, +357.0 ps                 +93.5 ps, +357.0 ps
Hold at SS and FF                         +36.4 ps, +11.8 ps                  +36.4 ps, +11.8 ps
Clock insertion and skew, every sink      at most 267.9 ps and 49.9 ps        at most 267.9 ps and 49.9 ps
Mean clk_core arrival at SS               242.2 ps                            242.2 ps
IR drop, VDD and VSS                      1.48%, 1.55%                        1.48%, 1.55%
Power and leakage on the workload         78.7 mW, 1.43 mW                    78.7 mW, 1.43 mW
SLVT share                                1.7%                                1.7%
Die, utilization at the floorplan         29,132.2 um2, 51.97%                29,132.2 um2, 51.97% (goal 29,200)
Utilization at sign-off                   53.5%                               53.5%
Cells after synthesis and placed          30,277 and 33,098                   30,277 and 33,098
Hold cells                                1,472                               1,472
Spares                                    25 clusters, 670 cells, 27 flops    25 clusters, 670 cells, 27 flops
Tile cycles at two lanes                  2,062                               2,062 (at most 2,200)
Mutants, all and control                  28/30, 19/20 (20/20 at 2aa5709)      30/30, 20/20
Lines and branches                        100%, 100%                          100%, 100%
DRC windows checked                       138 of 325 (42.5%)                  173 of 325 (53.2%)
Sign-off                                  SIGNOFF PASS                        SIGNOFF PASS, release PASS
========================================  ==================================  ==================================

The hold cells by cause, from ``make hold-report LEVEL=occ_l2`` on the release build, with ``occ`` in the second column:

::

    by cause                                        occ     occ_l2
      SRAM input                                    504        511
      ingest port input                             293        317
      register port input                             7          0
      register to register                          250         80
      reset port input                                0          1
      scan input port                                19         26
      scan shift                                   2558        537

A trial build of CI on a clean clone of f8d5c32 with an empty home folder (``.ci/run``) ended with ``154 passed, 0 failed`` in 828 s.

What failed or went unchecked
-----------------------------

* The review's aim of 75% of the derivative's DRC windows was not reached (53.2% after 15 draws), as above.
* The release runs ran at 3 or 7 jobs and the clean run at 8, so their times are not comparable.
* The refusal of a touched DEF was shown on the working-tree build, not on the release build, because streaming the GDS again would have left the release build without a signed-off GDS.
* The hand-off Liberty and LEF are not compared with the layout by any check.
