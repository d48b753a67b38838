Metal-only TILE_DROPPED change
==============================

STATUS.TILE_DROPPED is added to all four shipping revisions in metal alone, from their routed layouts, by one script (``eco/metal.tcl``, ``eco/metal_route.tcl``, ``eco/metal_load.tcl``): ``occ_metal`` and ``occ_eco_metal`` at 1.0 GHz since release 1.2, and ``occ_metal_1200`` and ``occ_eco_metal_1200`` at 1.2 GHz from release 1.6, whose choices are the settings in ``flow/settings_1200_metal.tcl``.
Figures are from the clean-checkout run of the release 1.6 commit unless a line names another run; the 1.0 GHz figures are those of every release since 1.2, with the same final DEFs.

Change
------

The script finds the change's nets by query (the ingest's ``beat_valid``, ``beat_tuser`` and ``tile_open`` registers and the framing error's next state, the register block's request, word, write and data registers, the next-state pins of ``read_hold[2]`` and ``read_hold[9]``, the reset synchronizers' second stages, the request synchronizer, the acknowledge and ``scan_mode``), picks the nearest free spare of each kind, cuts its ties and connects it.
On a base it rebuilds the reset and access terms from the synchronizers and ports, as the tie-break ECO did.
On an ECO revision those terms and the INFO read strobe already exist as nets of the tie-break ECO, and the script reuses them; at 1.2 GHz it also reads STATUS's zero word bits from the ECO's INFO decode.

.. code-block:: text

   occ_metal           metal: 28 spares used, 59 nets touched, terms reused:
                       metal: 59 nets to route, 12 of them from scratch
   occ_eco_metal       metal: 16 spares used, 42 nets touched, terms reused: core_reset_inverse, access, info_read
                       metal: 42 nets to route, 11 of them from scratch
   occ_metal_1200      metal: 28 spares used, 60 nets touched, terms reused:
                       metal: 60 nets to route, 13 of them from scratch
   occ_eco_metal_1200  metal: 15 spares used, 38 nets touched, terms reused: core_reset_inverse, access, info_zeros, info_read
                       metal: 38 nets to route, 10 of them from scratch

Timing of the change at 1.2 GHz
-------------------------------

At 0.833 ns the bases keep +11.6 ps (``occ_1200``) and +10.7 ps (``occ_eco_1200``), and a metal change can only add load.
Before routing, every net of the change's list is timed at SS with the level's sign-off constraints in both modes (``reports/metal_timing_before.rpt``, part of each metal build): on the routed start with its extraction, and on the patched database with the start's extraction for every kept wire and estimates for the new branches only (``scripts/metal_parasitics.py``).
After sign-off, ``make metal-timing`` adds the routed revision timed with sign-off's extraction (``reports/metal_timing.rpt``).
For each net: the start's worst slack through it, the slack that the same path (same endpoint) keeps, its loss, the worst slack with the change's new paths, and a mark where the path keeps less than its loss plus 25 ps.

Three tries were made, each on the routed start, each read from the paths and the placement of the chosen spares:

1. The 1.0 GHz script unchanged. The OR in front of ``read_hold[2]`` and ``read_hold[9]`` stood in the register block's main cluster ``spare_c0``, amid its inputs, 25 um from the flops and their old next-state logic, and the crossing from ``regs.port.request_word[4]`` into ``read_hold[2]`` kept 22.6 ps before routing. A quick sign-off of setup and electrical checks gave +11.0 ps (``occ_metal_1200``) and +10.3 ps (``occ_eco_metal_1200``) at SS and FF hold of +13.7 and +14.8 ps.
2. Each read OR taken nearest its ``read_hold`` flop (``metal_read_or_at_load``), in ``spare_c1``, 12 and 19 um away: the crossings kept 69.3 and 61.6 ps before routing. The table then showed ``request_word[4]`` and ``[5]`` keeping 72.9 and 74.3 ps after losing 87 and 84 ps on ``occ_metal_1200``: STATUS's gate of those bits had been placed amid its inputs, with the access term in ``spare_c1``, 28 um from the registers, and each register output took 7.9 fF. On ``occ_eco_metal_1200`` the same two taps, 2.3 fF each, cost the ECO's existing read crossing into ``read_hold[0]`` 25 ps (57.7 to 32.2 ps), so both were tight. A rule that would pass over spares lying across a macro from their target was written and tried as well; it changed no choice, because the beat branches' detour (below) runs along a macro's pin edge, not across it, and it was taken out. The whole sign-off of this try was stopped when the third was ready.
3. STATUS's gate of word bits 4 and 5 placed by those two registers alone (``metal_driver_anchors``) on the base, and on the ECO revision STATUS's zero bits 2, 4 and 5 read from the tie-break's INFO decode (``metal_status_from_info_zeros``), whose output has 500 ps of slack, so those three registers take no new load. This is the released change.

The tables of the release run (``reports/metal_timing.rpt``, ``make metal-timing``), ``occ_metal_1200`` first; the spare clusters' tie nets, which no path times, are left out of the excerpt.

.. code-block:: text

   Timing of the changed nets of occ_metal_1200: setup at SS with the sign-off constraints
   start: worst slack through the net on the routed start with its extraction
   kept: the slack of the start's worst path through the net (same endpoint) before routing, kept wiring extracted and new branches estimated; loss: start less kept
   worst: the worst slack through the net before routing, new paths of the change included
   signoff: the routed revision with sign-off's extraction; mode: the mode in which the kept slack is least
   a tap is tight when its path keeps less than its slack loss plus 25 ps
   
   net                                 driver                                       load_start_fF  load_patched_fF  added_fF  start_ps  kept_ps  loss_ps  worst_ps  load_routed_fF  kept_signoff_ps  worst_signoff_ps  mode  tap
   _000252_                            regs.port.request_data[2]$_DFFE_PP_/QN       2.95           4.30             1.34      504.0     488.2    15.8     432.5     4.25            492.3            433.5             func
   _011659_                            regs.port.request_word[0]$_DFFE_PP_/QN       3.96           8.60             4.64      157.8     123.5    34.3     112.2     7.79            135.7            127.3             func
   _011660_                            regs.port.request_word[1]$_DFFE_PP_/QN       3.98           8.52             4.54      157.6     122.8    34.8     111.5     7.54            136.4            128.1             func
   _011661_                            regs.port.request_word[2]$_DFFE_PP_/QN       3.23           6.86             3.63      170.0     132.9    37.1     88.9      5.78            149.5            109.0             func
   _011662_                            regs.port.request_word[3]$_DFFE_PP_/QN       3.51           6.91             3.40      166.8     132.4    34.4     113.2     6.25            144.8            127.0             func
   _011663_                            regs.port.request_word[4]$_DFFE_PP_/QN       1.97           7.11             5.14      159.5     99.9     59.6     88.6      4.83            130.7            122.4             func
   _011664_                            regs.port.request_word[5]$_DFFE_PP_/QN       1.83           6.64             4.81      158.3     102.9    55.4     91.6      4.71            129.4            121.1             func
   _011735_                            regs.port.request_write$_DFFE_PP_/QN         3.14           14.11            10.97     219.6     129.8    89.8     129.8     10.54           166.8            166.8             func
   _011736_                            reg_reset_core_sync.second_stage$_DFF_P_/QN  1.79           3.28             1.49      160.0     141.5    18.5     141.5     2.95            150.1            150.1             func
   _011737_                            core_reset_sync.second_stage$_DFF_P_/QN      1.28           6.23             4.95      96.3      60.9     35.4     60.9      5.54            65.3             65.3              func
   _011738_                            regs.acknowledge_core$_DFFE_PP_/QN           3.54           7.60             4.06      227.0     190.3    36.7     189.1     7.87            192.0            192.0             func
   _011739_                            regs.request_sync.second_stage$_DFF_P_/QN    1.88           3.60             1.71      207.6     189.2    18.4     189.2     3.31            196.9            196.9             func
   _011759_                            ingest.beat_tuser$_DFF_P_/QN                 0.66           5.06             4.40      186.1     138.8    47.3     135.5     4.40            153.2            140.3             func
   _011765_                            ingest.beat_valid$_SDFF_PP0_/QN              0.66           5.01             4.35      121.6     74.8     46.8     74.8      4.46            78.1             78.1              func
   _011766_                            ingest.tile_open$_DFF_P_/QN                  2.27           6.28             4.01      148.1     97.9     50.2     97.9      5.29            111.9            111.9             func
   _019470_                            _056773_/Y                                   0.63           2.55             1.92      202.0     96.4     105.6    96.4      2.87            115.0            115.0             func  tight
   _019501_                            _056804_/Y                                   0.62           3.68             3.06      211.1     88.6     122.5    88.6      3.44            109.0            109.0             func  tight
   _049599_                            _081520_/Y                                   1.54           6.67             5.13      358.8     272.3    86.5     111.7     6.42            281.4            118.5             func
   net4963                             input5057/Y                                  11.65          15.74            4.09      680.2     660.4    19.8     660.4     12.18           677.0            677.0             func
   net4964                             input5058/Y                                  2.94           5.37             2.43      722.0     709.5    12.5     709.5     5.38            710.6            710.6             func
   scan_mode                           scan_mode                                    6.99           12.86            5.86      -         -        -        -         10.97           -                -                 -
   spare_c0_f0_scan_out                spare_c0_f0/QN                               2.44           5.55             3.12      620.7     586.1    34.6     464.0     5.24            590.5            464.1             func
   tile_dropped_access                 spare_c1_g15/Y                               -              8.44             -         -         -        -        146.6     6.05            -                184.5             func
   tile_dropped_acknowledged           spare_c1_g6/Y                                -              1.40             -         -         -        -        170.5     1.42            -                195.1             func
   tile_dropped_clear                  spare_c0_g15/Y                               -              1.41             -         -         -        -        146.6     1.51            -                184.5             func
   tile_dropped_core_reset             spare_c38_g4/Y                               -              11.04            -         -         -        -        146.6     8.72            -                184.5             func
   tile_dropped_core_reset_port        spare_c38_g1/Y                               -              0.81             -         -         -        -        -         0.77            -                -                 -
   tile_dropped_core_reset_stage       spare_c38_g5/Y                               -              0.73             -         -         -        -        146.6     0.73            -                184.5             func
   tile_dropped_drop                   spare_c2_g3/Y                                -              1.03             -         -         -        -        111.7     1.04            -                118.5             func
   tile_dropped_flag_next              spare_c0_g1/Y                                -              0.86             -         -         -        -        111.7     0.91            -                118.5             func
   tile_dropped_flush_inverse          spare_c34_g3/Y                               -              3.16             -         -         -        -        111.7     3.28            -                118.5             func
   tile_dropped_hold_inverse           spare_c2_g2/Y                                -              5.83             -         -         -        -        111.7     6.35            -                118.5             func
   tile_dropped_info_access            spare_c1_g12/Y                               -              0.83             -         -         -        -        329.1     0.80            -                359.6             func
   tile_dropped_info_ones              spare_c0_g17/Y                               -              7.11             -         -         -        -        391.8     6.71            -                403.8             func
   tile_dropped_info_read              spare_c1_g10/Y                               -              0.73             -         -         -        -        329.1     0.75            -                359.6             func
   tile_dropped_info_zeros             spare_c0_g12/Y                               -              7.71             -         -         -        -        381.5     5.68            -                413.2             func
   tile_dropped_keep                   spare_c0_g0/Y                                -              5.70             -         -         -        -        146.6     5.38            -                184.5             func
   tile_dropped_read_hold_2            spare_c1_g7/Y                                -              2.63             -         -         -        -        96.4      2.47            -                115.0             func
   tile_dropped_read_hold_9            spare_c1_g8/Y                                -              3.79             -         -         -        -        88.6      3.42            -                109.0             func
   tile_dropped_reg_reset_core         spare_c20_g1/Y                               -              2.33             -         -         -        -        170.5     1.88            -                195.1             func
   tile_dropped_reg_reset_port         spare_c38_g0/Y                               -              1.42             -         -         -        -        -         1.45            -                -                 -
   tile_dropped_reg_reset_stage        spare_c20_g5/Y                               -              1.36             -         -         -        -        170.5     1.40            -                195.1             func
   tile_dropped_status_access_inverse  spare_c0_g19/Y                               -              2.95             -         -         -        -        146.6     2.98            -                184.5             func
   tile_dropped_status_high            spare_c0_g13/Y                               -              1.27             -         -         -        -        146.6     1.29            -                184.5             func
   tile_dropped_status_low             spare_c0_g14/Y                               -              1.34             -         -         -        -        330.1     1.35            -                334.6             func
   tile_dropped_status_value           spare_c0_g16/Y                               -              7.18             -         -         -        -        227.3     6.67            -                260.9             func
   tile_dropped_tuser_beat             spare_c5_g0/Y                                -              6.00             -         -         -        -        364.8     6.17            -                366.2             func
   tile_dropped_word_bit_one           spare_c0_g21/Y                               -              1.37             -         -         -        -        320.4     1.37            -                329.8             func
   tile_dropped_write                  spare_c1_g20/Y                               -              8.08             -         -         -        -        295.9     7.46            -                345.7             func
   
   Crossings from regs.port.request* (clk_reg) under the crossing bound, worst mode
     regs.read_hold[2]$_DFFE_PP_/D: from regs.port.request_word[4]$_DFFE_PP_/QN, before routing arrival 770.9 ps, slack 96.4 ps (func); signoff arrival 752.0 ps, slack 115.0 ps (func)
     regs.read_hold[9]$_DFFE_PP_/D: from regs.port.request_word[4]$_DFFE_PP_/QN, before routing arrival 777.8 ps, slack 88.6 ps (func); signoff arrival 757.4 ps, slack 109.0 ps (func)
     spare_c0_f0/D: from regs.port.request_word[1]$_DFFE_PP_/QN, before routing arrival 546.7 ps, slack 320.4 ps (func); signoff arrival 537.3 ps, slack 329.8 ps (func)
   
   60 nets, 2 tight taps: _019470_, _019501_

.. code-block:: text

   Timing of the changed nets of occ_eco_metal_1200: setup at SS with the sign-off constraints
   start: worst slack through the net on the routed start with its extraction
   kept: the slack of the start's worst path through the net (same endpoint) before routing, kept wiring extracted and new branches estimated; loss: start less kept
   worst: the worst slack through the net before routing, new paths of the change included
   signoff: the routed revision with sign-off's extraction; mode: the mode in which the kept slack is least
   a tap is tight when its path keeps less than its slack loss plus 25 ps
   
   net                                 driver                                  load_start_fF  load_patched_fF  added_fF  start_ps  kept_ps  loss_ps  worst_ps  load_routed_fF  kept_signoff_ps  worst_signoff_ps  mode  tap
   _000252_                            regs.port.request_data[2]$_DFFE_PP_/QN  2.96           4.30             1.34      504.0     488.1    15.9     432.8     4.21            492.9            426.6             func
   _011659_                            regs.port.request_word[0]$_DFFE_PP_/QN  6.00           7.89             1.89      59.0      46.2     12.8     46.2      7.85            56.9             56.9              func
   _011660_                            regs.port.request_word[1]$_DFFE_PP_/QN  5.84           7.70             1.86      59.7      46.6     13.1     46.6      7.83            56.1             56.1              func
   _011662_                            regs.port.request_word[3]$_DFFE_PP_/QN  5.71           6.98             1.27      62.5      51.1     11.4     51.1      6.84            61.6             61.6              func
   _011735_                            regs.port.request_write$_DFFE_PP_/QN    7.04           14.02            6.98      183.4     130.4    53.0     130.4     13.64           144.4            143.7             func
   _011759_                            ingest.beat_tuser$_DFF_P_/QN            0.66           5.06             4.40      186.2     138.9    47.3     136.0     4.41            153.3            139.9             func
   _011765_                            ingest.beat_valid$_SDFF_PP0_/QN         0.66           5.01             4.35      121.5     74.6     46.9     74.6      4.21            80.5             80.5              func
   _011766_                            ingest.tile_open$_DFF_P_/QN             2.27           6.28             4.01      148.1     97.9     50.2     97.9      5.29            111.8            111.8             func
   _019470_                            _056773_/Y                              0.63           2.55             1.92      183.5     117.3    66.2     117.3     2.62            127.4            127.4             func
   _019501_                            _056804_/Y                              0.62           3.68             3.06      191.7     106.1    85.6     106.1     3.88            110.1            110.1             func  tight
   _049599_                            _081520_/Y                              1.54           6.67             5.13      351.5     296.2    55.3     136.0     6.44            302.9            139.9             func
   eco_access_out                      eco_access/Y                            4.81           8.57             3.76      213.5     176.9    36.6     176.9     8.30            190.8            189.4             func
   eco_core_reset_inverse_out          eco_core_reset_inverse/Y                6.34           9.97             3.62      261.2     202.0    59.2     202.0     8.24            223.4            222.0             func
   eco_info_read_out                   eco_info_read/Y                         0.90           5.67             4.76      389.1     300.7    88.4     281.1     5.28            310.3            290.0             func
   eco_info_zeros_out                  eco_info_zeros/Y                        1.77           3.94             2.17      501.7     423.7    78.0     292.8     4.02            427.2            282.9             func
   spare_c0_f0_scan_out                spare_c0_f0/QN                          2.44           5.55             3.12      620.9     586.2    34.7     464.0     5.23            590.6            460.3             func
   tile_dropped_clear                  spare_c0_g15/Y                          -              1.41             -         -         -        -        190.0     1.51            -                189.4             func
   tile_dropped_drop                   spare_c2_g3/Y                           -              1.03             -         -         -        -        136.0     1.04            -                139.9             func
   tile_dropped_flag_next              spare_c0_g1/Y                           -              0.86             -         -         -        -        136.0     0.91            -                139.9             func
   tile_dropped_flush_inverse          spare_c34_g3/Y                          -              3.16             -         -         -        -        136.0     3.30            -                139.9             func
   tile_dropped_hold_inverse           spare_c2_g2/Y                           -              5.83             -         -         -        -        136.0     6.36            -                139.9             func
   tile_dropped_keep                   spare_c0_g0/Y                           -              5.70             -         -         -        -        190.0     5.76            -                189.4             func
   tile_dropped_read_hold_2            spare_c1_g7/Y                           -              2.63             -         -         -        -        117.3     2.12            -                127.4             func
   tile_dropped_read_hold_9            spare_c1_g8/Y                           -              3.79             -         -         -        -        106.1     4.15            -                110.1             func
   tile_dropped_status_access_inverse  spare_c0_g19/Y                          -              2.95             -         -         -        -        190.0     3.01            -                189.4             func
   tile_dropped_status_low             spare_c0_g14/Y                          -              1.34             -         -         -        -        292.8     1.41            -                282.9             func
   tile_dropped_status_value           spare_c0_g16/Y                          -              7.18             -         -         -        -        260.9     6.93            -                271.6             func
   tile_dropped_tuser_beat             spare_c5_g0/Y                           -              6.00             -         -         -        -        365.3     6.24            -                365.4             func
   tile_dropped_word_bit_one           spare_c0_g21/Y                          -              1.37             -         -         -        -        325.3     1.47            -                314.1             func
   tile_dropped_write                  spare_c1_g20/Y                          -              8.08             -         -         -        -        296.9     7.57            -                310.2             func
   
   Crossings from regs.port.request* (clk_reg) under the crossing bound, worst mode
     regs.read_hold[2]$_DFFE_PP_/D: from regs.port.request_word[3]$_DFFE_PP_/QN, before routing arrival 749.6 ps, slack 117.3 ps (func); signoff arrival 739.5 ps, slack 127.4 ps (func)
     regs.read_hold[9]$_DFFE_PP_/D: from regs.port.request_word[2]$_DFFE_PP_/QN, before routing arrival 760.0 ps, slack 106.1 ps (func); signoff arrival 755.3 ps, slack 110.1 ps (func)
     spare_c0_f0/D: from regs.port.request_word[2]$_DFFE_PP_/QN, before routing arrival 585.3 ps, slack 292.8 ps (func); signoff arrival 594.5 ps, slack 282.9 ps (func)
   
   38 nets, 1 tight taps: _019501_

The two nets marked on the base, and the one on the ECO revision, are the old next-state nets of ``read_hold[2]`` and ``read_hold[9]``: the OR now stands on their path, so their loss is the OR's own delay, and they keep 88.6 to 117.3 ps before routing and 109.0 to 127.4 ps with sign-off's extraction.
No register tap is tight. Every start path kept more slack with sign-off's extraction than estimated before routing; of the change's new paths, on ``occ_eco_metal_1200`` eight came out worse signed off than estimated, by at most 11.2 ps (``tile_dropped_word_bit_one``, 325.3 to 314.1 ps), each still above 189 ps, and none on ``occ_metal_1200``.
The worst new core path runs through the drop logic into the flag (+111.7 ps before routing on ``occ_metal_1200``, +118.5 ps signed off), and every new endpoint's FF hold is within sign-off's hold check, whose worst stays that of the start.

Routing
-------

A net that lost a pin (a tie net, the read register's old next-state net, the flag flop's tie) loses its wires and is routed anew.
A net that only gained loads keeps its wires, and the router adds the branches.
The changed nets are routed in a scratch session read from the patched DEF, in which every other net, the clock nets included, is special wiring with its own shapes, on M2 to M4 (``set_net_routing``).
Their routing is then spliced into the patched DEF, and the finish stage checks DRC and antennas on the whole layout without adding fill.

The router still leaves M2 to M4 where it finds no way there:

- On ``occ_metal`` one branch meets an ingest register's output on M5 by one V4 via, and sign-off counts the via's M5 enclosure, so M5 is not in that level's frozen layers. On ``occ_eco_metal`` a branch meets the tie-break's core reset term on M6 by a via stack.
- On both 1.2 GHz revisions the branches from ``ingest.beat_valid`` and ``ingest.beat_tuser`` (at 13 um, 55 um) to their NOR2 spare in ``spare_c5`` (15 um, 75 um), the nearest free NOR2, run along the pin edge of the previous-row register file (x 2.2 to 10.5 um, y 64.3 to 92.3 um). In the 4.5 by 14 um strip beside that edge, 222 nets of the start already have M3 wiring and 182 M4, and the router took each branch up to M7 by a via stack for 13 um. One more branch joins a changed net's own M5 wire by a V4 via (the core reset port's input buffer on ``occ_metal_1200``, the tie-break's core reset term on ``occ_eco_metal_1200``), as at 1.0 GHz. The frozen layers of both levels are therefore M8, M9, V7 and V8.

Two ways of keeping those joins low were tried at 1.0 GHz, and both failed:

- Holding a changed net's own old wires as its special wiring: the router took them as blockages and found no access to five of the old pins (DRT-0073).
- A blockage of V4 over the die: the held nets' own V4 vias stood in it, and 22,282 markers were left.

A NOR2 on the other side of the register file lies 35 um or more from the beat registers, against 20.6 um, and would add about 6 fF to ``beat_valid``, whose path keeps 74.8 ps before routing; it was not tried.

Reports
-------

The wiring report compares start and revision net by net and passes only when the differing nets are exactly the changed ones.
It was seen to fail on a copy of ``occ_metal``'s DEF with one segment of another net moved by 36 nm:

.. code-block:: text

   60 differing nets, 59 expected, 1 unexpected, 0 missing
     unexpected: _000023_
   FAIL

.. code-block:: text

   occ_metal           59 differing nets, 59 expected, 0 unexpected, 0 missing  PASS
   occ_eco_metal       42 differing nets, 42 expected, 0 unexpected, 0 missing  PASS
   occ_metal_1200      60 differing nets (changed 33, added 27), exactly the expected ones  PASS
   occ_eco_metal_1200  38 differing nets (changed 24, added 14), exactly the expected ones  PASS

The mask report compares the GDS of start and revision layer by layer:

======================  ============================================================
Level                   GDS layers that differ from the start
======================  ============================================================
``occ_metal``           V1, M2, V2, M3, V3, M4, V4, M5 (8 of 45)
``occ_eco_metal``       V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 (10)
``occ_metal_1200``      V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (12)
``occ_eco_metal_1200``  V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (12)
======================  ============================================================

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``occ``
     - ``occ_metal``
     - ``occ_eco``
     - ``occ_eco_metal``
     - ``occ_1200``
     - ``occ_metal_1200``
     - ``occ_eco_1200``
     - ``occ_eco_metal_1200``
   * - Setup at SS (func)
     - +123.9 ps
     - +123.7 ps
     - +102.6 ps
     - +102.5 ps
     - +11.6 ps
     - +10.9 ps
     - +10.7 ps
     - +10.3 ps
   * - Setup at SS (shift)
     - +313.6 ps
     - +196.2 ps
     - +180.2 ps
     - +171.6 ps
     - +165.2 ps
     - +109.0 ps
     - +70.5 ps
     - +56.1 ps
   * - Hold at SS, at FF
     - +33.6, +15.3 ps
     - +33.5, +15.3 ps
     - +33.6, +11.8 ps
     - +33.3, +11.8 ps
     - +34.8, +13.7 ps
     - +34.8, +13.7 ps
     - +37.2, +14.8 ps
     - +37.2, +14.8 ps
   * - Cells
     - 53,919
     - same cells
     - 54,003
     - same cells
     - 54,869
     - same cells
     - 55,106
     - same cells
   * - Spares used
     - -
     - 27 gates and 1 flop
     - -
     - 15 gates and 1 flop
     - -
     - 27 gates and 1 flop
     - -
     - 14 gates and 1 flop
   * - Nets touched, routed from scratch
     - -
     - 59, 12
     - -
     - 42, 11
     - -
     - 60, 13
     - -
     - 38, 10
   * - Frozen check
     - -
     - base layers, tree, pins, order, outline; M6 to M9, V5 to V8
     - -
     - base layers, tree, pins, order, outline; M7 to M9, V6 to V8
     - -
     - base layers, tree, pins, order, outline; M8, M9, V7, V8
     - -
     - base layers, tree, pins, order, outline; M8, M9, V7, V8

The clock tree is frozen, and the own clock script gives the start's figures on each revision: at most 303.7 ps of insertion and 55.5 ps of skew on ``occ_metal_1200``, 303.9 and 55.6 ps on ``occ_eco_metal_1200``.
The scan shift runs the start's chains with the flag flop ``spare_c0_f0`` in chain 1 (3,494 and 3,512 shift cycles).

Spares left for a second change
-------------------------------

Each metal revision's ``reports/metal_spares.rpt`` lists the spares used and, for every cluster of the register block and the ingest, what stays free.

``occ_metal_1200``:

.. code-block:: text

   cluster      unit     used  left for a second change
   spare_c0     regs       11  AND2x2 2, AO22x1 1, BUFx8 1, INVx1 1, INVx8 1, NAND2x1 3, NAND3x1 1, NOR2x1 2, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1
   spare_c1     regs        7  AND2x2 1, AND3x1 2, AO22x1 1, BUFx8 1, INVx1 1, INVx8 1, NAND2x1 2, NAND3x1 2, NOR2x1 4, NOR3x1 2, OA22x2 1, OR2x2 1, OR3x1 1, XOR2x1 1, SDFHx1 3
   spare_c2     regs        2  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 2, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c3     regs        0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c4     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c5     ingest      1  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 3, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c6     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c7     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c8     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c9     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c10    ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1

``occ_eco_metal_1200``:

.. code-block:: text

   cluster      unit     used  left for a second change
   spare_c0     regs        8  AND2x2 2, AND3x1 2, AO22x1 1, BUFx8 1, INVx1 1, INVx8 1, NAND2x1 3, NAND3x1 1, NOR2x1 2, NOR3x1 1, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1
   spare_c1     regs        3  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 1, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 1, OR3x1 1, XOR2x1 1, SDFHx1 3
   spare_c2     regs        2  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 2, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c3     regs        0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c4     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c5     ingest      1  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 3, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c6     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c7     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c8     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c9     ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1
   spare_c10    ingest      0  AND2x2 2, AND3x1 3, AO22x1 1, BUFx8 1, INVx1 2, INVx8 1, NAND2x1 3, NAND3x1 2, NOR2x1 4, NOR3x1 3, OA22x2 1, OR2x2 3, OR3x1 1, XOR2x1 1, SDFHx1 1

What failed or went unchecked
-----------------------------

- The change takes M5 on ``occ_metal``, M5 and M6 on ``occ_eco_metal``, and M5 to M7 on both 1.2 GHz revisions, where M2 to M4 were aimed at.
- Sign-off's equivalence check proves each final netlist against the resynthesized patched RTL; the spare flop that holds TILE_DROPPED goes by its spare name.
- One mutant of the patched logic (a drop counted while a tile is closing) cannot be caught by any bench, because the ingest accepts no beat then.
- The estimate of a new branch runs from the net's nearest old pin, not from its nearest wire, with the estimator's average signal layer, and a new net takes the placement estimate; on these two layouts the start paths came out better signed off than estimated and a few new paths worse (section Timing of the change at 1.2 GHz), which is no bound for another change.
