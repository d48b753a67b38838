Two-lane derivative, first pass
===============================

``occ_l2`` is the block at LANES 2 with the tie-break rule and TILE_DROPPED designed in, on an outline of its own.
This record covers its first synthesis, the outline and floorplan taken from it, three layouts from the working tree that decided the hold and setup settings, and the first whole sign-off run from a clean checkout.
Figures are from the clean-checkout run of commit d26468d (``make signoff RECORD=1``) unless a line names another run.

Function
--------

``make derivative-test LEVEL=occ_l2`` runs the patched unit benches and the top bench on the derivative's sources in four states.
All pass, the top bench with its twelve runs, among them each reset alone and together in mid-traffic and the first access after each (``+test=reset_traffic``, ``+test=reset_min``).
The workload run reads two lanes from INFO and measures the throughput limit's figure:

.. code-block:: text

   FIGURE lanes 2
   FIGURE tile_cycles 2062

Sign-off scales that by LANES / 4 to 1,031 cycles against the limit of 1,100.

Trial synthesis
---------------

The released synthesis script at LANES 2, on the derivative's sources (commit d26468d, the same on the first run):

=================================  ==========================================
Quantity                           Figure
=================================  ==========================================
Cells                              30,288, of them 11 SRAMs and 7,290 registers
Cell area, synthesis               4,331 um2 (13,647 um2 with the SRAMs' Liberty area)
Cell area at scan size             4,862.5 um2, as the floorplan counts it
Flop area at scan size             2,657.6 um2 (7,290 SDFH twins)
Macro area at layout size          9,473.1 um2
Threshold mix                      RVT 95.7%, LVT 4.2%, SLVT 16 cells
Clock estimate                     1,000 ps missed by 6 ps, by the layout estimate
=================================  ==========================================

The worst paths before any repair, with ideal clocks and wires by fan-out, are the lanes' cost terms and the ingest's label stage:

.. code-block:: text

   Endpoint lanes[1].relax_lane.cost_stages.left_term[98]$_DFF_P_/D, slack -52.5744
   Endpoint lanes[1].relax_lane.cost_stages.up_term[78]$_DFF_P_/D, slack -51.3887
   Endpoint ingest.stage1_label[0]$_DFF_P_/D, slack -49.7205
   Endpoint lanes[0].relax_lane.cost_stages.up_term[18]$_DFF_P_/D, slack -48.4708

Outline and floorplan
---------------------

A first floorplan at 120.42 x 240.84 um read 52.21%, so the die was sized from its count of 4,862.5 + 9,473.1 um2 (derivation in the plan, section Two-lane derivative):

.. code-block:: text

   floorplan: die 120.69 x 241.38 um, core 116.37 x 237.06 um
   floorplan: cells 4862.5 um2, macros 9473.1 um2, starting utilization 51.97% (target 52%)
   floorplan: lane channel 42.50 um
   floorplan: bank 0 (cost_banks.banks\[0\].memory.memory) in row 0, read by lane 0
   floorplan: bank 1 (cost_banks.banks\[1\].memory.memory) in row 2, read by lane 1
   floorplan: bank 2 (cost_banks.banks\[2\].memory.memory) in row 1, read by lane 0
   floorplan: bank 3 (cost_banks.banks\[3\].memory.memory) in row 3, read by lane 1

The floorplan check on the placed derivative:

.. code-block:: text

   PASS outline: die 120.69 x 241.38 um, core 116.37 x 237.06 um, utilization 51.97% (target 52%)
   PASS pin sides: 297 pins on their edges
   PASS bank rows: lane 0 rows 0 1, lane 1 rows 2 3 (row 0 at the top)
   PASS scan chains: 8 chains of 1034, 1034, 1034, 1034, 1034, 1034, 1034, 79 flops

The bank-row order became a setting in commit ecffb7b.
Before it, ``make floorplan`` of ``occ`` and ``occ_1200`` was run on a clone of the release 1.2 records commit (12c9cec) and after it on ecffb7b, and the floorplan DEFs (``2_2_scan_swap.def``) of both grades were byte-identical, macros included.
The floorplan DEFs of both grades in the clean checkout of d26468d are byte-identical to those of 12c9cec as well, and their sign-off below confirms the released figures.

Pins came from the pin placer in the released edge regions: 132 west pins from 7.2 to 38.5 um under the previous-row store, 68 east pins from 15.1 to 25.1 um under the label plane, 96 south pins from 7.2 to 118.4 um and ``clk_core`` 3.2 um from the corner.

Layouts
-------

Three layouts of the working tree led to the committed settings.
Each ran the whole flow in under a minute.

A. Released margins (setup 10 ps, placement 0 ps), hold 10 ps, nothing after routing.
   Sign-off, whole run on this layout: 28 checks passed and only ``record`` failed, since ``runs/signoff.csv`` had no row for the level.
   Setup +68.5 ps, hold at FF +3.4 ps.

B. As A, with the routed hold repair (``flow/route_hold.tcl``, target 12 ps).
   Sign-off's slack check: setup +68.5 ps, hold at FF +11.7 ps.

C. As B, with setup repair at 40 ps and placement repair at 20 ps: the settings of commit d26468d.
   Sign-off's slack check: setup +93.5 ps, hold at FF +11.8 ps.

The hold slack at FF of every end under 25 ps was listed at global route and on the finished layout of run A by ``flow/hold_ends.tcl``, and compared by ``scripts/hold_loss.py`` (``--limit 10 --rows 8``, the first lines of its output):

.. code-block:: text

   3355 ff ends in both tables, median change +0.07 ps
   largest losses from global route to the finished layout:
      -6.80   11.83 ->   5.03  scan_in[7] -> regs.port.request_data[15]$_DFFE_PP_/SI
      -6.74   16.86 ->  10.12  spare_c17_f19/QN -> ingest.above_labels_0[88]$_DFFE_PP_/SI
      -5.89   22.93 ->  17.04  cost_banks.read_data[121]$_DFF_P_/QN -> lanes[1].relax_lane.cost_stages.data_term[1]$_DFF_P_/SI
      -5.74   23.22 ->  17.48  cost_banks.read_data[107]$_DFF_P_/QN -> lanes[1].relax_lane.tie_labels[11]$_DFF_P_/SI
   finished ends under 10 ps: 8
       5.03  scan_in[7] -> regs.port.request_data[15]$_DFFE_PP_/SI
       8.68  reg_wdata[9] -> regs.port.request_data[9]$_DFFE_PP_/D
       8.85  reg_wdata[28] -> regs.port.request_data[28]$_DFFE_PP_/D
       9.01  reg_wdata[8] -> regs.port.request_data[8]$_DFFE_PP_/D

Routing leaves most ends where global route put them and takes up to 7 ps from a few dozen, which start at the register-port and scan inputs or at the cost banks' read registers, whose loads in lane 1 lie two bank rows away.
A 20 ps margin over the whole design, as the released grades use, would pay for that loss on every end.
Run B keeps 10 ps before routing and lists, on the extracted routed layout, the ends under 12 ps (26 in run B, 31 in run C).
The repair on those ends alone added 12 buffers, on scan paths and after ``scan_in[7]``, and resized 20 register-port input buffers, which were then placed and routed alone:

.. code-block:: text

   routing: 31 ends under 12 ps of hold slack after extraction
   routing: 12 hold cells added after extraction, 0 routed nets cut
   routing: 0 router markers, 0 antenna violations after the hold repair
   ss after the routed hold repair: setup WNS 77.8, hold WNS 34.0
   ff after the routed hold repair: setup WNS 282.4, hold WNS 12.1

In run A the worst setup path was a lane's cost adder, inside ``lanes[0].relax_lane.cost_stages``: a ripple chain of twelve RVT full adders from ``partial_cost[12]`` to ``up_cost[59]``, with loads of 1 to 2 fF, so the logic and not the wire sets it.
Synthesis had mapped it so because its estimate met the clock within its 3% band, and the 10 ps repair margin left it at +68.5 ps.
Run C keeps 40 ps in hand during repair, as the 1.2 GHz grade does, which sizes and swaps that chain, and SLVT rises from 0.2% to 1.7% of the cells.

Timing through the flow (laypnr's own timing, SS setup and FF hold in ps):

==============================  ===========  =========  ===========  =========
Stage                           Run A setup  Run A FF   Run C setup  Run C FF
==============================  ===========  =========  ===========  =========
Placement                       +51.2        -          +90.4        -
Clock tree                      +55.1        +10.0      +85.1        +10.3
Global route                    +51.0        +10.4      +75.6        +10.4
Detailed route, extracted       +63.8        +5.0       +77.8        +12.1
Sign-off                        +68.5        +3.4       +93.5        +11.8
==============================  ===========  =========  ===========  =========

Global route of run C ended with no overflow (70 tracks on 69 edges after the first pass, 0 after three more).

Hold cells
----------

``make hold-report LEVEL=occ_l2`` counts the hold cells of the finished layout by the unit of the register, SRAM or port that they feed, and by cause, beside the 1.0 GHz base (both built from commit d26468d; the base is the release 1.2 layout, 53,919 cells).
A cell behind logic that a data port reaches within a few gates counts as that port's.

============================  ==========  ==========
Cause                         ``occ``     ``occ_l2``
============================  ==========  ==========
Scan shift                    2,558       537
Ingest port input             293         317
SRAM input                    504         511
Register to register          250         80
Scan input port               19          26
Register port input           7           0
Reset port input              0           1
All hold cells                3,631       1,472
Cells without fill and taps   53,930      33,109
============================  ==========  ==========

==============  ==========  ==========
Unit            ``occ``     ``occ_l2``
==============  ==========  ==========
Lanes           2,171       465
Ingest          851         459
Cost banks      266         240
Label plane     143         223
Sequencer       67          51
Register block  57          25
Output          60          3
Spares          16          6
==============  ==========  ==========

The 20 ps margin spent most of the base's cells on scan shift paths between neighbouring flops, which the derivative's 10 ps leaves alone.
The SRAM inputs need about 50 ps of hold at every corner by their views, so their count stays, and the ingest's port inputs keep theirs because the input delay's early edge is 0.

Sign-off
--------

The clean checkout of d26468d rebuilt the six released levels and the derivative from synthesis to GDS and signed them off one after another (``make signoff RECORD=1``, eight jobs).
The derivative's layout there is byte-identical to run C.

The run took 2 h 07 min and gave SIGNOFF PASS for all seven levels, and the own checks passed on all seven.
The six released levels' figures in ``runs/signoff.csv`` are identical to those of release 1.2 (commit ee050a6), row for row.
For the derivative:

.. code-block:: text

   SIGNOFF PASS occ_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift  PASS 8 chains of 1034, 1034, 1034, 1034, 1034, 1034, 1034, 79 flops, 2196 shift cycles
   reset_sim   PASS control outputs known after the minimum resets, FRAME read back, one tile out as the model
   clock_tree  PASS insertion at most 267.9 ps, skew at most 49.9 ps (limits 350 and 80 ps)
   slvt_share  PASS 1.7% of 33098 cells (limit 28%)
   outline     PASS die 120.69 x 241.38 um (29132.2 um2), core 116.37 x 237.06 um, margins 2.16 um, utilization 51.97%, pins on their sides

==========================================  ===========================  =====================
Figure                                      ``occ_l2``                   Specification
==========================================  ===========================  =====================
Setup at SS, func and shift                 +93.5 ps, +357.0 ps          no violation
Hold at SS and FF                           +36.4 ps, +11.8 ps           no violation
Mean ``clk_core`` arrival, SS and FF        242.2 ps, 147.6 ps
Insertion and skew over every sink          267.9 ps, 49.9 ps            350 ps, 80 ps
Clock slew at TT                            30.5 ps                      60 ps
Static IR drop, VDD and VSS                 1.48%, 1.55% (label plane)   3%, block share 2.5%
Power on the workload, TT                   78.7 mW, leakage 1.43 mW
Placed cells, utilization                   33,098, 53.5%
DRC, router markers                         0, 0
Lines, branches                             100%, 100%
Mutants, all and control                    28/30, 19/20                 85%, 70%
Tile at four passes                         2,062 cycles (1,031 scaled)  1,100 scaled
==========================================  ===========================  =====================

The own checks passed on the same layout: scan shift through the eight chains (2,196 shift cycles), the four-state reset simulation, insertion and skew, SLVT 1.7% of 33,098 cells, and outline and pins.
The spare report gives 25 clusters with 670 cells (2.02%) and 27 flops, the farthest register of the register block, ingest, sequencer and output 20.3 um (the placement aimed at 20 um, and repair and legalization moved it) and of a lane 28.5 um from a cluster, and 8 cells beyond 40 um (51.8 um at most).

DRC at the default draw and four further seeds (``make drc-seeds LEVEL=occ_l2``, seeds 11 to 14 on the working-tree build of d26468d, whose GDS is the clean one) found no violation and covered 138 of the die's 325 windows (42.5%).

Failing items by class
----------------------

=====================  =================================================================================
Class                  Items
=====================  =================================================================================
Function               none
Timing                 none (own hold floor of 10 ps at FF met with 1.8 ps)
Electrical, clock      none
Power and IR           none
Physical               none
Sign-off records       none (this run wrote the level's first rows of ``runs/signoff.csv``)
Mutants                2 survivors of the draw (8 and 25) that change no port, run record ``mutants_l2.rst``
=====================  =================================================================================

After this run a new bench check (``eco/occ_l2_tests.patch``, commit 5f1c821) caught control mutant 105, and a whole sign-off of the derivative on the same layout at commit ef1e740 gave 28 passed and 20/20 control mutants, with only ``record`` failing because ``runs/signoff.csv`` had no row for the level yet.
Once the clean run's rows were committed, a whole sign-off at commit 2aa5709, on the working-tree build whose DEF is byte-identical to the clean one, gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 861 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS occ_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

* The derivative's die is not yet a goal in its locked limits, so sign-off does not hold the outline to it; the floorplan check and the own outline check hold it to the settings.
* SRAM timing and power rest on typical views, so slack through the SRAMs, power and IR drop are estimates.
* ``make handoff`` on the clean build wrote the derivative's folder with the six released ones, from this passing run, but the derivative is not released and its views were not used by any check; the release waits for its die goal.
