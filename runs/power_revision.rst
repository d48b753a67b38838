Power revision, from the first layout to closure
================================================

``occ_lp`` is the 1.0 GHz block with both approved changes designed in and a clock gate in front of every SRAM clock pin, on the released die and pins.
This record gives the layouts of the working tree in the order they were made, with the power on the workload and the timing of each, and what was kept.
Power figures are sign-off's ``power`` check on the workload run (``test=workload``, TT), split by ``make power-parts``.
Stage figures (``6_cts``, ``8_route``) are the flow's own reports at SS and FF with estimated or extracted parasitics.
The reference is ``occ_eco_metal`` of release 1.3, which has the same function: 90.57 mW.

Sources and bench
-----------------

``make derivative-test LEVEL=occ_lp`` runs the unit benches and the top bench in four states on ``build/occ_lp/source/``, with the level's own cost-bank model.
All pass, the top bench with its twelve runs.
Synthesis of the sources with the SRAM gates alone gave 50,634 cells by sign-off's count, against 50,661 for ``occ_eco_metal``'s netlist, and its layout estimate put the clock within 2 ps of 1.0 GHz.

The level's bank model arms its order check at the 256th core clock period by simulation time.
``make lp-fault`` plants a fault that swaps word pairs in the first row of each bank's first load, in writes and reads alike, so that no port shows it:

=================================  ================================
Run                                Result
=================================  ================================
Clean, level's model               12 passed, 0 failed
Fault, level's model               0 passed, 12 failed, first error at bank 0 in the first tile
Fault, locked model                12 passed, 0 failed
=================================  ================================

The locked model counts its own clock's edges, so on a gated clock it arms only after a bank's first load, as the review found.
Sign-off's ``faults`` check plants the same fault in a copy of the project and sees the bench fail (130 s).

Clock tree of the SRAM gates
----------------------------

The first three layouts differ only in the SRAM gates' tree.
Arrivals are the late clock arrival at SS from the tree stage's estimate.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree stage
     - Macro clock pins
     - Registers
     - Worst slew at a macro pin (SS)
   * - Gates (ICGx2) placed at their macros, tree as released
     - setup +56.1 ps, FF hold +10.1 ps
     - 331 to 339 ps, each behind a buffer that the builder gave the gate's one-pin net
     - 313 to 338 ps
     - within limits, through the buffer
   * - Gates as leaves of the tree, no buffer of their own
     - setup +33.8 ps, FF hold +10.0 ps
     - 321 to 333 ps
     - 320 to 337 ps
     - 119 to 121 ps from the two-drive gate on the 25 fF pin
   * - Leaves with the four-drive gate (ICGx4)
     - setup +43.6 ps, FF hold +10.1 ps
     - 326 to 335 ps
     - 313 to 329 ps (tree estimate)
     - 63 ps

The builder's buffer behind each gate made the macro branches the latest of the tree, and the builder then delayed every register to match them.
As leaves, the gates are balanced with their own delay and their short net counted, and the four-drive cell keeps the pin's slew inside the limit.
The last layout was kept and taken through a whole sign-off (commit aea4f51): **SIGNOFF PASS**, 72.92 mW, setup +72.0 ps, FF hold +11.7 ps, insertion at most 317.8 ps and skew at most 60.4 ps over every sink, IR 1.26%, 1,610 hold cells.
The gate enables met the gates' setup with over 150 ps to spare, so none is computed early.

Further recovery
----------------

The first layout's power by part set the next steps.

=====================================  ====================  ==============
Part                                   ``occ_eco_metal``     first ``occ_lp``
=====================================  ====================  ==============
SRAM views                             36.51 mW              18.82 mW
SRAM, the specification's figures      26.00 mW              26.00 mW
Flip-flops                             16.82 mW              17.22 mW
Clock tree                             5.44 mW               5.45 mW
Combinational                          5.79 mW               5.42 mW
Hold cells, inside the above           0.55 mW               0.21 mW
=====================================  ====================  ==============

The flip-flops are the largest part left.
Of their 17.2 mW, 12.9 mW are in the lanes' cost and argmin stages, which load on every cycle that the lane's own gate is open, so no finer gate serves them.
Among the rest, 3.6 mW are in flops whose output changes in under 1% of the cycles, but most of those are high bits of words that load every cycle, which one enable cannot serve.
The groups that one enable does serve, and that load rarely, were taken:

* the register block's staged and committed configuration (written on register writes and at a commit),
* the sequencer's tile descriptors and relaxing penalties (loaded once a tile),
* the ingest's above labels of each buffer (loaded in the first tile row only) and its label slot (once every 32 columns).

Each group is clocked through ``occ_clock_gate`` with the group's own load condition, and with the reset in it where the group resets (``eco/register_clock_gates.patch``).
These gates stay out of the trunk's centroid and never clock spare flops (``group_gate_patterns`` in ``flow/settings_lp.tcl``).

.. list-table::
   :header-rows: 1

   * - Step
     - Power
     - Flip-flops
     - Clock tree
     - Routed stage (SS setup, FF hold)
     - Kept
   * - First layout, SRAM gates only
     - 72.92 mW
     - 17.22 mW
     - 5.45 mW
     - +62.4 ps, +12.2 ps
     - yes
   * - ``repair_timing -recover_power 100`` with 40 ps kept, after the tree
     - no change
     - -
     - -
     - -
     - no: the repair was taken back (RSZ-9930, no area saved), so the layout stayed as it was
   * - Gates on the register block's and the sequencer's groups (four gates)
     - 71.95 mW
     - 16.24 mW
     - 5.08 mW
     - +75.2 ps, +12.1 ps
     - yes
   * - Gates on the ingest's above labels and label slot as well (three gates, behind the ingest's own gate)
     - 71.20 mW
     - 15.97 mW
     - 4.67 mW
     - +58.5 ps, +12.2 ps
     - yes

The clock tree's power fell with the flops, because the leaf buffers behind the new gates switch only when their group loads.
The hold cells rose from 1,610 to 2,365 (0.33 mW), because the new gated branches arrive apart from the ungated ones at the groups' inputs.
The deeper gates behind the ingest's own gate raised the tree: insertion at most 329.2 ps and skew at most 68.0 ps over every sink by the own clock script, within 350 and 80 ps.

The Vt of cells off the critical paths was not pursued further, because leakage is 1.44 mW in all and the power recovery above left every cell as it was.
The synthesis tool's own clock gating was not used, because the options in its manual name no test-enable connection, and a gate with its test enable tied low would stop the scan shift of its registers.

Closure
-------

The whole sign-off of the last layout failed one item: the ``scan_mode`` net, which now reaches the test enable of 26 clock gates, had 458 ps of slew at SS against 320 ps.
Under the mode's case analysis the repair had left an INVx1 driving 29 fF there, and the flow's timer saw no transition on the constant net.
The flow now repairs the fanout of ``scan_mode`` once more with its case analysis lifted, after placement and after global routing (``repair_case_ports``, an ``occ_lp`` setting).
The released levels' final DEFs came out byte-identical after each of these flow changes (``occ`` 7d100c61, ``occ_1200`` f9c5d4da, ``occ_l2`` 98d7adb3).

The whole sign-off of that layout (commit bc42f83) gave **SIGNOFF PASS** with 30 items, the ``faults`` check among them, and the own checks passed:

::

    SIGNOFF PASS occ_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... power_mw=71.208 period_ns=1 setup_slack_ns=0.063709 hold_slack_ns=0.010652 ...
    clock_tree  PASS insertion at most 328.6 ps, skew at most 67.8 ps (limits 350 and 80 ps)

The own clock script lists every macro clock pin at both corners.
At SS the thirteen pins arrive at 319.0 to 328.6 ps (latest), at the late end of the registers' spread, and bank 7's pin is the latest sink of the tree; at FF they arrive at 182.1 to 194.4 ps.

::

    PASS clk_core ss: insertion 328.6 ps, skew 67.8 ps over 11841 flops and 13 macro pins (latest cost_banks.banks[7].memory.memory/clk, earliest regs.read_hold[9]$_DFFE_PP_/CLK)
        macro pin cost_banks.banks[7].memory.memory/clk ss: latest 328.6 ps, earliest 286.7 ps
        macro pin label_plane.memory.memory/rclk ss: latest 319.0 ps, earliest 279.1 ps
    PASS clk_core ff: insertion 194.4 ps, skew 42.0 ps over 11841 flops and 13 macro pins (latest ingest.above_store.memory/clk, earliest ingest.curve_shift[0]$_DFF_P_/CLK)

Because the macro pins sit late, the SRAM inputs took 548 hold cells against ``occ``'s 504, while the other causes fell (``make hold-report LEVEL=occ_lp``):

=========================  ==========  ==========
Hold cells by cause        ``occ``     ``occ_lp``
=========================  ==========  ==========
Scan shift                 2,558       1,400
SRAM input                 504         548
Ingest port input          293         272
Register to register       250         134
Scan input port            19          21
Register port input        7           1
Reset port input           0           1
All                        3,631       2,377
=========================  ==========  ==========

``make power-parts CONFIG=occ_lp`` on that run:

::

    SRAM views                                  18.81 mW
    SRAM, the specification's figures           26.00 mW
    flip-flops                                  15.97 mW
    clock tree                                   4.67 mW
    combinational                                5.76 mW
    hold cells, inside the parts above           0.33 mW (2377 cells)
    clock gates, inside the parts above          0.11 mW
    leakage, inside the parts above              1.44 mW
    total                                       71.21 mW

Not checked here: the power of a compiled SRAM with its enable low, which the views do not model.

Summary
-------

The table that the README carried up to release 1.5, with the same sources.

.. list-table::
   :header-rows: 1

   * - Figure (workload run, TT)
     - ``occ_eco_metal``
     - ``occ_lp``
   * - Power on the workload
     - 90.57 mW
     - 71.21 mW (goal at most 76)
   * - SRAM views
     - 36.51 mW
     - 18.81 mW
   * - SRAM, the specification's figures
     - 26.00 mW
     - 26.00 mW
   * - Flip-flops
     - 16.82 mW
     - 15.97 mW
   * - Clock tree
     - 5.44 mW
     - 4.67 mW
   * - Combinational
     - 5.79 mW
     - 5.76 mW
   * - Hold cells, inside the parts above
     - 0.55 mW
     - 0.33 mW
   * - Leakage, inside the parts above
     - 1.44 mW
     - 1.44 mW
   * - Standard-cell area
     - 8,516.9 um2
     - 8,591.1 um2
   * - Hold cells by cause
     - 3,631: scan shift 2,558, SRAM input 504, ingest port input 293, register to register 250, scan input port 19, register port input 7
     - 2,377: scan shift 1,400, SRAM input 548, ingest port input 272, register to register 134, scan input port 21, register port input 1, reset port input 1
   * - Setup at SS (func), hold at FF
     - +102.5 ps, +11.8 ps
     - +63.7 ps, +10.7 ps
   * - clk_core insertion and skew over every sink
     - at most 299.9 ps and 58.8 ps
     - at most 328.6 ps and 67.8 ps, the 13 gated macro clock pins included
   * - Static IR drop
     - 1.87% VDD, 2.05% VSS
     - 1.26% VDD, 1.14% VSS

The ``occ_eco_metal`` column is the release 1.3 run of commit f8d5c32, and the ``occ_lp`` column the release 1.4 run of commit bc42f83.
Power by part comes from ``make power-parts`` on each sign-off run, the hold cells from ``make hold-report``, and insertion and skew from the own clock script.
