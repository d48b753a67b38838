Timing of scan_en in shift mode
===============================

Up to release 1.6 the shift constraints held ``scan_en`` at 1 by case analysis.
A constant on a port disables every timing arc from it, so no path from ``scan_en`` was timed in the shift mode, for setup or for hold, and the functional mode holds it at 0 on every sign-off level and in the hand-off views.
Only the layout's own functional constraints (``SCAN_ENABLE_FREE=1``) gave it an input delay, with a setup false path, so the scan-enable buffer tree of about 11,900 pins was repaired for hold but had no signed-off bound on its arrival, although the common constraints, the placement record and the integration notes said that the shift mode timed it.

Change
------

Commit 40654db replaces the case analysis in ``constraints/occ_shift.sdc`` with an input delay on ``clk_core`` of 400 ps (max) and 0 (min) from the mean clock arrival at the registers, the budget that the scan inputs of chains 0 to 6 have.
``scan_mode`` stays at 1 and both resets at 1.
The shift constraints of the 1.2 GHz grade, the two-lane derivative and the power revision read this file, so the change reaches all ten levels.
With ``scan_en`` free the scan flops' data inputs are no longer held off either, so the shift mode now times the capture paths at the 100 MHz shift clock as well as the shift paths and ``scan_en``.

The layout reads only the functional constraints, so no layout changed: the ten final DEFs of the clean run of 80d41ec are byte for byte those of release 1.6.

Paths from scan_en
------------------

``make scan-enable-before`` times the layouts and sign-off parasitics of the clean run of 80d41ec with the constraints folder of commit 24b3d15, and ``make scan-enable-timing`` with the committed constraints (``scripts/scan_enable_table.py``, ``flow/scan_enable_timing.tcl``), each at SS and FF with the clock-gate Liberty copies of the hand-off (the kit's gated-clock arc reads as no edge while scan mode holds SE at 1).
Setup ends and hold ends count the endpoints that ``scan_en`` reaches; "no path" is the timer's "No paths found." for ``report_checks -from [get_ports scan_en]``.

Before, with the constraints of 24b3d15:

.. Written by scripts/scan_enable_table.py: the constraints of commit 24b3d15

======================  ======  ==========  ==========  ===========  =========  ==========  ===================
Level                   Corner  Scan flops  Setup ends  Worst setup  Hold ends  Worst hold  Worst hold endpoint
======================  ======  ==========  ==========  ===========  =========  ==========  ===================
``occ``                 SS      11,857      0           no path      0          no path     -
``occ``                 FF      11,857      0           no path      0          no path     -
``occ_1200``            SS      11,860      0           no path      0          no path     -
``occ_1200``            FF      11,860      0           no path      0          no path     -
``occ_eco``             SS      11,916      0           no path      0          no path     -
``occ_eco``             FF      11,916      0           no path      0          no path     -
``occ_eco_1200``        SS      11,919      0           no path      0          no path     -
``occ_eco_1200``        FF      11,919      0           no path      0          no path     -
``occ_metal``           SS      11,857      0           no path      0          no path     -
``occ_metal``           FF      11,857      0           no path      0          no path     -
``occ_eco_metal``       SS      11,916      0           no path      0          no path     -
``occ_eco_metal``       FF      11,916      0           no path      0          no path     -
``occ_metal_1200``      SS      11,860      0           no path      0          no path     -
``occ_metal_1200``      FF      11,860      0           no path      0          no path     -
``occ_eco_metal_1200``  SS      11,919      0           no path      0          no path     -
``occ_eco_metal_1200``  FF      11,919      0           no path      0          no path     -
``occ_l2``              SS      7,317       0           no path      0          no path     -
``occ_l2``              FF      7,317       0           no path      0          no path     -
``occ_lp``              SS      11,920      0           no path      0          no path     -
``occ_lp``              FF      11,920      0           no path      0          no path     -
======================  ======  ==========  ==========  ===========  =========  ==========  ===================

After, with the committed constraints:

.. Written by scripts/scan_enable_table.py: the committed constraints

======================  ======  ==========  ==========  ===========  =========  ==========  ==============================================================
Level                   Corner  Scan flops  Setup ends  Worst setup  Hold ends  Worst hold  Worst hold endpoint
======================  ======  ==========  ==========  ===========  =========  ==========  ==============================================================
``occ``                 SS      11,857      11,857      +8071.8 ps   11,857     +46.6 ps    ``spare_c35_f37/SE``
``occ``                 FF      11,857      11,857      +8812.6 ps   11,857     +18.7 ps    ``spare_c35_f37/SE``
``occ_1200``            SS      11,860      11,860      +8233.0 ps   11,860     +95.6 ps    ``spare_c33_f35/SE``
``occ_1200``            FF      11,860      11,860      +8904.3 ps   11,860     +33.4 ps    ``spare_c33_f35/SE``
``occ_eco``             SS      11,916      11,916      +8051.1 ps   11,916     +47.2 ps    ``spare_c35_f37/SE``
``occ_eco``             FF      11,916      11,916      +8810.7 ps   11,916     +18.7 ps    ``spare_c35_f37/SE``
``occ_eco_1200``        SS      11,919      11,919      +8231.6 ps   11,919     +95.2 ps    ``spare_c33_f35/SE``
``occ_eco_1200``        FF      11,919      11,919      +8903.9 ps   11,919     +33.4 ps    ``spare_c33_f35/SE``
``occ_metal``           SS      11,857      11,857      +8071.2 ps   11,857     +46.0 ps    ``spare_c35_f37/SE``
``occ_metal``           FF      11,857      11,857      +8812.1 ps   11,857     +18.2 ps    ``spare_c35_f37/SE``
``occ_eco_metal``       SS      11,916      11,916      +8050.6 ps   11,916     +46.9 ps    ``spare_c35_f37/SE``
``occ_eco_metal``       FF      11,916      11,916      +8810.6 ps   11,916     +18.6 ps    ``spare_c35_f37/SE``
``occ_metal_1200``      SS      11,860      11,860      +8232.8 ps   11,860     +95.9 ps    ``spare_c33_f35/SE``
``occ_metal_1200``      FF      11,860      11,860      +8904.1 ps   11,860     +33.4 ps    ``spare_c33_f35/SE``
``occ_eco_metal_1200``  SS      11,919      11,919      +8232.3 ps   11,919     +95.8 ps    ``spare_c33_f35/SE``
``occ_eco_metal_1200``  FF      11,919      11,919      +8904.3 ps   11,919     +33.9 ps    ``spare_c33_f35/SE``
``occ_l2``              SS      7,317       7,317       +8363.3 ps   7,317      +129.7 ps   ``lanes[1].relax_lane.argmin_stages.low_cost[167]$_DFF_P_/SE``
``occ_l2``              FF      7,317       7,317       +8972.6 ps   7,317      +55.3 ps    ``lanes[1].relax_lane.argmin_stages.low_cost[167]$_DFF_P_/SE``
``occ_lp``              SS      11,920      11,920      +8099.3 ps   11,920     +72.5 ps    ``spare_c29_f31/SE``
``occ_lp``              FF      11,920      11,920      +8830.7 ps   11,920     +28.0 ps    ``spare_c29_f31/SE``
======================  ======  ==========  ==========  ===========  =========  ==========  ==============================================================

Every scan flop's scan enable is now timed on every level, at both corners.
The least setup slack is +8,050.6 ps (``occ_eco_metal`` at SS), and the least hold slack +18.2 ps (``occ_metal`` at FF, into the spare flop ``spare_c35_f37``, whose clock comes through lane 3's gate late; the path leaves the port through the hold buffer that the layout put at the root of the tree).
The ``clk_reg`` flops of chain 7 are reached from the same port against ``clk_core``'s edge, which the shift mode runs in phase with ``clk_reg``; their tree is shorter, and the worst hold path of the ``clk_reg`` group at FF keeps 137.7 to 257.7 ps on the ten levels (the second path of each FF report).

From ``build/scan_enable/now/occ_metal_FF.txt``, the worst hold path (clock tree lines of the launch side cut):

::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: spare_c35_f37 (rising edge-triggered flip-flop clocked by clk_core)
    Path Type: min
     Delay   Time   Description
       1.2  150.8 ^ ingest.stage3_vectors[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.0  150.8 v input external delay
       3.7  154.6 v scan_en (in)
      12.7  167.3 v hold8169/Y (BUFx2_ASAP7_75t_R)
      22.5  189.8 v load_slew4130/Y (BUFx2_ASAP7_75t_R)
      12.6  202.4 v spare_c35_f37/SE (SDFHx1_ASAP7_75t_R)
            202.4   data arrival time
       2.3  174.4 ^ spare_c35_f37/CLK (SDFHx1_ASAP7_75t_R)
       8.0  182.4   clock uncertainty
       1.9  184.2   library hold time
            184.2   data required time
             18.2   slack (MET)

The reference pin of the input delay is the register nearest the mean clock arrival at FF (150.8 ps), as sign-off's ``at_mean_arrival`` sets it.

Sign-off
--------

The clean run of 80d41ec (``make signoff RECORD=1``, run record *Release 1.7*) signed off all ten levels with the new constraints, and ``signoff run --release`` passed on each.
Of the figures in ``runs/signoff.csv`` only two moved on each level: ``timed_endpoints`` grew by exactly the level's scan flops (``occ`` 49,153 to 61,010, ``occ_l2`` 31,015 to 38,332, ``occ_lp`` 49,439 to 61,359), and ``exceptions`` fell from 12 to 11, the case analysis on ``scan_en`` being gone.
Setup and hold slack are those of release 1.6: the 40 excerpts of the worst setup path at SS and hold path at FF, in both modes on the ten levels, are line for line those of the 24b3d15 run but for their first line, so the worst shift-mode hold path at FF is still a shift path into a scan input (``occ``: +15.3 ps, ``runs/signoff/occ_shift_hold_ff.txt``), and the scan-enable paths keep more.
Sign-off's clock check now holds about 11,800 port registers a level (7,238 on ``occ_l2``) in shift mode to within 5% of the 10 ns period of the mean arrival; the farthest is 12.1 ps from it.
Its crossing check now also searches the shift mode (items ``clocked/shift`` and ``unlisted/shift``) and finds no unlisted crossing there; it takes ``scan_en`` as synchronous to ``clk_core``, as the constraints time it.
