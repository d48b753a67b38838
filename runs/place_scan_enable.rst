Placement with a free scan enable
=================================

The layout leaves ``scan_en`` free in the functional constraints, so that the scan shift paths get hold repair.
The first placement of the full netlist read a setup WNS of -3,905 ps and a TNS of -44.4 ns at the SS corner, on about 12,000 endpoints.

Every failing endpoint was a scan-enable pin of a ``clk_core`` flop.
The constraints gave ``scan_en`` the register port's 4,500 ps budget on ``clk_reg`` as well as the ingest budget on ``clk_core``, and that budget was timed against the 1 ns core clock.
Timing repair then swapped the threshold flavor of about 9,400 cells to chase a path that does not exist in operation.

``scan_en`` only changes while the clocks are stopped between shift and capture, or at the 100 MHz shift clock.
The free variant now gives it the ingest budget on ``clk_core`` and a setup false path, with hold still timed.
Sign-off's shift mode times its setup and hold at the 100 MHz shift clock, with the same budget (run record *Timing of scan_en in shift mode*).
Sign-off's functional mode holds ``scan_en`` at 0 by case analysis and is not affected.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst slack (ps)
   * - scan_en with both budgets
     - -3,905
     - -44.4
     - -3,905
   * - scan_en held at 0
     - 0
     - 0
     - +81.3

The second row is the placed design of the synthesis above (``5_place``), with repair on.
The free variant with the new constraint is the one that CI runs.
