============================
Cerveteri-OCC design review
============================

The plan was reviewed three times by reviewers who had no part in it.
They worked concrete cases through the design and reported only faults they could show.
Rows R1 to R8 come from the review of the first plan, and rows S1 to S5 from the review of the revised plan.
Those two reviews worked only from the requirements and the plan.
S1 replaces the fix first chosen for R6, and S2 the one for R8, and the table gives the design as it now stands.
The third review covered the 1.2 GHz speed grade, and its rows G1 to G5 follow in a table of their own, as do the rows of the later reviews of the spare cells (M1 to M5), of the two-lane derivative's plan (D1 and D2) and of its first full pass (F1 to F4), of the power revision's plan (P1 to P3) and of release 1.3 (V1 to V3).

Test references name the testbench runs (``+test=...``), the unit benches in ``tests/unit/``, the model tests in ``tests/test_model.py`` and the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Lane 0 updates (4,0) at cycle 64 and needs the new label of (3,0). Lane 3 made it at cycle 3 but wrote row 3 back only at cycle 66, and no register held the old (4,1) and (5,0) that the precompute for (4,0) needs at cycle 60. The sweep either leaves the sequential order or stalls about 10 cycles per row group (about 1,200 cycles a tile).
     - Circulating row registers turned over one 32-label word at a time, an up-row register in lane 0 and a down-row register in the last lane.
     - ``+test=passes`` (1 and 12 passes), ``+test=workload`` (``FIGURE tile_cycles``), ``tests/unit/relax_tb`` at 1, 4 and 12 passes with LANES 4 and 2
   * - R2
     - High
     - Every cost word was written one beat late, so word (15,63) waited for the next tile's first beat. The third tile's first beat then waits for a buffer that frees only when the second tile has loaded, a deadlock. A frame's last tile never relaxes when the source pauses.
     - Column 63's word, whose right weight is 0, is written without waiting for another beat.
     - ``+test=directed`` (one-tile frame ending with the source idle with all output beats counted, single-tile frame)
   * - R3
     - High
     - A core reset at beat 300 of a tile while the estimator goes on from beat 301. Framing by beat count never realigns, and every later frame is wrong. A misplaced TLAST or TUSER does the same.
     - A TUSER beat always starts a new frame at tile 0, row 0, and drops a cut tile. After a core reset or a framing error the ingest discards beats until a TUSER beat.
     - ``+test=reset_traffic`` (reset mid tile, source resuming mid frame), ``+test=framing`` (early, late and missing TLAST and TUSER, later frames checked)
   * - R4
     - Medium
     - 8K is 1,080 block rows, 67.5 tile rows. A 512-beat bottom tile was merged with the next 512 beats, and the next TUSER landed mid tile.
     - Frame height register in block rows. The last tile row holds the remaining rows, and rows past the height are not loaded, used or output.
     - ``+test=short_rows`` (height 24, output beats per tile), ``tests/test_model.py`` (8K geometry), ``tests/unit/ingest_tb``
   * - R5
     - High
     - Row 0 folded the tile-above term into the data terms with min(1023, ...). With D = {1000, 1010, 1023, 1023}, up weight 4, above label 2 and P[0..3][2] = {10, 5, 2, 2} the true costs {1040, 1030, 1031, 1031} give label 1, and the clipped ones a four-way tie and label 0.
     - No fold. Costs are kept at 13 bits, and row 0 takes the above labels from a register per tile buffer as fixed up labels.
     - ``+test=directed`` (row-0 case), ``tests/test_model.py`` (these numbers), ``tests/unit/relax_tb``
   * - R6
     - High
     - ``rst_core_n`` falls in mid-cycle with ``s_axis_tvalid`` and ``s_axis_tready`` high. The ready flop, reset synchronously, still accepts one beat, which the reset then drops. Under output back-pressure the output clock gate is closed, so ``m_axis_tvalid`` stays high through the whole reset.
     - Ready, valid and acknowledge are forced low by the synchronized reset (see S1), and every clock gate's enable is forced on during reset.
     - ``+test=reset_traffic`` (under output back-pressure), ``+test=reset_min``, four-state reset run in ``runs/``
   * - R7
     - Medium
     - A core reset in the two ``clk_reg`` cycles after the core raised the read acknowledge clears the read-data hold, and ``reg_ack`` may still rise with reset data, depending on the clocks' phase.
     - The core side of the handshake is reset by ``rst_reg_n`` synchronized into ``clk_core``, and the core performs an access only while out of both resets.
     - ``tests/unit/regs_tb`` (core reset in each ``clk_reg`` cycle of a read and a write, register-port reset in each phase), ``+test=reset_traffic``
   * - R8
     - Medium
     - ECO on, previous label 3, costs {5, 9, 5, 8}. The root ties 5 against 5 and "prefer the side holding the previous label" gives 2, where the rule gives 0. The enable also needed three flops under per-frame sampling, and the block's old label was not present at the argmin.
     - The root prefers the right side on a tie only when the previous label is the right pair's winner (carried in as in S2). The enable is one static bit. The block's old label leaves the row register at its bottom slot (7, and 8 in lane 0) that many cycles before the first level and the root of the argmin need it, and the frozen netlist has no register below that slot, so no fixed tap holds it. The ECO extends each lane's row register by a delay line of that many 2-bit stages, loaded from the bottom slot while the enable is set: 58 new flops over the four lanes (16 in lane 0 and 14 in each other lane).
     - ECO revision ``+test=directed`` (tie cases, this one included), ``tests/test_model.py`` (ECO tie rule)
   * - S1
     - High
     - Resets asserted asynchronously into running logic. ``rst_core_n`` falls just before a ``clk_core`` edge and reaches some flops before the edge and others after it, so a state machine is half reset for a cycle. ``s_axis_tready`` falls in mid-cycle at the estimator's register.
     - Each synchronizer synchronizes assertion as well as release, and its one output resets the flops and gates the ports. A transfer in the 2 to 3 cycles before it asserts belongs to the dropped traffic. The minimum lengths grow to 4 cycles of every clock that the reset feeds.
     - ``+test=reset_min`` (minimum length, alone and together, random start state, each cycle of a register transfer), ``+test=reset_traffic``, ``tests/unit/regs_tb``
   * - S2
     - High
     - The ECO used equality outputs of the compare-select nodes that the base never reads. Synthesis removes them (192 nodes, 16 argmins of three nodes in each of four lanes, about 576 cells), so the ECO would have to restore them and exceed its 500 cells.
     - Nodes keep only a less-than. The ECO feeds the tie preference in as a carry-in at the lowest bit of the less-than, where an AND becomes a majority gate.
     - run record *Trial of the tie-break ECO* (275 cells against 500), ECO revision ``+test=directed``, ``tests/unit/relax_tb``
   * - S3
     - Medium
     - Software writes PENALTY0, and the estimator starts a frame before PENALTY1 is written. The whole frame runs with half of the new table.
     - Double-buffered configuration with a COMMIT bit, taken at a frame start.
     - ``+test=config`` (writes during a frame with and without COMMIT), ``tests/unit/regs_tb`` (COMMIT in the cycle of a frame start and around it)
   * - S4
     - Medium
     - The tie-break bit is changed "between frames" after the input has ended but while the frame's last tile still relaxes. That tile changes rule in mid-pass and matches neither model.
     - The bit may change only while STATUS.IDLE reads 1, after the frame's last output beat and before the next frame's first input beat, with the input held off.
     - ECO revision ``+test=config`` (bit changed under the rule, frames before and after checked with each rule)
   * - S5
     - High
     - Beat (r,63) had to write word (r,62), waiting for its right neighbour, and word (r,63) into the same single-port bank in one clock.
     - Column 63's word is written one clock after its beat, when the next beat writes nothing on that channel. The previous-row store's writes also come after their beat, so that a write never meets the read of its own address.
     - ``tests/unit/ingest_tb`` (column 63, held-back rows, accesses per memory and cycle), ``+test=backpressure`` (input gaps), the 64x64 wrapper's assertion in all runs

One budget was close but not shown to fail.
The clock path from the south-west corner to the farthest leaf is about 380 um, about 285 ps with LVT buffers and 370 ps with RVT against the 350 ps limit.
The tree is built of LVT buffers, and the project's clock script measured at most 292 ps of insertion and 53 ps of skew at SS (run record *Whole sign-off after the reset fixes*).

The plan's 1.2 GHz grade was reviewed the same way, by a reviewer who had no part in it and was given the requirements, the plan with its grade section, the grade's limits and the released design's reports.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - High
     - The ECO's worst path at 1.0 GHz had +100 ps, about -66 ps at 0.833 ns. It runs from the old-label delay line (``tie_labels[3]``) through an inverter and the NOR2 decode with a fanout of 16 into the compare-select carry-in and the argmin tree. The plan had buffered the enable, which is not on that path because it acts at the delay line's input cycles earlier.
     - The old-label decode is split per argmin tree, and the ECO's cells on that path use faster Vt, within the 500 cells. The ECO is tried on ``occ_1200`` at 0.833 ns before that layout is frozen for it.
     - Trial ECO on ``occ_1200`` with its worst path and cell count, run record ``runs/speed_grade.rst``, ``occ_eco_1200`` sign-off
   * - G2
     - High
     - The SoC's 0.5% of the drop was set at the 1.0 GHz current of about 128 mA. At about 154 mA it becomes about 0.6%, and the block's 2.04% scales to about 2.45% (2.7% from an earlier layout's 2.26%), together over 3%, while the block alone passes sign-off at 3%.
     - The block's share at 1.2 GHz is 2.4% per rail. The 1.2 GHz grid adds straps near the label plane and aims at about 2.2%.
     - IR drop per rail of ``occ_1200`` and ``occ_eco_1200`` against 2.4%, in the README's targets table and ``runs/speed_grade.rst``
   * - G3
     - High
     - Any RTL edit re-maps the block (the revision bit alone moved 6,443 cells), and the ECO script edits the frozen base netlist cell by cell. A 1.2 GHz change in the common RTL would leave the released ``occ`` and ``occ_eco`` unbuildable as released.
     - The released RTL, flow settings and ECO script stay unchanged. A 1.2 GHz RTL change is a patch on a copy for the 1.2 GHz levels only, with the tie-break patch after it.
     - Clean-checkout ``make signoff``, which rebuilds ``occ`` and ``occ_eco`` with the released figures (within the record check's 2%) beside ``occ_1200`` and ``occ_eco_1200``
   * - G4
     - Medium
     - The plan named the vector distance as the base's worst path. At the release it was the ingest's initial-label argmin (+110 ps), and the vector-distance cone read +76 ps before the outline was fixed. Both ingest cones miss by 60 to 90 ps at 0.833 ns, and placement alone cannot close an 18-cell path between two registers.
     - Each failing cone is named and closed with Vt choice first. The argmin cone's 13 RVT cells carry about 525 ps.
     - Placed and routed timing of ``occ_1200`` per cone, before and after, in ``runs/speed_grade.rst``
   * - G5
     - Medium
     - The 1.0 ns bound on asynchronous inputs and crossings is 1.2 cycles at 0.833 ns. The minimum reset length of 4 core cycles assumes that the fall reaches the first synchronizer stage within one cycle, so a reset of minimum length could end before the flops have taken it.
     - Crossings and asynchronous inputs are bounded at 0.8 ns in the 1.2 GHz grade.
     - ``constraints/occ_1200_func.sdc`` and ``constraints/occ_1200_shift.sdc`` (0.8 ns bound) with sign-off's sdc and slack checks, ``+test=reset_min`` at ``+period_ns=0.833`` in ``designs/occ_1200.json``

Spare cells and the metal-only change
-------------------------------------

The review of the spare-cell plan and the TILE_DROPPED change found the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - High
     - The released top bench rejects INFO[11:8] above 1 and masks STATUS to bit 0, so every bench and gate-level run of a TILE_DROPPED revision would fail and nothing would check the new bit.
     - INFO[11:8] holds feature bits (0 to 3). ``eco/tile_dropped_tests.patch``, beside the RTL patch, accepts them and checks STATUS[2] in every test, with a ``dropped`` test for each cause, a drop against a clearing write, and each reset alone and together.
     - Bench and gate-level runs of ``occ_metal`` and ``occ_eco_metal`` (``+test=framing,dropped``), the patched unit benches, and sign-off's mutants check on the patched RTL; the mutant table in ``runs/metal_eco.rst``
   * - M2
     - High
     - The register block keeps no synchronized reset or access term as a net, so the change needs 30 to 40 gates near it, where a cluster of the standard mix holds about seven of a kind, and a metal change cannot resize a weak driver.
     - The change is mapped onto the spares of the placed base before it is routed. The register block and ingest clusters take a larger mix sized from that count so that they hold the change twice, and every cluster has three-input gates, a BUFx8 and an INVx8.
     - ``make spare-trial`` (27 gates and one flop), run record ``runs/spares.rst``; ``occ_metal`` slew and timing at sign-off
   * - M3
     - High
     - At FF the ungated tree clocks earlier than a lane's gated branch, so a lane change fed from an ungated spare flop through one gate would miss hold, and the spare would keep clocking while the lane's gate is off.
     - Each spare flop hangs on its own unit's clock branch, gated for the lanes, ingest and output and ungated for the register block and sequencer, with two on ``clk_reg``. It is placed before the tree and the scan stitch, which balance and chain it with the design.
     - The spare report (``make spare-report``) with each flop's branch, leaf and chain; FF hold of every level at sign-off
   * - M4
     - High
     - The router also moves neighbouring nets and the clock trunks when it routes a few changed nets, so the tree's wiring and most signal masks would change while the clock-tree cells still compare equal.
     - The changed nets are routed in a scratch session from the DEF with every other net held as special wiring, on M2 to M4, and spliced into the patched DEF. ``[frozen]`` keeps ``base_layers`` and the layers that the change leaves alone, and ``scripts/wiring_diff.py`` lists every net whose wiring differs.
     - ``occ_metal`` and ``occ_eco_metal`` frozen checks, the wiring report (seen to fail on a revision with one other net changed) and the mask report, in ``runs/metal_eco.rst``
   * - M5
     - High
     - Both 1.0 GHz revisions ship, and the tie-break's cells give ``occ_eco`` base layers of its own, so a change on ``occ`` alone leaves the tie-break part without TILE_DROPPED.
     - One script applies the change to both 1.0 GHz revisions, and INFO[11:8] tells the four apart. The 1.2 GHz revisions take the same script later.
     - Sign-off of ``occ_metal`` and ``occ_eco_metal``; the README lists the 1.2 GHz metal revisions as not built

Two-lane derivative
-------------------

The review of the two-lane derivative's plan worked ordinary operation, mode changes and budgets through it and found no failing case in function, throughput or the budgets.
It found the two faults below, both in floorplan and pin rules that the plan had carried over unchanged.
It also corrected two estimates of the plan: the outline is about 29,000 um2, because the floorplan counts flops at their scan size and macros at their layout size, and the expected setup margin is about +75 to +100 ps, because the released +124 ps is a port path and the derivative carries the tie-break decode.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - Medium
     - The floorplan script puts bank i in row i mod 4. At two lanes lane k reads banks k and k + 2, so lane 0's banks land in rows 0 and 2 and lane 1's in rows 1 and 3. The lanes interleave, and each lane's bank multiplexer spans three bank rows.
     - The bank-row order is a floorplan setting, 0, 1, 2, 3 by default and 0, 2, 1, 3 for ``occ_l2``, and the lane count another. Lane 1's label reaches lane 0 through lane 0's up-row delay line, and the lanes meet in the middle of the channel.
     - The floorplan check's ``bank rows`` line on ``occ_l2`` (lane 0 rows 0 and 1, lane 1 rows 2 and 3), its case ``bad_bank_rows.def`` and the two-lane cases in ``tests/test_check_floorplan.py``; ``occ`` and ``occ_1200`` rebuilt to byte-identical floorplan DEFs and signed off (run record ``runs/derivative_l2.rst``)
   * - D2
     - Medium
     - The released pin order exists only in the 1.2 GHz grade's pin file, whose east pins stand at x = 132.5 um and south pins up to x = 130.3 um, outside a die about 120 um wide. Spread along the whole edges instead, most pins would stand behind the edge macros (84% of the west edge, 90% of the east).
     - The derivative is not drop-in. Its pins are placed as the released base's are, by the pin placer in edge regions clear of the edge macros, with ``clk_core`` at the south-west corner.
     - The floorplan check's pin sides on ``occ_l2`` and the own outline and pin check; sign-off's routing checks with every pin inside the die

Derivative's first pass
-----------------------

The review of the derivative's first full pass read its run records, the bench and the hand-off rules, and found the four gaps below.
None of them is a fault of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - Medium
     - Mutants 8 and 25 add cost-bank reads by lane 0 and change no port. The rules that they break, no bank read and written in one cycle nor written by both channels, are held only by the cost-bank wrapper's assertion, and the sign-off's mutant runs leave assertions out.
     - The specification now states the order that a bank's own port shows (section Cost banks of the interface document): a bank is loaded in address order, and after a read its next write is at address 0. The SRAM model checks it on its ports with an ordinary error in every simulation, from the 256th clock edge on. Only the scan-shift simulation, which never resets the block, turns it off.
     - The unit bench ``bank_order`` (four rule-breaking sequences fail, the legal one passes, CI step); sign-off's mutant check at both lane counts, 30 of 30 and 20 of 20 with mutants 8 and 25 caught (run record ``runs/mutants_l2.rst``); every bench, gate-level and mutant run of the seven levels in the release run
   * - F2
     - Low
     - The derivative's DRC covered 138 of its 325 windows (42.5%) in five draws.
     - Further seeds on the release build, with the coverage printed after each. Seeds 11 to 24 brought it to 173 of 325 windows (53.2%), all clean. The aim of 75% is not met, because the draws overlap and the last ten seeds added 1 to 6 windows each. It stays open.
     - ``make drc-seeds LEVEL=occ_l2`` on the release build (run record ``runs/release_1_3.rst``)
   * - F3
     - Medium
     - The own checks (scan shift, four-state reset, insertion and skew, SLVT share, outline and pins, spares) were not tied to the handed files, so a layout changed after its checks could still be handed over.
     - Each own check records the SHA-256 of every file it read, and fails if one changes while it runs. The spare report names the database it read. ``make handoff`` copies the DEF too and refuses a level whose handed GDS, DEF, netlist or SPEF differs from what sign-off judged or an own check read, whose own checks did not all pass, or whose views come from another database than the spare report's.
     - ``tests/test_handoff_inputs.py`` (eight refused cases and one that passes); the refusal of ``occ_l2`` with its DEF edited after its checks, and the hand-off of all seven levels on the release build (run record ``runs/release_1_3.rst``)
   * - F4
     - Low
     - The derivative repairs hold after routing on the extracted layout, and the released levels with a blanket margin, with no written reason for the difference.
     - The routed hold repair (12 ps target, ends listed before and after) is the method for every new layout. The released levels keep their frozen layouts and their 20 ps margin (plan, section Two-lane derivative, Closure).
     - ``make hold-report LEVEL=occ_l2``; the released levels' sign-off rows unchanged in the release run

Power revision
--------------

The review of the power revision's plan worked ordinary operation, resets, scan and budgets through the SRAM clock gates and found the three faults below, all where the gated clocks meet scripts that were already built.
It confirmed the saving of the gates, 17.7 mW by the release build's activity.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - High
     - A gate in front of each macro clock pin adds its own delay, and the released tree puts its trunk at the centroid of every clock gate on ``clk_core``. A late macro pin would push insertion past 350 ps or skew past 80 ps, or cost hold buffers at the macros' inputs, and the 13 SRAM gates would pull the trunk towards the banks.
     - Each SRAM gate is placed at its macro and drives only the macro's clock pin. It is a leaf of the tree with no buffer of its own, balanced with its delay counted, and takes the four-drive cell, because a two-drive gate gave the 25 fF pin a 120 ps slew at SS. The trunk's centroid is taken from the gates that drive registers, found by query. These are ``occ_lp`` settings (``flow/settings_lp.tcl``) whose defaults leave the released layouts as they were.
     - The own clock script lists every macro clock pin's arrival at SS and FF (``own_checks.txt`` of ``occ_lp``); ``make hold-report LEVEL=occ_lp``; the released DEFs byte-identical in the release run (run record ``runs/power_revision.rst``)
   * - P2
     - Medium
     - The spare script clocked a unit's spare flops from the last clock gate of the unit. With SRAM gates in the ingest, the cost banks and the label plane, a spare flop could run only in that macro's access cycles.
     - Each unit's spare flops take the gate that drives most of the unit's registers, and a unit whose gates drive no register takes the ungated tree. The spare report fails a spare flop whose gate drives a macro clock pin.
     - The spare report of ``occ_lp`` lists each spare flop's gate, none of them an SRAM gate; the released DEFs byte-identical in the release run
   * - P3
     - Medium
     - The locked cost-bank model arms its order check after 256 edges of its own clock. Gated, that is a bank's first load, so the first load of every buffer would never be judged.
     - A bank model of the level's own (``tb/macros_gated/fakeram_256x64.v``) arms its check at the 256th core clock period by simulation time, independent of the gated clock, and ``occ_lp``'s bench, gate-level and mutant runs use it. The locked model is unchanged.
     - The unit bench ``gated_bank_order`` (CI step); the fault ``tests/faults/occ_lp_first_load_order.patch``, which swaps word pairs in the first row of the first loads and keeps the function, fails all 12 bench runs with the new model and passes all 12 with the locked one (``make lp-fault``, and sign-off's ``faults`` check of ``occ_lp``)

Release 1.3
-----------

The review of release 1.3 read its run records, documents and Makefile and found the three items below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - Low
     - Run records and documents said "we" for what the flow and its scripts did.
     - The run records and documents name the command or run that did the work.
     - A search of ``runs/``, ``doc/`` and the README for first-person pronouns finds none
   * - V2
     - Low
     - The comment above ``make signoff`` said that the six levels go one after another, while seven did.
     - The comment speaks of every run of the target's list, which now holds eight.
     - The Makefile
   * - V3
     - Low
     - The derivative's DRC covers 53.2% of its windows (F2).
     - F2 stays open as listed, and only ``occ_lp``'s own seeds were run in this release.
     - ``make drc-seeds LEVEL=occ_lp`` (run record ``runs/release_1_4.rst``)


Hand-off views
--------------

The plan's section on checking the hand-off views against the layout was reviewed against the model and abstract writers' output before any check was written.
It found the five items H1 to H5, which the checks of release 1.5 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - High
     - A model holds no on-chip variation, and no single derate on a model arc can late-derate the data and early-derate the clock. Compared with the flat run under the sign-off derates, a correct model fails by up to 26 ps, and comparing without derates on the flat side alone approves a model that is optimistic against sign-off.
     - The model is compared with the flat timing without derates. A second flat run with the sign-off derates gives each port's variation margin at SS and FF, which the integration notes publish as the margin that the chip adds. The router's writer had put the derates into the input checks but not into the clock-to-output arcs, so the models are now written from constraints without derates.
     - The comparison in each level's ``reports/models.txt``, and the margin table of the integration notes (section Hand-off)
   * - H2
     - High
     - A writer that keeps only the latest clock-to-output of an output with several driving registers makes the FF model optimistic for hold on ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack``.
     - The FF model must carry the earliest clock-to-output of every output and the SS model the latest. The router's writer puts the earliest path into a timing group of its own, and the check compares hold at FF on each output. OpenSTA's writer, tried on ``occ_l2``, kept the latest path and gave ``s_axis_tready`` 77 ps of hold it does not have.
     - The hold comparison of the three outputs by name in each ``reports/models.txt``; the bad FF model ``tests/cases/handoff_views/occ_ff_latest.lib`` fails in ``make test``
   * - H3
     - Medium
     - Sign-off bounds the reset ports without clock latency and never checks their hold, while the model keeps an ordinary setup arc with the insertion subtracted. The two differ by about the insertion.
     - ``rst_core_n`` and ``rst_reg_n`` are listed as not compared, with each port's delay to its first synchronizer stage at SS and FF against the bound. The register port's crossings are listed the same way. The integration notes tell the chip to time the resets as asynchronous inputs.
     - The list in each ``reports/models.txt``
   * - H4
     - Medium
     - The models have no input-transition tables and were written at 0 ps, while the clock root buffer's delay moves by 4 to 5 ps between 5 and 20 ps of transition.
     - The models are written with every input at 20 ps (``set_input_transition`` in place of the driving cell), which the integration notes state as a condition of use, and the check drives every input at 20 ps. No slower transition is compared.
     - The comparison of every level at 20 ps
   * - H5
     - High
     - ``write_abstract_lef -bloat_occupied_layers`` blocks every layer in use over the whole die, so every pin and both supply straps lie under an obstruction on their own layer. None of the planned bad inputs would show it.
     - After writing, ``scripts/abstract_view.py cut`` removes each pin shape and its way to the die edge, and each supply shape, from the obstructions of its layer. The check fails any obstruction over a pin shape on the pin's layer and any signal pin without a clear way to the edge.
     - The abstract check of every level (``reports/abstract.txt``); the uncut and one-pin-covered LEF cases fail in ``make test``

Release 1.4
-----------

The review of release 1.4 read its run records, the README, the ``occ_lp`` layout picture and report excerpts, the new sign-off configuration and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - High
     - No run compared the hand-off Liberty models and LEF with the layout, and the integration notes said "Not checked" for both.
     - The model and abstract checks of release 1.5 (H1 to H5) run in ``make handoff`` for every level and refuse a level whose views fail.
     - ``reports/models.txt`` and ``reports/abstract.txt`` of each hand-off folder, and the release record ``runs/release_1_5.rst``
   * - W2
     - Medium
     - Sign-off reports antenna, rebuilt and levels as not applicable on every level, frozen on ``occ`` and ``occ_l2``, and faults on the seven levels without a planted fault, and the README did not say so.
     - The README's open items list each check that is not applicable, with its reason.
     - The README
   * - W3
     - Low
     - The integration notes' list of hand-off folders left out ``occ_lp``.
     - The list names all eight folders.
     - The integration notes, section Hand-off

Metal-only change on the 1.2 GHz revisions
------------------------------------------

The plan's section on the metal-only change of the 1.2 GHz revisions was reviewed against the metal scripts, the grade's settings and constraints and the release 1.5 excerpts before the change was made.
It found no functional fault and the three timing items T1 to T3, which the change of release 1.6 follows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - High
     - The cost of a tap was judged by the block's worst slack, which crosses no tapped net; on a tapped SDFHx1 output the cost is about 7 ps per fF, and estimates differ from sign-off by up to 24 ps at 1.2 GHz. The tap list left out the reset synchronizers, the request synchronizer, the acknowledge, ``scan_mode`` and the tie-break's terms.
     - Every net in the change's own list is timed at SS with the sign-off constraints in both modes on the start (its extraction), on the patched database before routing (the start's extraction for kept wiring, estimated branches only: ``scripts/metal_parasitics.py``) and on the routed revision with sign-off's extraction. The table gives the load, the start's worst slack through the net, the slack that the same path keeps, the worst with the change's new paths, and marks a tap tight when its path keeps less than its loss plus 25 ps.
     - ``reports/metal_timing.rpt`` of each metal revision (``make metal-timing``), excerpted in ``runs/metal_eco.rst``; sign-off setup met in ``func`` and ``shift`` on both levels; 8 cases in ``make test``
   * - T2
     - High
     - A spare buffer cannot relieve a tight tap: it stays in its cluster, so the wire to it stays on the base net, and its input is no smaller than the pin it would replace.
     - No buffer or inverter was used as a load isolator. On ``occ_metal_1200`` the STATUS gate of word bits 4 and 5 is placed by those two registers alone (``metal_driver_anchors``), so that each takes about 5 fF in place of 7.8 to 7.9 fF; on ``occ_eco_metal_1200`` STATUS reads its zero bits 2, 4 and 5 from the tie-break's INFO term, an equivalent net with 500 ps of slack (``metal_status_from_info_zeros``), so those three registers take no load.
     - The per-net tables before and after the choices, in ``runs/metal_eco.rst``; no register tap is tight on either level
   * - T3
     - Medium
     - The crossings that the change adds or lengthens run from ``regs.port.request_word``, ``request_write`` and ``request_data`` into the flag and, through the OR in front of each D, into ``read_hold[2]`` and ``read_hold[9]``; built as at 1.0 GHz, the OR stood amid its inputs 25 um from the flop.
     - Each read OR is taken nearest its ``read_hold`` flop (``metal_read_or_at_load``), and the three crossings are timed with ``report_checks`` on the patched database before routing and on the routed revision.
     - The crossing lines of ``reports/metal_timing.rpt``; sign-off's path-delay group met in both modes

Release 1.5
-----------

The review of release 1.5 read its records, the README, the integration notes' hand-off and power-revision sections, the view-check scripts and their bad-input cases, and this table. No flow was run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - Medium
     - The README was 195 lines, with a second picture and five sections before the targets table.
     - The README holds what the design is, one picture, the levels, the targets and results (one row a level), the release line with its commit, the open items in short lines and the commands. The release, power-revision, spare and derivative detail moved to the run records and the integration notes.
     - The README
   * - X2
     - Medium
     - ``occ_lp`` was called drop-in, yet its port registers are clocked later than the released block's, and the port budgets count from each block's own mean arrival.
     - The integration notes say what drop-in covers (outline, pins, supply, function, registers) and what not (the clock arrival), and give each port group's worst setup and hold slack at SS and FF with the chip's registers at the base's mean arrival, for ``occ_lp`` and the 1.0 GHz revisions against ``occ`` and for the 1.2 GHz revisions against ``occ_1200``.
     - ``make dropin`` on the hand-off of the release run (``flow/dropin_timing.tcl``), whose table the integration notes include
