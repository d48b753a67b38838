Tie-break ECO on the routed base
================================

The ECO revision adds CONTROL[0] (TIE_PREVIOUS), reads revision 1 in INFO, and drives the carry-in of the 192 kept ``occ_compare_select`` nodes from a per-lane delay line of the block's own old label.
It is a script on the routed base database (``build/occ/9_final.odb``), with LANES = 4, and the result has a sign-off configuration of its own.
The ECO was first run on the base of commit d90d62b. After the outline became a 2:1 die, the base was laid out again and the ECO was applied to the new base and signed off from a clean checkout of commit 7ad1f38, together with the base (``runs/signoff_clean.rst``).

How the ECO is built
--------------------

``eco/eco.tcl`` opens the base database, takes out the fill and builds the trial's netlist edit directly in the database, cell by cell.
The logic is the one that the equivalence checker proved in the trial of the ECO, with two changes:

- The base's OR2 on the core reset synchronizer was merged into an OA21 by timing repair, so both synchronized reset terms are rebuilt from the second stage, the port and ``scan_mode``.
  That costs one OR2 more than the trial (276 cells against 275).
- The two slot 0 flops of each line and the CONTROL flop are SDFHx4, for the reason given under the first attempt below.

Each new cell is placed at the mean of the cells it connects to and legalized with every old cell locked, so no old cell moved.
The furthest new cell landed 3.3 µm from its target.
A new flop takes the ``scan_en`` net of the nearest old flop on the same clock branch (the lane's clock gate, or the ungated core tree for CONTROL).
Its clock leaf and chain place are chosen as described under Clock leaves and chains below.
No clock cell was added or moved.
The 192 tie cells that held the carry-in pins low lose their only load and are removed.
The touched nets lose their wires and are routed again by incremental global routing and detailed routing, after which the base flow's finish stage fills the rows, checks the layout and extracts it.
The script traces every chain from ``scan_in`` to ``scan_out`` and writes the chain report of the ECO layout.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells added
     - Contents
   * - ``regs``
     - 24
     - CONTROL flop, reset and access terms, address decode, two read terms
   * - ``lanes[0]``
     - 66
     - 8-stage line, first-level decode, 16 root compares
   * - ``lanes[1]`` to ``lanes[3]``
     - 3 × 62
     - as lane 0 with a 7-stage line
   * - Total
     - 276
     - 59 flops and 217 gates, with 192 carry-in and 2 data pins reconnected and 192 tie cells removed

Sign-off counted 276 cells added, 0 moved and 0 resized, against the limit of 500 added or moved.

Clock leaves and chains
-----------------------

In the first sign-off each new flop took the clock leaf and chain place of the nearest old flop.
One leaf of lane 1 took 12 new flops (67 sinks), the clock slew at TT rose from 33.8 to 52.2 ps and the skew over every sink from 52.6 to 60.1 ps.
The new flops went into three chains, which grew to 1,702 and 1,703 flops, and the shift took 3,534 cycles against the base's 3,484.

The script now works in two steps after the new cells are placed.

- Clock leaves. No leaf may grow past the largest fanout that the base tree built (57 sinks).
  A new flop takes the least loaded leaf of its branch whose buffer lies within 12 µm, else the leaf whose buffer is nearest.
  A leaf was first judged by its nearest sink and then by the growth of the box around its buffer and sinks.
  Both let a flop join a leaf that stretches 50 µm from its buffer, and the slew at that far flop rose to 46.0 ps, so the buffer's distance decides.
- Chains. The core chains must end within one flop of each other, so each chain has a share of the 59 new flops.
  A new flop goes just ahead of an old flop whose predecessor in the chain sits on the new flop's clock branch.
  On the first try the new flops of lane 0 sat after flops of the ungated tree, which the clock reaches 38 ps earlier at FF, and their shift paths missed hold by 2.7 ps.
  The shares are filled by an assignment that moves an earlier flop to another chain when a later one finds its chains full.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO, nearest leaf (d90d62b base)
     - ECO, spread leaves (7ad1f38)
   * - Clock leaves that took new flops
     - -
     - one took 12, largest 67 sinks
     - 39, largest 57 sinks
   * - Clock slew at TT (ps, limit 60)
     - 33.9
     - 52.2
     - 40.1
   * - Insertion and skew over every sink at SS (ps)
     - 296.0, 53.3
     - 299.7, 60.1
     - 298.1, 54.9
   * - Core chains (flops)
     - 1,677 to 1,678
     - 1,677 to 1,703
     - 1,685 to 1,686
   * - Shift cycles
     - 3,484
     - 3,534
     - 3,500

The slew stays 6 ps above the base's.
The worst pin is ``lanes[0].relax_lane.tie_labels[9]``, which sits 55 µm from the nearest buffer of lane 0's branch, since the delay line lies beside the argmin trees rather than among lane 0's flops.
Moving those flops nearer the buffer would lengthen the tie-break path, which already binds setup in the ECO revision.

First attempt
-------------

With SDFHx1 flops throughout, the layout routed clean, but the finish stage reported 84 slew misses against the 320 ps limit::

    eco_lane3_root_differ_5/A             320.00  385.08  -65.08 (VIOLATED)
    lanes[3].relax_lane.tie_labels[0]$_DFF_P_/QN  320.00  384.90  -64.90 (VIOLATED)
    eco_control_next_inverse/B2           320.00  348.83  -28.83 (VIOLATED)
    regs.tie_previous$_DFFE_PP_/QN        320.00  348.66  -28.66 (VIOLATED)

Each slot 0 flop drives the 16 root gates of its lane, and the CONTROL flop drives a net that runs from the register block to all four lanes.
Those nine flops were made SDFHx4, which removed every miss without adding a cell.

Sign-off
--------

The first sign-off of the ECO revision, on the d90d62b base, failed only ``frozen`` (its exceptions were written with brackets, which the check reads as character sets) and then ``record``, since no run had recorded the revision's figures.
It was never recorded, so that revision was not signed off.

The ECO on the 2:1 base passed the whole sign-off from a clean checkout of commit 7ad1f38, recorded with ``--record``::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 927 s
    SIGNOFF PASS occ_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - ECO
   * - Setup at SS, func (ps)
     - +109.6
     - +100.4
   * - Hold at SS and FF, func (ps)
     - +20.1, +3.9
     - +20.1, +4.0
   * - Clock slew at TT (ps, limit 60)
     - 33.9
     - 40.1
   * - IR drop VDD, VSS (%)
     - 1.87, 2.04
     - 1.87, 2.04
   * - Power on the workload (mW)
     - 89.9
     - 90.0
   * - cells_added, cells_moved, cells_resized, cells_removed
     - -
     - 276, 0, 0, 192
   * - nets_rerouted
     - -
     - 770

The worst setup path at SS is lane 0's first-level preference, from ``tie_labels[3]`` to ``argmin_stages.low_cost[91]``.
The equivalence check proved the ECO layout's netlist against a fresh synthesis of the patched RTL (``build/eco/synth/occ.v``, which is never used for layout), and the rtl check proved it against the patched RTL.
The picture ``runs/layout_eco.png`` shows the routed ECO revision with its 276 new cells circled in red, beside the base's ``runs/layout.png``.

Not done
--------

- The ECO at LANES = 2, which has no routed base.
- Hold padding and setup repair, which the figures above did not call for.
