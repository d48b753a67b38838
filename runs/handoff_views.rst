Hand-off views against the layout
=================================

Release 1.5 checks each level's Liberty models and LEF abstract against its signed-off layout (plan section Hand-off views checked against the layout, review rows H1 to H5).
The first comparisons were made on the release 1.4 build (the clean run of bc42f83) with the views as that release wrote them, and each fix below went into the next try.
The final figures are those of the release 1.5 run of commit ffa39ab (``runs/release_1_5.rst``), which gave the same figures as the last try on the release 1.4 build.

First comparison
----------------

The model check times the handed netlist with a SPEF (the flat side) and a wrapper with one instance of the model under the chip-side constraints of ``flow/chip_ports.sdc``, and the flat side is held to the sign-off report under the sign-off constraints.
On ``occ`` the first tries showed four faults, three of them in the views and one in the timer.

=======================================================  =========================================  ==========================================
Finding (``occ``, functional mode)                       Before                                     After the fix
=======================================================  =========================================  ==========================================
Flat worst setup at SS with the layout flow's SPEF       113.7 ps, sign-off 123.9 ps                123.7 ps with sign-off's SPEF
Router's timer, gate inputs switching together           113.5 ps (AO33x2 arc 97.9 ps)              123.6 ps timing them one by one
Input setup and hold arcs of the model                   6.6 to 26.3 ps below the flat side         within 0.1 ps
Pin and strap shapes under an obstruction in the LEF     333 (297 pins, 36 strap shapes)            0
=======================================================  =========================================  ==========================================

Parasitics.
The layout flow extracts with the router's own engine, whose SPEF holds 58.6 pF of wire capacitance against 53.4 pF in sign-off's extraction of the same DEF.
With it, the flat side's worst setup was 10 ps short of sign-off's, which the 2 ps tie does not allow.
The hand-off now hands the SPEF that sign-off extracted from the judged layout, one file for all corners (sign-off's SS, TT and FF files are byte-identical), and writes the models from it.
The hand-off compares the handed file with the sign-off run's.
The own clock script keeps timing the layout flow's SPEF.

Joint inputs.
The router's timer takes inputs of one gate that carry the same signal as switching together.
On the worst path, from ``m_axis_tready`` to ``label_output.head_data[20]``, that made the AO33x2 arc 97.9 ps against 78.0 ps in sign-off's timer.
``tools/timer.tcl`` turns it off in the sessions that write the models.

Derates.
The model of ``m_axis_tready`` gave 441.7 ps of setup slack at SS where the flat side without derates gave 467.9 ps, and 441.6 ps with the sign-off derates.
The writer had put the derates into every input check, while the clock-to-output arcs carried none (every output within 0.5 ps of the flat side without derates).
The models are now written from a copy of the constraints without ``set_timing_derate``, as review row H1 asks, and the chip adds the variation margin that the flat runs give for each port.

Abstract.
``write_abstract_lef -bloat_occupied_layers`` wrote one die-sized obstruction on each layer in use, so all 297 signal pins on M4 and M5 and the 36 strap shapes of VDD and VSS on M8 and M9 lay under an obstruction of their own layer (review row H5).
``scripts/abstract_view.py cut`` now takes every pin shape, stretched to the nearest die edge, and every strap shape out of the obstructions of its layer, in bands of y.

Timer of the check
------------------

With the views fixed, the flat side still missed sign-off on two levels when the router's timer ran the check.

==============================================  ==============  ==============  ===============================
Tie to the sign-off report                      Router's timer  OpenSTA         Sign-off
==============================================  ==============  ==============  ===============================
``occ_lp``, setup at FF, functional mode        294.5 ps        303.2 ps        303.2 ps
``occ_eco``, hold at FF, shift mode             11.9 ps         15.6 ps         11.8 ps
``occ_eco``, hold at FF, shift, gates freed     (not run)       11.8 ps         11.8 ps
==============================================  ==============  ==============  ===============================

On ``occ_lp`` the router's timer chose another register as the reference of the port delays (``ingest.stage3_data_terms[21]`` against sign-off's ``lanes[1].relax_lane.cost_stages.up_cost[48]``), and given sign-off's own effective constraints with that register it still derated the capture clock of the port delay early, 291.5 ps against sign-off's 310.9 ps on ``m_axis_tvalid``.
Both sides of the check are therefore timed in OpenSTA, as sign-off times them.
The models, which carry no such reference, agree with OpenSTA's flat timing within 1 ps.

In shift mode ``scan_mode`` holds every clock gate's SE at 1, and OpenSTA reads the kit's gated-clock arc, which carries a condition on ENA and SE, as no edge at all, so the gated registers went untimed.
The flat timing reads copies of the sequential libraries with that condition taken off the GCLK arc, which ``flow/handoff.mk`` writes at run time, and then matched sign-off to 0.0 ps.

One fault was the check's own.
The larger output load was set after the first timing, and the flat side kept the reduced parasitics of the stated load, so ``occ_l2``'s ``m_axis_tdata[56]`` read 5.0 ps apart at 20 fF.
The flat run now reads the parasitics again after each change of load, and the difference fell to 0.6 ps.

OpenSTA's own model writer was tried on ``occ_l2`` and not used.
It keeps the latest clock-to-output of an output with several driving registers, which gave ``s_axis_tready`` 77 ps of hold at FF that the flat side does not have (review row H2), and its outputs were 4.7 to 5 ps optimistic for hold at 20 fF.
The router's writer puts the earliest path into a timing group of its own, so the FF model carries it.

Final figures
-------------

Release 1.5 run of ffa39ab: both checks pass on all eight levels.

=================  ==========  ===============================  ===============================  ========
Level              Tie, worst  Model less flat, setup at SS     Model less flat, hold at FF      Abstract
=================  ==========  ===============================  ===============================  ========
``occ``            0.2 ps      -0.62 ps (``m_axis_tdata[56]``)  -0.24 ps (``m_axis_tdata[56]``)  pass
``occ_eco``        0.2 ps      -0.62 ps (``m_axis_tdata[56]``)  -0.24 ps (``m_axis_tdata[56]``)  pass
``occ_metal``      0.1 ps      -0.62 ps (``m_axis_tdata[56]``)  -0.24 ps (``m_axis_tdata[56]``)  pass
``occ_eco_metal``  0.5 ps      -0.62 ps (``m_axis_tdata[56]``)  -0.24 ps (``m_axis_tdata[56]``)  pass
``occ_1200``       0.7 ps      +0.65 ps (``reg_rdata[17]``)     -1.00 ps (``reg_rdata[17]``)     pass
``occ_eco_1200``   0.5 ps      +0.66 ps (``reg_rdata[17]``)     -1.00 ps (``reg_rdata[17]``)     pass
``occ_l2``         0.2 ps      +0.74 ps (``reg_rdata[11]``)     -0.94 ps (``reg_rdata[11]``)     pass
``occ_lp``         0.2 ps      +0.97 ps (``reg_ack``)           -0.27 ps (``scan_out[6]``)       pass
=================  ==========  ===============================  ===============================  ========

Every worst difference is at the 20 fF load; at the stated loads every port is within 0.6 ps.
Input capacitance agrees with the extracted load within 0.01% on every level, since the writer takes it from the same timing.
The three outputs with several driving registers compare at FF as below on ``occ`` (hold slack, flat and model).

=================  =================  =================
Output             Stated load        20 fF
=================  =================  =================
``s_axis_tready``  266.4, 266.3 ps    279.7, 279.6 ps
``m_axis_tvalid``  272.2, 272.2 ps    279.8, 279.7 ps
``reg_ack``        115.9, 115.9 ps    127.4, 127.4 ps
=================  =================  =================

Not run or not compared: the models are of functional mode at SS and FF only, at one input transition of 20 ps; the clocks, ``scan_mode``, ``scan_en`` and the two resets are listed with their reasons in each ``reports/models.txt``; the abstract is compared with the DEF, not the GDS, and no router was run against it.
