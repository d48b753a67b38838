Spare cells in both bases
=========================

Release 1.2 rebuilds both bases with spare-cell clusters, so that a change found after the base masks are made can be made in metal.
The clusters are placed by ``flow/spares.tcl`` between global placement and the scan stitch.
Figures are from the clean-checkout run of the release commit (``make signoff RECORD=1``) unless a line names another run.

Trial and sizing
----------------

The first base with spares used the standard mix twice over at the register block and the ingest.
``make spare-trial`` (``eco/metal.tcl`` in trial mode on the placed base) mapped the patched RTL of the TILE_DROPPED change onto it, before the base was routed.
The change took 27 gates and one flop, in four clusters around the register block:

=========  ====  =========================================
Kind       Used  Use
=========  ====  =========================================
NOR2x1     6     drop, flag next state
NAND2x1    4     reset and acknowledge terms
OR2x2      4     reset terms, read register next state
NOR3x1     4     access, clear, STATUS and INFO decode
AND3x1     4     STATUS and INFO decode
AND2x2     2     core reset, INFO read
INVx1      2     word bit, write strobe
NAND3x1    1     STATUS access
SDFHx1     1     the flag, on the ungated ``clk_core`` tree
=========  ====  =========================================

Three register-block clusters of the doubled mix held two OR2, NOR3 and AND3 each, room for only one and a half such changes.
The register block and ingest mix was therefore set from the count, so that those clusters hold the change twice: four NOR2, three each of NAND2, OR2, AND3 and NOR3, two each of AND2, NAND3 and INVx1, and one each of the rest.
On the final base the same trial again takes 27 gates and one flop, from four clusters (``c0``, ``c1``, ``c2`` and ``c35``).
Each spare lies at most 34 um from the middle of its gate's drivers and loads, the farthest being the gates that take the reset ports at the south edge.

Placement
---------

The first placement gave 21 clusters, and lanes 1 and 2 had none of their own, because the sequencer's and register block's sites already lay within 30 um of their registers.
A spare flop on one of those sites sits on the ungated tree, and a lane change fed from it would miss hold at FF.
Each lane now counts only its own sites.
With a reach of 40 um over every cell at placement, four cells ended beyond 40 um after the tree and repair, the clock root buffer and two input buffers at the south-west corner and one clock leaf at the north edge, so the reach at placement is 35 um.
That still leaves the same four cells, the farthest 55 um from a cluster, since they stand outside the logic.

.. code-block:: text

   spares: 37 clusters, 883 cells (1.64% of 53919 logic cells), 39 flops
   unit             registers        farthest_um
   ingest                1625               19.6
   label_output           142               16.1
   lanes\[0\]            2332               24.7
   regs                   482               15.8
   sequencer              280               18.8
   every cell: farthest 54.8 um from a cluster, 4 cells beyond 40 um

Every spare flop is on its unit's branch (the lane's, ingest's or output's clock gate, the ungated tree for the register block and the sequencer), two on ``clk_reg`` at the register block, and in a chain of its clock.
The gates and tie cells are dont_touch, and the tie-break ECO checks at its end that no spare has changed (``eco: 883 spare cells unchanged``).

Hold margin
-----------

Release 1.0 left 3.9 ps of hold at FF on ``scan_in[7]``.
The 1.0 GHz flow now repairs hold with 20 ps, as the 1.2 GHz flow does.
That took 3,248 hold buffers at the tree stage instead of 1,033, and the worst FF hold at sign-off rose from 3.9 ps to 15.3 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``occ`` 1.1
     - ``occ`` 1.2
     - ``occ_1200`` 1.1
     - ``occ_1200`` 1.2
   * - Placed cells
     - 51,254
     - 53,919
     - 53,642
     - 54,869
   * - Spare cells
     - 0
     - 883
     - 0
     - 985
   * - Utilization at sign-off (cells and macros over the core)
     - 53.35%
     - 54.08%
     - 54.03%
     - 54.43%
   * - Setup at SS (func)
     - +109.6 ps
     - +123.9 ps
     - +69.3 ps
     - +11.6 ps
   * - Hold at FF
     - +3.9 ps
     - +15.3 ps
     - +13.8 ps
     - +13.7 ps
   * - ``clk_core`` mean arrival at SS, insertion over every sink
     - 268.6, 296.0 ps
     - 267.6, 298.2 ps
     - 288.4, 316.4 ps
     - 279.2, 303.7 ps
   * - Skew over every sink
     - 53.3 ps
     - 57.1 ps
     - 59.2 ps
     - 55.5 ps

What failed or went unchecked
-----------------------------

- The 1.2 GHz grade lost most of its setup margin. Its worst path now runs from ``m_axis_tready`` into the output's head register through three hold buffers, where release 1.1 had one: the output's gated branch clocks 32 ps after the mean at FF, and the port's hold budget counts from the mean. The same path's FF hold slack is 33 ps, so one buffer is more than needed, but the repair placed it before routing. It was left in place, since the grade still meets setup at sign-off.
- The four cells beyond 40 um are the clock root, two port buffers and a clock leaf; no cluster was placed for them.
- The spare flops are not exercised by any bench, since their D is tied; the scan-shift check flushes every chain, spare flops included.
