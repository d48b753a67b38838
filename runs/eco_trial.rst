Trial of the tie-break ECO
==========================

The tie-break ECO was tried on the base design before netlist freeze, to check its function and to count the cells that it adds against the limit of 500 cells added or moved.
The base was the committed RTL at 4df5b43 with LANES = 4.
The RTL change is ``eco/tie_previous.patch`` and the bench changes are ``eco/tie_previous_tests.patch``, both applied with ``patch -p1`` to an exported copy of the repository.

What the ECO changes
--------------------

CONTROL[0] (TIE_PREVIOUS) is one flop in ``occ_regs``, reset to 0, written and read at 0x00 and wired straight to every lane.
INFO reads revision 1.

The argmin trees drive the carry-in of the kept ``occ_compare_select`` nodes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Node
     - Carry-in
   * - 0 against 1, 2 against 3
     - Old label is 1 (or 3), decoded once per lane and shared by the 16 trees
   * - Root
     - Old label equals ``{1, high_right}`` of that tree, one compare per tree

The specification (section Compare and select) expected the block's own old label at a fixed tap of the row register.
That tap exists only in the cycle of the bank request (slot 8), seven cycles before the first argmin level and eight before the root.
The label is therefore carried on below the bottom slot of the row register, in the same slot order, so slot 1 meets the first level and slot 0 the root.
Lane 0 needs 8 stages and the other lanes 7, because they already hold slot 7 as the down tap.
The line is loaded with label 0 while the enable is clear, and label 0 sets no carry-in, so the base behaviour needs no further gating.
Decoding the preferences before the line saves nothing, because the first level and the root together still need both label bits at every stage.

The carry-in rule was checked against ``choose_label`` of the Python model on 7,048 cost sets (every old label, both enable values, all costs from 0 to 4 and the extremes 0, 1, 8190, 8191).
No set differs, and review case R8 (costs {5, 9, 5, 8}) gives 0 for old label 3 and 2 for old label 2.

Benches
-------

The relaxation bench now models the tie rule, takes ``+tie_previous`` and has a directed tile kind with one tie block per column pair.
Each directed block sits right of an anchor that holds the block's old label, so its costs are exactly the chosen ones.
The first two blocks are R8 with old labels 3 and 2, then every set of tied labels with every old label, then random sets.
Every run also flips the enable while the lanes are idle and relaxes two more tiles, so each run covers both rules.
The register and top smoke benches now expect CONTROL to read back and INFO to show revision 1.
The base copy runs the benches as committed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Bench (simulator, four-state)
     - Base copy
     - ECO copy
   * - Relaxation, enable off at start (5 runs)
     - 5 passed
     - 5 passed
   * - Relaxation, enable on at start (LANES 4 and 2)
     - not run
     - 2 passed
   * - Register block (6 runs)
     - not run
     - 6 passed
   * - Top smoke (3 runs)
     - not run
     - 3 passed
   * - Ingest (5 runs, unchanged)
     - not run
     - 5 passed

Every relaxation run at LANES = 4 ends with these lines::

    relaxation of a 4-pass tile: 1040 cycles from start to last write
    tile period at 4 passes, back to back: 1040 cycles
    37 tiles checked
    BENCH PASS

Two RTL mutants were run to see that the bench catches the faults that matter.
A root that prefers the pair holding the old label (the R8 fault) gives wrong labels in the second tile, and a first level fed from slot 2 gives wrong labels in the first.

The top-level testbench in the working tree (not yet committed) runs the model's ``eco_ties`` case in its ``directed`` test when INFO reads revision 1.
On the ECO copy with seed 1 the case checked all 64 output beats against the file and the scoreboard without an error.
The test as a whole failed on both copies, with the same message in the single-tile frame step that runs before the ECO case::

    ERROR 10404000 ns: STATUS.IDLE is 1, expected 0

So that step, not the ECO, fails the run, and the ECO passes only the parts of the directed test that follow it.

Cell count
----------

The flow's synthesis script synthesized both copies at the SS corner, with 4 threads, in separate folders under ``build/eco_trial/``.
A fresh synthesis of the ECO text does not show what the ECO costs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Synthesis
     - Base
     - ECO, from scratch
   * - Cells
     - 48,940
     - 51,337
   * - Registers
     - 11,818
     - 11,877
   * - Area (µm²)
     - 16,381.6
     - 16,637.0
   * - ``occ_compare_select``, cells per node
     - 28
     - 36

A structural comparison of the two netlists (registers paired by name, other cells by function and inputs, buffers passed through) finds 10,226 cells added, 615 swapped and 9,365 removed, spread over every unit.
Changing INFO's revision bit alone moves 6,443 cells in the same way, so a fresh synthesis re-maps the whole block after any edit.
The kept node is also rebuilt for every one of its 192 places once its carry-in is no longer constant.
The ECO must therefore be applied to the frozen netlist and never by synthesizing again.

The ECO was then made as an edit of the base netlist.
The kept nodes are left exactly as they are, since the base node already has a real carry-in pin that feeds a majority gate.
The edit adds the CONTROL flop, its write and read logic, the delay lines and the preference gates, and reconnects 192 carry-in pins and the D pins of ``read_hold[0]`` and ``read_hold[8]``.
The equivalence checker proved the edited netlist equal to the patched RTL, with ``scan_en`` held at 0.
As controls, the unedited base netlist against the patched RTL was found not equivalent, and an edited netlist with one carry-in on the wrong decode gave no answer within its 900 s budget, which counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 25 12 12 12 39

   * - Unit
     - Flops
     - Logic
     - Total
     - Contents
   * - ``lanes[0]``
     - 16
     - 50
     - 66
     - 8-stage line, 14 inverters, 2 input gates, 2 first-level decodes, 16 × (XOR2 + NOR2) at the root
   * - ``lanes[1]`` to ``lanes[3]``
     - 3 × 14
     - 3 × 48
     - 3 × 62
     - as lane 0 with a 7-stage line
   * - ``regs``
     - 1
     - 22
     - 23
     - CONTROL flop, reset and access terms, address decode, two read terms
   * - Total
     - 59
     - 216
     - 275
     - no cell swapped, 194 pins reconnected

The 275 cells are 55% of the limit, which leaves 225 cells of margin.
The lanes' root compares cost most (128 cells), because ``high_right`` is only present inverted and the preference is not unate in it, so each tree needs an XOR and a NOR.
The delay lines come next (116 cells), since the flop family allowed for scan has only an inverting output and registers keep the polarity of the text, so every stage is a flop and an inverter.
Storing the complement in every other stage would remove 50 of these inverters if the margin is needed later.

Timing
------

Static timing (OpenSTA, SS libraries, ideal clocks, no wire parasitics) of both netlists against the functional constraints gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Worst path into
     - Base (ps)
     - Edited (ps)
   * - ``best_label`` (root)
     - 462.5, slack 477.6
     - 700.1, slack 240.1
   * - ``low_cost``, ``high_cost`` (first level)
     - 554.1, slack 385.9
     - 628.1, slack 311.9

The root path now starts at slot 0 of the delay line, whose flop drives 16 XOR gates unbuffered::

    16  227.81  227.81 ^ lanes[0].relax_lane.tie_labels[0]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
     1   80.06  307.87 ^ eco_lane0_root_differ_0/Y (XOR2x1_ASAP7_75t_R)
     1   24.07  331.95 v eco_lane0_root_prefer_0/Y (NOR2x1_ASAP7_75t_R)
     1   51.32  383.27 v lanes[0].relax_lane.argmin_stages.trees[0].root_node/_42_/Y (MAJx2_ASAP7_75t_R)

The carry-in enters at the bottom of the node's carry chain, so every node path grows by the preference logic.

What the count leaves out
-------------------------

- Buffers that the repair adds on the high-fanout nets (the two slot 0 bits and the two first-level decodes of each lane, and the enable with about 10 loads). About 20 to 30 are expected.
- Cells moved by legalization around the new cells, which only a placement of the ECO on the frozen database shows.
- Hold buffers on the delay line, which has the same flop-inverter-flop shape as the row register.
- The scan swap of the 59 new flops (one for one, so no count change) and their stitching into existing chains. The CONTROL flop was connected to the clock net of ``commit_pending``, and its clock leaf and chain are not yet chosen.

Even with 30 buffers and a few tens of moved cells, the estimate stays near 300 to 350 cells, inside the limit.

Not run
-------

- The ECO on a placed or routed database, and any sign-off of the ECO revision.
- Synthesis and the edited netlist at LANES = 2.
- The full top-level bench. Its ``directed`` test fails on both revisions for the reason given above, and its other tests were not run on the ECO copy.
- The synthesis script, constraints and top-level bench were taken from the working tree because they are not yet committed.
