First synthesis and the lane count
==================================

The complete RTL was synthesized at the SS corner with the three threshold flavors, registers kept and the compare-select node kept as a module, at both lane counts that the specification allows.
The netlist at LANES = 4 was then proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (with 11 SRAMs)
     - Registers
     - Cell area (um2)
     - Synthesis estimate at 1.0 GHz
   * - 4
     - 48,915
     - 11,818
     - 7,057 (plus 9,316 of SRAMs)
     - 5 ps short
   * - 2
     - 29,181
     - 7,258
     - 4,230 (plus 9,316 of SRAMs)
     - 30 ps short

Four lanes come nearest the planned 50,000 cells and give the planned throughput, so LANES stays at 4.
The outline was sized from this netlist (see the floorplan record).

The estimate's worst paths were the lane cost stages: the left and up weight registers drive 49 loads each ahead of an 8-stage adder chain.
The port gating by the core reset synchronizer and the ingest's initial-label argmin came next.
Placement repair closed all of them (see the placement record), so the RTL was left as it is.

Figures come from the synthesis of commit 53cc408.
