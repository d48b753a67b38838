Tie-break ECO on the routed base
================================

The ECO revision adds CONTROL[0] (TIE_PREVIOUS), reads revision 1 in INFO, and drives the carry-in of the 192 kept ``occ_compare_select`` nodes from a per-lane delay line of the block's own old label.
We applied it as a script on the routed base database (``build/occ/9_final.odb``, commit 27caf6d), with LANES = 4, and signed off the result with its own configuration.

How the ECO is built
--------------------

``eco/eco.tcl`` opens the base database, takes out the fill and builds the trial's netlist edit directly in the database, cell by cell.
The logic is the one that the equivalence checker proved in the trial of the ECO, with two changes:

- The base's OR2 on the core reset synchronizer was merged into an OA21 by timing repair, so both synchronized reset terms are rebuilt from the second stage, the port and ``scan_mode``.
  That costs one OR2 more than the trial (276 cells against 275).
- The two slot 0 flops of each line and the CONTROL flop are SDFHx4, for the reason given under the first attempt below.

Each new cell is placed at the mean of the cells it connects to and legalized with every old cell locked, so no old cell moved.
The furthest new cell landed 4.4 µm from its target.
A new flop takes the clock leaf, the ``scan_en`` net and the chain place of the nearest old flop on the same clock branch (the lane's clock gate, or the ungated core tree for CONTROL), and is stitched in just ahead of that flop.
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
The new flops went into chains 2, 3 and 4, which grew from 1,677, 1,678 and 1,677 flops to 1,686, 1,702 and 1,703.

First attempt
-------------

With SDFHx1 flops throughout, the layout routed clean, but the finish stage reported 84 slew misses against the 320 ps limit::

    eco_lane3_root_differ_5/A             320.00  385.08  -65.08 (VIOLATED)
    lanes[3].relax_lane.tie_labels[0]$_DFF_P_/QN  320.00  384.90  -64.90 (VIOLATED)
    eco_control_next_inverse/B2           320.00  348.83  -28.83 (VIOLATED)
    regs.tie_previous$_DFFE_PP_/QN        320.00  348.66  -28.66 (VIOLATED)

Each slot 0 flop drives the 16 root gates of its lane, and the CONTROL flop drives a net that runs from the register block to all four lanes.
We made those nine flops SDFHx4, which removed every miss without adding a cell.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (finish stage, extracted)
     - Base
     - ECO, SDFHx1
     - ECO, final
   * - Setup WNS at SS (ps)
     - +70.9
     - +61.8
     - +56.5
   * - Hold WNS at SS (ps)
     - +25.6
     - +24.4
     - +24.4
   * - Setup WNS at FF (ps)
     - +299.5
     - +293.3
     - +293.4
   * - Hold WNS at FF (ps)
     - +9.8
     - +10.1
     - +10.1
   * - Slew misses
     - 0
     - 84
     - 0
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells
     - 51,138
     - 51,222
     - 51,222

The worst setup path at SS now runs through the first-level preference of lane 0::

    lanes[0].relax_lane.tie_labels[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   416.5
    eco_lane0_tie_0_1/Y (INVx1_ASAP7_75t_R)                            480.7
    eco_lane0_low_prefer/Y (NOR2x2_ASAP7_75t_R), fanout 16              570.4
    ...
    lanes[0].relax_lane.argmin_stages.low_cost[26]$_DFF_P_/D           slack 56.5

No timing repair was needed, so none ran.

The project's own checks on the ECO layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - Scan shift
     - 8 chains, 3,484 shift cycles
     - 8 chains of 1,677, 1,677, 1,686, 1,702, 1,703, 1,677, 1,678 and 77 flops, 3,534 shift cycles
   * - Four-state reset
     - pass
     - pass
   * - Clock insertion, skew (ps)
     - 291.9, 52.6
     - 299.7, 60.1
   * - SLVT share
     - 1.9% of 51,138
     - 1.9% of 51,222
   * - Outline
     - 2.000:1, 51.95%
     - 2.000:1, 51.95%

On the patched copy, the simulator ran every unit bench (regs 6, relaxation 7 with the two tie runs, ingest 5, top smoke 3) and the 12 runs of the top-level testbench in four states, all passing.
The ``directed`` run checked the ``eco_ties`` case (64 output beats) against the file and the scoreboard.

Sign-off
--------

We ran the whole sign-off of ``signoff/occ_eco.toml`` twice on the same layout.
The first run failed only ``frozen``, because its exceptions were written with brackets, which the check reads as character sets, so no removed tie cell and only the CONTROL flop were excused::

    fail listed: 2 frozen.except names that match no change: lanes[*].relax_lane.argmin_stages.trees[*]_node._42__*, lanes[*].relax_lane.tie_labels[*]

We rewrote them without brackets.
The second run passed 29 checks and failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for occ_eco: run once with --record, and commit it
    SIGNOFF FAIL occ_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The row for ``occ_eco`` is written by a run with ``--record``, which we did not make, so the ECO revision is not yet signed off.
Every other check passed, with these figures next to the clean-clone run of the base:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - ECO
   * - Setup at SS, func (ps)
     - +75.7
     - +73.2
   * - Hold at SS, func (ps)
     - +24.1
     - +24.6
   * - Setup at FF, func (ps)
     - +306.6
     - +306.5
   * - Hold at FF, func and shift (ps)
     - +9.3
     - +9.5
   * - Clock slew at TT (ps, limit 60)
     - 33.8
     - 52.2
   * - IR drop VDD, VSS (%)
     - 2.01, 2.26
     - 2.01, 2.26
   * - Power on the workload (mW)
     - 89.86
     - 89.97
   * - cells_added, cells_moved, cells_resized, cells_removed
     - -
     - 276, 0, 0, 192
   * - nets_rerouted
     - -
     - 720

The worst setup path at SS is the lane 0 first-level path shown above.
The clock slew rose because the new flops crowd a few leaves.
The worst pin is ``lanes[0].relax_lane.tie_labels[14]``, and one leaf of lane 1 took 12 new flops (67 sinks in all).
It stays inside the limit, but a later ECO should spread new flops over the leaves near them instead of taking the single nearest one.
The equivalence check proved the ECO layout's netlist against a fresh synthesis of the patched RTL (``build/eco/synth/occ.v``, which is never used for layout), and the rtl check proved it against the patched RTL.
One control mutant survived, in the unchanged lane read schedule, and the mutant bar still passed.

Not done
--------

- The ECO at LANES = 2, which has no routed base.
- A layout picture of the ECO revision.
- Hold padding and setup repair, which the figures above did not call for.
- A sign-off run with ``--record``, which the record check needs.
