Clean sign-off of both revisions on the 2:1 outline
===================================================

A clone of commit 7ad1f38 in an empty folder, with an empty build folder, was built and signed off by ``make signoff RECORD=1``.
The layout and synthesis ran at 8 threads and the sign-off command at 8 jobs.
The make rebuilt the base from synthesis to GDS and views, applied the ECO to the routed base, synthesized the patched RTL, drew both pictures, and ran the sign-off command and the own checks for each revision.
It took 39 minutes 56 seconds of wall time, while two DRC runs at further seeds shared the machine.
``runs/signoff.csv`` comes from this run, and the excerpts in ``runs/signoff/`` were written from its output folders by ``make excerpts``.

::

    SIGNOFF PASS occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1677, 1677, 1677, 1678, 1677, 1677, 1678, 77 flops, 3484 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 296.0 ps, skew at most 53.3 ps (limits 350 and 80 ps)
    slvt_share  PASS 2.5% of 51254 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan_shift  PASS 8 chains of 1686, 1686, 1686, 1686, 1685, 1685, 1686, 77 flops, 3500 shift cycles
    reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
    clock_tree  PASS insertion at most 298.1 ps, skew at most 54.9 ps (limits 350 and 80 ps)
    slvt_share  PASS 2.5% of 51338 cells (limit 28%)
    outline     PASS die 132.57 x 265.14 um (35149.6 um2), core 128.25 x 260.82 um, margins 2.16 um, utilization 51.95%, pins on their sides

What changed since the last whole run
-------------------------------------

- The die is now exactly 2:1 (132.57 x 265.14 um, 35,150 um2, within the specification's 35,200), and the core is the die less its 2.16 um margins.
  Both are fixed numbers in the floorplan settings, so the macros, pins and every later stage moved once.
- The ECO hangs each new flop on the least loaded leaf of its clock branch whose buffer lies within 12 um, and fills each chain to its share (``runs/eco.rst``).
- The hand-off views are written from the sign-off's constraints, one SDC per mode.
- The testbench kills the two survivors of the last run (``runs/mutants_survivors.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous base (d90d62b, 1.968:1 die)
     - Base (7ad1f38)
     - ECO (7ad1f38)
   * - Setup slack at SS, func and shift (ps)
     - +75.7, +314
     - +109.6, +304.1
     - +100.4, +184.6
   * - Hold slack at SS and FF, func (ps)
     - +24.1, +9.3
     - +20.1, +3.9
     - +20.1, +4.0
   * - Hold slack at FF, shift (ps)
     - +9.3
     - +6.0
     - +6.1
   * - clk_core mean arrival at SS, FF (ps)
     - 267, 163
     - 268.6, 163.6
     - 269.1, 163.9
   * - Clock skew, port skew (ps)
     - 23.5, 11.7
     - 21.3, 7.7
     - 20.6, 8.0
   * - Clock slew at TT (ps, limit 60)
     - 33.8
     - 33.9
     - 40.1
   * - Insertion and skew over every sink at SS, own check (ps)
     - 291.9, 52.6
     - 296.0, 53.3
     - 298.1, 54.9
   * - IR drop VDD, VSS (%)
     - 2.01, 2.26
     - 1.87, 2.04
     - 1.87, 2.04
   * - Power on the workload (mW)
     - 89.9
     - 89.9
     - 90.0
   * - Placed cells, cell area
     - 51,138, 8,243 um2
     - 51,254, 8,236 um2
     - 51,338, 8,273 um2
   * - Coverage, mutants (all, control)
     - 100%, 96.7%, 95%
     - 100%, 100%, 100%
     - 100%, 100%, 100%

The base's worst setup path at SS runs in the ingest, from a beat field to the first-stage label (``ingest.beat_fields[17]`` to ``ingest.stage1_label[0]``), with 109.6 ps to spare.
In the ECO revision it is the first-level preference of lane 0 (``tie_labels[3]`` to ``argmin_stages.low_cost[91]``), with 100.4 ps.
The worst hold path at FF in both revisions and both modes is ``scan_in[7]`` into the first stage of the register-port reset synchronizer, a port path of the scan chain on ``clk_reg`` with 3.9 ps to spare.
It passes, but the margin is thin for a port whose driver sits at the level above, and the integration notes say so.
The routing stage had repaired hold to +10.1 ps at FF at global route (its margin is 10 ps), and the path lost 6 ps to detailed routing and extraction.
In the ECO revision the worst shift-mode setup path is the register read of CONTROL, which now passes an OR gate more on its way to ``read_hold[0]`` within the 1 ns bound of the crossing.

Not run in this make: the DRC at further seeds (``runs/drc_seeds.rst``) and the release run (``runs/release.rst``).
Figures that rest on the SRAMs' typical-only views (slack through the SRAMs, power and IR drop) are estimates.
