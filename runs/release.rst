Release runs of both revisions
==============================

On the clean-checkout build of commit 7ad1f38 (``runs/signoff_clean.rst``), ``signoff run --release`` was run for each revision, one after the other, at 8 jobs and each with its own output folder.
The release bars admit nothing open, and nothing stood in ``signoff/pending`` or ``tb/pending``.
The runs compared their figures with ``runs/signoff.csv`` of the same build, and the record check passed in both.

::

    SIGNOFF PASS occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    real    16m4.551s

    SIGNOFF PASS occ_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    real    16m46.537s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``occ``
     - ``occ_eco``
   * - Setup slack at SS (ps)
     - +109.6
     - +100.4
   * - Hold slack, worst of SS and FF (ps)
     - +3.9
     - +4.0
   * - Clock slew at TT (ps)
     - 33.9
     - 40.1
   * - IR drop, worst rail (%)
     - 2.04
     - 2.04
   * - DRC violations (76 windows)
     - 0
     - 0

On the same build ``make handoff`` wrote ``build/handoff/occ`` and ``build/handoff/occ_eco``, after checking that each revision's sign-off run had passed on the GDS and DEF that it hands over.
Each folder holds the GDS, LEF, Liberty at SS and FF, netlist, SPEF, ``occ_func.sdc`` and ``occ_shift.sdc``, the sign-off reports and a MANIFEST of sha256 sums.

The notes of both runs are those of the whole runs: the SRAMs' typical-only views make slack through them, power and IR drop estimates, the ASAP7 kit has no LVS deck, and the DRC deck ran on a fifth of the die's windows (``runs/drc_seeds.rst`` covers more).
