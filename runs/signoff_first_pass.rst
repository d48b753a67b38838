First whole sign-off from a clean checkout
==========================================

With the crossings and the unread input bits listed, the repository at commit 85715e1 was cloned into an empty folder and rebuilt from synthesis to GDS by ``make final views picture-final``, and the whole sign-off was run with ``--record``.
The rebuild and the run took 15.5 minutes on 8 cores.

::

    PASS  slack        36 of 36 items passed, 161 s
    PASS  crossings    5 of 5 items passed, 170 s
    PASS  clocks       16 of 16 items passed, 432 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  drc          3 of 3 items passed, 787 s
            note: 71380 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 857 s
    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +102.5 / +245.2 / +295.7 ps
   * - Hold slack, SS / TT / FF (func)
     - +19.6 / +13.7 / +9.0 ps
   * - clk_core mean arrival, SS / FF
     - 270 / 164 ps
   * - Clock skew, port skew
     - 21.9 ps, 8.6 ps
   * - Clock slew at TT
     - 25.4 ps
   * - Power (workload), of which SRAMs
     - 90.4 mW, 62.5 mW
   * - Static IR drop
     - 2.26% (15.8 mV)
   * - Cells (synthesis, placed)
     - 48,904, 51,620
   * - Die, core
     - 133.65 x 262.98 um, 129.33 x 258.66 um
   * - Router markers, DRC violations
     - 0, 0
   * - Mutants caught (all, control)
     - 93.3%, 90%
   * - Coverage (lines, branches)
     - 100%, 99.6%

The project's own checks then ran on the same layout and the four-state reset simulation failed.
``m_axis_tlast`` and ``m_axis_tuser`` were unknown while ``m_axis_tvalid`` was low, since their flops had no reset, and every label of the first tile was unknown in the gate-level run, because the above-label register of a frame's first tile row was never written.
Both were fixed in the RTL (commit a0174b9), so this pass no longer describes the current design and the sign-off was run again (see the table in the README).

The SRAMs have typical views only, so slack on paths through them, and the power and IR figures, are estimates.
