Metal-only TILE_DROPPED change
==============================

STATUS.TILE_DROPPED is added to both shipping revisions of the 1.0 GHz grade in metal alone, from their routed layouts, by one script (``eco/metal.tcl``, ``eco/metal_route.tcl``, ``eco/metal_load.tcl``).
Figures are from the clean-checkout run of the release commit unless a line names another run.

Change
------

The script finds the change's nets by query (the ingest's ``beat_valid``, ``beat_tuser`` and ``tile_open`` registers and the framing error's next state, the register block's request, word, write and data registers, and the next-state pins of ``read_hold[2]`` and ``read_hold[9]``), picks the nearest free spare of each kind, cuts its ties and connects it.
On ``occ`` it rebuilds the reset and access terms from the synchronizers and ports, as the tie-break ECO did.
On ``occ_eco`` those terms and the INFO read strobe already exist as nets of the tie-break ECO, and the script reuses them.

.. code-block:: text

   occ_metal      metal: 28 spares used, 59 nets touched, terms reused:
                  metal: 59 nets to route, 12 of them from scratch
   occ_eco_metal  metal: 16 spares used, 42 nets touched, terms reused: core_reset_inverse, access, info_read
                  metal: 42 nets to route, 11 of them from scratch

Routing
-------

A net that lost a pin (a tie net, the read register's old next-state net, the flag flop's tie) loses its wires and is routed anew.
A net that only gained loads keeps its wires, and the router adds the branches.
The changed nets are routed in a scratch session read from the patched DEF, in which every other net, the clock nets included, is special wiring with its own shapes, on M2 to M4 (``set_net_routing``).
Their routing is then spliced into the patched DEF, and the finish stage checks DRC and antennas on the whole layout without adding fill.

The router still joins a new branch to a changed net's own wire where that wire runs higher up.
On ``occ_metal`` one branch meets an ingest register's output on M5 by one V4 via, and sign-off counts the via's M5 enclosure, so M5 is not in that level's frozen layers.
On ``occ_eco_metal`` a branch meets the tie-break's core reset term on M6 by a via stack.
Two ways of keeping those joins low were tried, and both failed:

- Holding a changed net's own old wires as its special wiring: the router took them as blockages and found no access to five of the old pins (DRT-0073).
- A blockage of V4 over the die: the held nets' own V4 vias stood in it, and 22,282 markers were left.

Reports
-------

The wiring report compares start and revision net by net and passes only when the differing nets are exactly the changed ones.
It was seen to fail on a copy of ``occ_metal``'s DEF with one segment of another net moved by 36 nm:

.. code-block:: text

   60 differing nets, 59 expected, 1 unexpected, 0 missing
     unexpected: _000023_
   FAIL

.. code-block:: text

   occ_metal      59 differing nets, 59 expected, 0 unexpected, 0 missing  PASS
   occ_eco_metal  42 differing nets, 42 expected, 0 unexpected, 0 missing  PASS

The mask report compares the GDS of start and revision layer by layer:

==================  ============================================
Level               GDS layers that differ from the start
==================  ============================================
``occ_metal``       V1, M2, V2, M3, V3, M4, V4 (7 of 45)
``occ_eco_metal``   V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 (10)
==================  ============================================

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``occ``
     - ``occ_metal``
     - ``occ_eco``
     - ``occ_eco_metal``
   * - Setup at SS (func)
     - +123.9 ps
     - +123.7 ps
     - +102.6 ps
     - +102.5 ps
   * - Hold at FF
     - +15.3 ps
     - +15.3 ps
     - +11.8 ps
     - +11.8 ps
   * - Cells
     - 53,919
     - same cells
     - 54,003
     - same cells
   * - Spares used
     - -
     - 27 gates and 1 flop
     - -
     - 15 gates and 1 flop
   * - Frozen check
     - -
     - base layers, tree, pins, order, outline; M6 to M9, V5 to V8
     - -
     - base layers, tree, pins, order, outline; M7 to M9, V6 to V8

What failed or went unchecked
-----------------------------

- The change takes M5 on ``occ_metal`` and M5 and M6 on ``occ_eco_metal`` for one via each, where M2 to M4 were aimed at.
- Sign-off's equivalence check proves the final netlist against the resynthesized patched RTL; the spare flop that holds TILE_DROPPED goes by its spare name.
- One mutant of the patched logic (a drop counted while a tile is closing) cannot be caught by any bench, because the ingest accepts no beat then.
- The 1.2 GHz revisions have not taken the change.
