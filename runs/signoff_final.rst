Whole sign-off after the reset fixes
====================================

The fixes that the own reset simulation called for (reset output flags, label 0 as the first tile row's above labels, TUSER formed only for an issued read) changed the RTL, so commit d90d62b was cloned into an empty folder again and rebuilt from synthesis to GDS, and the whole sign-off was run with ``--record``, followed by the own checks.
It took 16.5 minutes on 8 cores.
Its excerpts in ``runs/signoff/`` have since been replaced by those of the clean run of commit 7ad1f38 (``signoff_clean.rst``).

::

    PASS  slack        36 of 36 items passed, 145 s
    PASS  clocks       16 of 16 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 847 s
    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    scan_shift  PASS 8 chains of 1677, 1677, 1677, 1678, 1677, 1677, 1678, 77 flops, 3484 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 291.9 ps, skew at most 52.6 ps (limits 350 and 80 ps)
    slvt_share  PASS 1.9% of 51138 cells (limit 28%)
    outline     PASS core 129.33 x 258.66 um (2.000:1), utilization 51.95%, pins on their sides

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (85715e1)
     - This run (d90d62b)
   * - Setup slack at SS (func)
     - +102.5 ps
     - +75.7 ps
   * - Hold slack at SS, FF
     - +19.6, +9.0 ps
     - +24.1, +9.3 ps
   * - clk_core mean arrival at SS, FF
     - 270, 164 ps
     - 267, 163 ps
   * - Clock skew, port skew
     - 21.9, 8.6 ps
     - 23.5, 11.7 ps
   * - Cells after synthesis, placed
     - 48,904, 51,620
     - 48,709, 51,138
   * - SLVT share
     - 4.0%
     - 1.9%
   * - Power, IR drop
     - 90.4 mW, 2.26%
     - 89.9 mW, 2.26%
   * - Branch coverage, mutants (all, control)
     - 99.6%, 93.3%, 90%
     - 100%, 96.7%, 95%
   * - Own reset simulation
     - fail
     - pass

The worst setup path at SS now runs through the ingest's vector distance (a chain of eight full adders after a clock-gated stage register) with 75.7 ps to spare.
Setup slack fell by 27 ps against the first pass although the logic on that path did not change, because a new synthesis and placement put it elsewhere.
Figures that rest on the SRAMs' typical-only views are estimates, and the ECO revision was not part of this run.
