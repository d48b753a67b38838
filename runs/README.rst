Runs
====

Each row is one run that decided something. WNS and TNS are setup at the SS corner, hold is the worst of SS and FF, cell area is the standard-cell area without macros, and utilization is cells and macros over the core area.
Overflow is global-route overflow and DRC the router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization (%)
   * - Synthesis, LANES 4 and 2
     - `synth_lanes.rst <synth_lanes.rst>`_
     - synthesis
     - -5 (estimate)
     - -
     - -
     - -
     - -
     - 7,057 (LANES 4)
     - -
   * - Placement, free ``scan_en`` with both budgets
     - `place_scan_enable.rst <place_scan_enable.rst>`_
     - placement
     - -3,905
     - -44.4
     - -
     - -
     - -
     - -
     - 53
   * - Placement, ``scan_en`` held
     - `place_scan_enable.rst <place_scan_enable.rst>`_
     - placement
     - 0 (+81.3)
     - 0
     - -
     - -
     - -
     - 8,119
     - 52.6
   * - First mutant run
     - `mutants_first.rst <mutants_first.rst>`_
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ECO trial, +275 cells
     - `eco_trial.rst <eco_trial.rst>`_
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Sign-off run 1
     - `route_first.rst <route_first.rst>`_
     - sign-off
     - +94.4
     - 0
     - +0.13
     - 0
     - 0
     - -
     - 54
   * - Sign-off run 4
     - `route_first.rst <route_first.rst>`_
     - sign-off
     - +102.5
     - 0
     - +9.0
     - 0
     - 0
     - 8,451
     - 53.6
   * - Whole sign-off, first pass
     - `signoff_first_pass.rst <signoff_first_pass.rst>`_
     - sign-off (SIGNOFF PASS, own reset check failed)
     - +102.5
     - 0
     - +9.0
     - 0
     - 0
     - 8,319
     - 53.6
   * - Whole sign-off after the reset fixes
     - `signoff_final.rst <signoff_final.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +75.7
     - 0
     - +9.3
     - 0
     - 0
     - 8,243
     - 53.4
   * - ECO on the routed base
     - `eco.rst <eco.rst>`_
     - sign-off of the ECO revision (SIGNOFF PASS, own checks pass)
     - +73.2
     - 0
     - +9.5
     - 0
     - 0
     - +276 cells
     - 53
   * - Base on the 2:1 die, clean checkout of 7ad1f38
     - `signoff_clean.rst <signoff_clean.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +109.6
     - 0
     - +3.9
     - 0
     - 0
     - 8,236
     - 53.3
   * - ECO on the 2:1 base, clean checkout of 7ad1f38, +276 cells
     - `signoff_clean.rst <signoff_clean.rst>`_, `eco.rst <eco.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +100.4
     - 0
     - +4.0
     - 0
     - 0
     - 8,273
     - 53.5
   * - DRC at four further seeds, both revisions
     - `drc_seeds.rst <drc_seeds.rst>`_
     - DRC (0 violations, 48% of the windows together)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - Release runs of both revisions, 7ad1f38 build
     - `release.rst <release.rst>`_
     - release sign-off
     - +109.6, +100.4
     - 0
     - +3.9, +4.0
     - 0
     - 0
     - 8,236, 8,273
     - 53.3, 53.5
   * - Released layout timed at 0.833 ns, cone report
     - `speed_grade.rst <speed_grade.rst>`_
     - finished layout of ``occ``
     - -77.4
     - -
     - -
     - -
     - -
     - 8,236
     - 53.3
   * - ``occ_1200``, first layout, released margins and pin placer
     - `speed_grade.rst <speed_grade.rst>`_
     - sign-off of slack, electrical and frozen (210 pins moved)
     - +41.8
     - 0
     - +14.5
     - 0
     - 0
     - -
     - -
   * - ``occ_1200``, released pins, b7f0f2b
     - `speed_grade.rst <speed_grade.rst>`_
     - sign-off (all checks but the record passed, IR 2.45% over the 2.4% share)
     - +39.7
     - 0
     - +15.3
     - 0
     - 0
     - 8,469
     - 54.0
   * - ``occ_1200``, released pins, M8 and M7 straps, 40 ps setup margin, a29976b
     - `speed_grade.rst <speed_grade.rst>`_
     - finish (flow's extraction)
     - +64.8
     - 0
     - +12.9
     - 0
     - 0
     - -
     - 54
   * - ``occ_eco_1200``, trial of the grade's ECO script, +421 cells
     - `speed_grade.rst <speed_grade.rst>`_
     - sign-off (all checks but the record passed)
     - +68.2
     - 0
     - +13.6
     - 0
     - 0
     - 8,513
     - 54.2
   * - Clean checkout of 744bdac, ``occ_1200``
     - `release_1_1.rst <release_1_1.rst>`_, `speed_grade.rst <speed_grade.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +69.3
     - 0
     - +13.8
     - 0
     - 0
     - 8,463
     - 54.0
   * - Clean checkout of 744bdac, ``occ_eco_1200``, +421 cells
     - `release_1_1.rst <release_1_1.rst>`_, `speed_grade.rst <speed_grade.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +68.2
     - 0
     - +13.6
     - 0
     - 0
     - 8,513
     - 54.2
   * - Clean checkout of 744bdac, ``occ`` and ``occ_eco``
     - `release_1_1.rst <release_1_1.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass, figures as released)
     - +109.6, +100.4
     - 0
     - +3.9, +4.0
     - 0
     - 0
     - 8,236, 8,273
     - 53.3, 53.5
   * - Release runs of all four levels, 744bdac build
     - `release_1_1.rst <release_1_1.rst>`_
     - release sign-off
     - +109.6, +100.4, +69.3, +68.2
     - 0
     - +3.9, +4.0, +13.8, +13.6
     - 0
     - 0
     - -
     - -

   * - Spare cells in both bases, trial of the metal change
     - `spares.rst <spares.rst>`_
     - sign-off (SIGNOFF PASS)
     - +123.9, +11.6
     - 0
     - +15.3, +13.7
     - 0
     - 0
     - 8,480, 8,596
     - 54.1, 54.4
   * - Metal-only TILE_DROPPED on ``occ`` and ``occ_eco``
     - `metal_eco.rst <metal_eco.rst>`_
     - sign-off (SIGNOFF PASS, frozen base layers)
     - +123.7, +102.5
     - 0
     - +15.3, +11.8
     - 0
     - 0
     - 8,480, 8,517
     - 54.1, 54.2
   * - Clean checkout of ee050a6, all six levels
     - `release_1_2.rst <release_1_2.rst>`_
     - sign-off and release sign-off (SIGNOFF PASS, own checks pass, hand-off)
     - +123.9, +102.6, +123.7, +102.5, +11.6, +10.7
     - 0
     - +15.3, +11.8, +15.3, +11.8, +13.7, +14.8
     - 0
     - 0
     - -
     - -
   * - Two-lane derivative, first synthesis
     - `derivative_l2.rst <derivative_l2.rst>`_
     - synthesis
     - -52.6 (estimate)
     - -2.33 (estimate)
     - -
     - -
     - -
     - 4,331
     - -
   * - Two-lane derivative, released margins (run A, working tree)
     - `derivative_l2.rst <derivative_l2.rst>`_
     - sign-off (28 passed, record failed)
     - +68.5
     - 0
     - +3.4
     - 0
     - 0
     - 5,203
     - 53.6
   * - Two-lane derivative, hold repair after extraction (run B, working tree)
     - `derivative_l2.rst <derivative_l2.rst>`_
     - sign-off slack and electrical checks
     - +68.5
     - 0
     - +11.7
     - 0
     - 0
     - -
     - -
   * - Two-lane derivative, clean checkout of d26468d (run C)
     - `derivative_l2.rst <derivative_l2.rst>`_, `mutants_l2.rst <mutants_l2.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +93.5
     - 0
     - +11.8
     - 0
     - 0
     - 5,187
     - 53.5
   * - Clean checkout of d26468d, the six released levels
     - `derivative_l2.rst <derivative_l2.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +123.9, +102.6, +123.7, +102.5, +11.6, +10.7
     - 0
     - +15.3, +11.8, +15.3, +11.8, +13.7, +14.8
     - 0
     - 0
     - -
     - -
   * - Clean checkout of f8d5c32, all seven levels
     - `release_1_3.rst <release_1_3.rst>`_
     - sign-off and release sign-off (SIGNOFF PASS, own checks pass, hand-off)
     - +123.9, +102.6, +123.7, +102.5, +11.6, +10.7, +93.5
     - 0
     - +15.3, +11.8, +15.3, +11.8, +13.7, +14.8, +11.8
     - 0
     - 0
     - 5,187 (``occ_l2``)
     - 53.5 (``occ_l2``)
   * - Power revision, SRAM gates as leaves of the tree, first full pass (commit aea4f51)
     - `power_revision.rst <power_revision.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +72.0
     - 0
     - +11.7
     - 0
     - 0
     - 8,580
     - 54.4
   * - Power revision, register-group gates and the ``scan_mode`` repair (commit bc42f83)
     - `power_revision.rst <power_revision.rst>`_
     - sign-off (SIGNOFF PASS, own checks pass)
     - +63.7
     - 0
     - +10.7
     - 0
     - 0
     - 8,591
     - 54.4
   * - Clean checkout of bc42f83, all eight levels
     - `release_1_4.rst <release_1_4.rst>`_
     - sign-off and release sign-off (SIGNOFF PASS, own checks pass, hand-off)
     - +123.9, +102.6, +123.7, +102.5, +11.6, +10.7, +93.5, +63.7
     - 0
     - +15.3, +11.8, +15.3, +11.8, +13.7, +14.8, +11.8, +10.7
     - 0
     - 0
     - 8,591 (``occ_lp``)
     - 54.4 (``occ_lp``)

   * - Hand-off views on the release 1.4 build, first comparisons and fixes
     - `handoff_views.rst <handoff_views.rst>`_
     - hand-off view checks (models and abstract), all eight levels
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Clean checkout of ffa39ab, all eight levels
     - `release_1_5.rst <release_1_5.rst>`_
     - sign-off and release sign-off (SIGNOFF PASS, own checks pass, hand-off with both view checks)
     - +123.9, +102.6, +123.7, +102.5, +11.6, +10.7, +93.5, +63.7
     - 0
     - +15.3, +11.8, +15.3, +11.8, +13.7, +14.8, +11.8, +10.7
     - 0
     - 0
     - 8,591 (``occ_lp``)
     - 54.4 (``occ_lp``)

   * - Metal change on ``occ_1200`` and ``occ_eco_1200``, three tries on the release 1.5 build, the third of which is the released change
     - `metal_eco.rst <metal_eco.rst>`_
     - sign-off of the third try (all checks but ``record`` pass, own checks pass)
     - +10.9, +10.3
     - 0
     - +13.7, +14.8
     - 0
     - 0
     - 8,596, 8,647
     - 54.4, 54.6
   * - Clean checkout of 24b3d15, all ten levels
     - `release_1_6.rst <release_1_6.rst>`_
     - sign-off and release sign-off (SIGNOFF PASS, own checks pass, hand-off with both view checks)
     - +123.9, +102.6, +123.7, +102.5, +11.6, +10.7, +10.9, +10.3, +93.5, +63.7
     - 0
     - +15.3, +11.8, +15.3, +11.8, +13.7, +14.8, +13.7, +14.8, +11.8, +10.7
     - 0
     - 0
     - 8,591 (``occ_lp``)
     - 54.4 (``occ_lp``)
   * - Paths from ``scan_en`` in shift mode, with the constraints of 24b3d15 and of 80d41ec, on the layouts of the 80d41ec run
     - `scan_enable_shift.rst <scan_enable_shift.rst>`_
     - timing of the routed levels (no path before; after, every scan flop reached)
     - +8,050.6 (``scan_en``, setup)
     - 0
     - +18.2 (``scan_en``, FF)
     - -
     - -
     - -
     - -
   * - Clean checkout of 80d41ec, all ten levels
     - `release_1_7.rst <release_1_7.rst>`_
     - sign-off and release sign-off (SIGNOFF PASS, own checks pass, hand-off with both view checks)
     - +123.9, +102.6, +123.7, +102.5, +11.6, +10.7, +10.9, +10.3, +93.5, +63.7
     - 0
     - +15.3, +11.8, +15.3, +11.8, +13.7, +14.8, +13.7, +14.8, +11.8, +10.7
     - 0
     - 0
     - 8,591 (``occ_lp``)
     - 54.4 (``occ_lp``)

``signoff.csv`` holds the figures of the clean run of commit bc42f83 for the eight levels of release 1.4, written by ``signoff run --record``, and the sign-off command compares later runs with it. It is identical to the committed file of that commit, whose rows for the seven levels of release 1.3 are those of the f8d5c32 run and whose ``occ_lp`` rows are those of its closure run. The clean runs of ffa39ab (release 1.5) and 24b3d15 (release 1.6) wrote those rows again byte for byte, and the 24b3d15 run added the rows of ``occ_metal_1200`` and ``occ_eco_metal_1200``. The clean run of 80d41ec (release 1.7) changed ``timed_endpoints`` and ``exceptions`` on every level, since the shift mode now times ``scan_en``, and wrote every other row again unchanged.
``layout.png`` and ``layout_1200.png`` are the routed bases with their spare cells marked in blue, ``layout_eco.png`` and ``layout_eco_1200.png`` the tie-break ECOs with their new cells circled in red, ``layout_metal.png``, ``layout_eco_metal.png``, ``layout_metal_1200.png`` and ``layout_eco_metal_1200.png`` the metal revisions with the spares that they use circled in red and their rewired nets in yellow, and ``layout_l2.png`` and ``layout_lp.png`` the two-lane derivative and the power revision with their spare cells in blue. The two 1.2 GHz metal pictures come from the 24b3d15 run and the others from the bc42f83 run, whose layouts are byte for byte those of every later release.
They are drawn by ``make picture-final``, ``make eco-picture`` and the metal levels' ``-picture`` targets, and reduced by ``make runs-pictures``.
``signoff/`` holds excerpts of the 80d41ec run for all ten levels, written by ``make excerpts``.
