First routed layout and whole sign-off
======================================

The placed design went through the clock tree, repair at SS and FF, routing on M2 to M7, fill and GDS, and the whole sign-off ran on it four times.

Clock tree
----------

``clk_core`` enters at the south-west corner pin, and the lanes sit in the channel between the two bank columns, well to the north-east.
Three trunks were tried at placement and judged by the estimated insertion at SS with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Insertion at SS (ps)
   * - five BUFx12 to the centre of the bank stack
     - 372 to 436
   * - one BUFx16f at the centre of the lane registers
     - 288 to 345
   * - one BUFx16f at the centroid of the six clock gates (kept)
     - 261 to 317

Every flop hangs under one of the clock gates, so putting the trunk buffer at their centroid shortened the longest branch.
The SRAM clock pins were first taken off the tree and hung on its leaves afterwards.
That put the 2048x39's clock at 456 ps and needed 3,318 hold buffers, against 1,081 with the pins left on the tree, where the tree builder gave each SRAM its own leaf buffer inside the registers' spread.
The pins were kept on the tree.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow change
     - Setup SS (ps)
     - Hold FF (ps)
     - Failing checks
   * - 1
     - 5 ps hold margin, no port buffers
     - +94.4
     - +0.13
     - electrical (47 ports without a buffer), structure, crossings, record
   * - 4
     - 10 ps hold margin, port buffers, ``scan_en`` free in repair
     - +102.5
     - +9.0
     - structure, crossings, record

Run 1 also showed the ``scan_en`` tree at 332 ps of clock-pin slew on 12 pins (limit 320), because repair never saw the net while the flow held ``scan_en`` constant.
Leaving it free in the flow, as the constraints now allow, cured that.
With 5 ps of hold margin the extracted FF hold came out at -0.1 ps in the flow and +0.13 ps at sign-off, so the margin went to 10 ps.

Run 4 read insertion 270 ps at SS and 164 ps at FF, skew 21.9 ps, clock slew 25.4 ps at TT, port skew 8.6 ps, IR drop 2.26% and 90.4 mW.
drc, lvs, routing, placement, grid, slack, clocks, electrical, sdc, ir and power passed.
The crossings and unread inputs were then listed in the sign-off configuration, and both checks passed on this layout.

Figures come from the layout of commit 0579a57 (flow) built from the synthesis of commit 53cc408.
