DRC at further seeds
====================

The sign-off's DRC check runs the flow's KLayout deck on a drawn fifth of the die's 10 um windows, 76 of 378, and the draw favours windows that hold more wires.
For each revision the check was run at four further seeds, each in its own output folder (``make drc-seeds``, seeds 11 to 14, five jobs each, two runs side by side), and ``scripts/drc_windows.py`` counted how many windows the default run and the four others covered together.
The layouts were those of commit 7ad1f38; the GDS files checked equal the clean checkout's in every record but the date stamps.

.. list-table::
   :header-rows: 1

   * - Revision
     - Seeds
     - Windows a run
     - Windows covered together
     - Result
   * - ``occ``
     - default, 11, 12, 13, 14
     - 76
     - 183 of 378 (48.4%)
     - 0 violations in every run
   * - ``occ_eco``
     - default, 11, 12, 13, 14
     - 76
     - 184 of 378 (48.7%)
     - 0 violations in every run

::

    occ: 76 windows (76 distinct), drc pass, 0 violations
    drc_occ_s11: 76 windows (76 distinct), drc pass, 0 violations
    drc_occ_s12: 76 windows (76 distinct), drc pass, 0 violations
    drc_occ_s13: 76 windows (76 distinct), drc pass, 0 violations
    drc_occ_s14: 76 windows (76 distinct), drc pass, 0 violations
    together: 183 of the die's 378 windows (48.4%)

Each run took 11 to 13 minutes.
The window count places each checked window on the die's grid by the drawing in its file, and every window of the ten runs found a place of its own.
Since the draw favours windows with more wires, the windows that no run drew are the ones with fewer wires, but they were not listed.
The router reported no violation on the whole die in either revision, and the deck's own run over every window was not made.
