Mutant survivors and the testbench
==================================

The sign-off's default mutant set and the sets of seeds 1 to 3 were drawn on the current RTL, and the default set once more on the ECO revision.
A draw follows the RTL's text, so the seed draws have moved since the previous record, and the numbers here are those of the folders below.
Each run checked the benches, coverage and mutants only (``--only bench,coverage,mutants``, four jobs, six for the flag check).

One survivor needed a better test, and the testbench now catches it.
Three survivors change no output in any sequence that keeps the port rules, and the reason is given cycle by cycle below.
One survivor, the output's clock-gate fix, changes outputs after a reset only in cycles where ``m_axis_tvalid`` is low.
The specification now fixes the output flags in those cycles, and a check of that rule catches it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (all, control)
     - Survivors before
     - After (all, control)
     - Survivors after
     - Out folders, before and after
   * - Default
     - 29/30, 19/20
     - 12, 93
     - 29/30, 20/20
     - 12
     - ``build/signoff/mut_default_before``, ``build/signoff/mut_default``
   * - Seed 1
     - 30/30, 19/20
     - 106
     - 30/30, 19/20
     - 106
     - ``build/signoff/mut_s1_before``, ``build/signoff/mut_s1``
   * - Seed 2
     - 30/30, 19/20
     - 90
     - 30/30, 19/20
     - 90
     - ``build/signoff/mut_s2_before``, ``build/signoff/mut_s2``
   * - Seed 3
     - 29/30, 20/20
     - 13
     - 29/30, 20/20
     - 13
     - ``build/signoff/mut_s3_before``, ``build/signoff/mut_s3``
   * - Default, ECO revision
     - 29/30, 19/20
     - 12, 93
     - 29/30, 20/20
     - 12
     - ``build/signoff/occ_eco`` (last whole ECO sign-off), ``build/signoff/mut_eco``
   * - Default, flag check
     - 29/30, 20/20
     - 12
     - 30/30, 20/20
     - none
     - ``build/signoff/mut_default``, ``build/signoff/mut12_default``
   * - Default, ECO revision, flag check
     - 29/30, 20/20
     - 12
     - 30/30, 20/20
     - none
     - ``build/signoff/mut_eco``, ``build/signoff/mut12_eco``

The bars are 26 of 30 and 14 of 20.
Coverage stays at 100% of lines and of branches in every run, and the twelve runs take 11.2 s together (``test=reset_min`` went from 2.3 s to 2.8 s).
With the flag check they took 13.7 s in ``mut12_default`` and 13.3 s in ``mut12_eco``, while other simulations shared the machine, and ``test=reset_min`` simulates 283 us instead of 239 us.

The seed 1 survivor of the previous record (lane 1's extra label-plane read) is no longer in the seed 1 set.
It is the same change as default mutant 93.

Caught by a new test
--------------------

Default mutant 93 (``occ_lane.sv:151`` in the ECO revision) makes lane 1 read the lower half of its next row at position 53 even when the next group is not real::

    rtl/occ_lane.sv:137: sequencer.later_next_real[1] stuck at 1 in 'schedule_position == 6'd53 && schedule_next_real',
    in the logic of lanes[1].relax_lane.read_row_lower

Within a relaxation this adds one read in the last group, which only delays the output, as *Cerveteri-OCC ports and registers* allows (section Requests that meet).
The harm comes from a core reset that is first seen at the edge where the sequencer starts a relaxation:

* At that edge the reset clears ``lead_valid`` and the real flags, while ``lead_position`` and ``lead_group`` (no reset) take the start values 53 and 3.
  With ``lead_valid`` low they stay there, and lanes 1 to 3 see the same position one edge later.
* Until the next start the mutant's lane 1 requests a read in every cycle. No tile waits for output after a reset, so nothing is delayed.
* At the next start the sequencer loads 53 again and sets ``lead_next_real``.
  In the following cycle lane 0 reads row 0's lower half (word {buffer, 0, 0, 0}) and lane 1, still at the frozen position, reads row 1's lower half (word {buffer, 0, 1, 0}).
  The plane ORs the lane addresses, so lane 0 loads row 1's initial labels.
* In the first pass row 0 then takes row 1's labels as the old right neighbours of columns 0 to 30, and the tile differs from the sequential sweep.

The sweep of minimum-length core resets over a short tile's relaxation already landed one reset on the start edge (position 0), but the next tile was cut by the next reset and never output.
``+test=reset_min`` now sweeps a minimum-length core reset over 16 cycles from the release of a tile's last beat, and after every reset runs a one-tile frame (5 rows, 1 pass) through the scoreboard.
The reset at offset 7 lands on the start edge.
The rule behind the check is that either reset may be asserted at any time (*Cerveteri-OCC ports and registers*, section Resets), after which the next frame is labelled as *Cerveteri-OCC specification* defines in section Labels.
The mutant now fails::

    ERROR at 220124.500 ns: output beat 294: got tuser 1 tlast 0 data ef69a4034ab70425, scoreboard expects tuser 1 tlast 0 data e06aaa03c5b7542f
    ERROR at 220127.500 ns: output beat 296: got tuser 0 tlast 0 data eaada003fbf7f825, scoreboard expects tuser 0 tlast 0 data eaaea203fbf7f82f
    BENCH FAIL

It is caught in the default draw and in the ECO revision, both by ``test=reset_min,seed=6,reg_period_ns=9.997,reg_phase_ns=6.1``.

No output change
----------------

For each of these the port traces of the base and of the mutant were also compared over all twelve runs, the streams at every core cycle and the register port at every ``clk_reg`` cycle.
They are identical, data while invalid included.
The same comparison shows differences for mutants 12 and 93, so it does see a change where there is one.

Seed 1, mutant 106::

    rtl/occ_sequencer.sv:115: sequencer.start inverted as the condition of 'relax_penalty <= penalty[relax_buffer];'

``relax_penalty`` then follows ``penalty[relax_buffer]`` one cycle late at every edge except the start edge S, where it holds.

* The tile's descriptor is written at its ``tile_loaded`` edge L, and ``start`` needs ``loaded``, so L comes at least one edge before S.
* From S to the end of the relaxation ``relax_buffer`` is fixed (it changes only at ``finish``) and so is ``penalty[relax_buffer]``, because ``load_allowed`` keeps the ingest off the relaxing buffer.
  From edge S+1 the mutant's ``relax_penalty`` therefore equals the base's for the whole relaxation.
* Only in the cycle between S and S+1 can it hold another table, when L or the previous ``finish`` was at S-1.
  In that cycle lane 0 is at prologue position 53 and the other lanes are not yet valid.
  The first real bank request is at position 55 and reads its right penalty in the bank cycle at 56, so no stage that carries a real block reads the table in that cycle.
* The values it does reach end in prologue decisions, which decide no block.
  Every row-register slot they fill is replaced by the row loads (lower half at 55, upper half at 23 of the first group) before a real decision reads it, as for any other prologue value.

Seed 2, mutant 90::

    rtl/occ_sync_bit.sv:13: regs.port.acknowledge_sync.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of regs.port.acknowledge_sync.first_stage

The first stage of the acknowledge synchronizer then samples ``acknowledge_core`` during ``reg_reset_n`` instead of clearing.
Let ``rst_reg_n`` fall at t0 and rise at t1, with t1 - t0 at least four cycles of each clock.

* ``reg_reset_core_n`` falls at the second or third ``clk_core`` edge after t0, and ``acknowledge_core`` is cleared at the next edge, before t1.
* ``acknowledge_core`` stays 0 until a new request has been synchronized into the core.
  ``request`` is held at 0 by ``reg_reset_n``, which rises only at the second or third ``clk_reg`` edge after t1, so no new request exists before then.
* The second stage is cleared at every ``clk_reg`` edge of ``reg_reset_n``, so the first stage's value is looked at only after the last of them.
  That last edge comes after t1, where ``acknowledge_core`` is 0, and the mutant's first stage takes 0 there as the base's does.
* From then on both designs hold the same state and run the same logic.

A difference needs ``rst_reg_n`` shorter than its minimum, or ``clk_core`` stopped during the reset, which *Cerveteri-OCC specification* forbids (section Minimum reset lengths).

Seed 3, mutant 13::

    rtl/occ_clock_gate.sv:9: lanes[0].relax_lane.gate.test_enable inverted at pin SE of lanes[1].relax_lane.gate.gate

Lane 1's test enable is high in functional mode, so its clock runs in every cycle.
Both designs clock lane 1 in every cycle where ``schedule_valid[1]`` is high or the core is in reset, so the mutant adds edges only between relaxations.

* Between relaxations lane 1 drives no plane read, plane write or bank read, because these are decoded from the schedule, whose real flags are low.
  ``row_load`` stays 0 for the same reason.
* The first extra edge ends the cycle after lane 1's last valid cycle.
  Lane 0 has stopped one cycle earlier and lane 2 takes its last up label in that cycle, so both designs hand on the same labels at the end of a relaxation.
* The extra edges therefore change only what lane 1's registers hold when the next relaxation starts, and both designs start from leftovers.
  Lane 0 takes lane 1's down label one cycle before lane 1 is valid (prologue position 53), and lane 2 takes lane 1's label in its own prologue, where no real request is in flight.
* Within a relaxation every lane register that a real block reads is written first.
  The cost and argmin stages refill from the bank word within their depth of the first real request at position 55, and ``last_row_delay`` fills in three cycles.
  The right tap (slot 8), the down tap (slot 7) and the written slots 31 to 62 hold only labels loaded in this relaxation (lower half at 55, upper half at 23) or decided in it.
  The left label of column 0 is a leftover but has weight 0.

Caught by the output flag rule
------------------------------

Default mutant 12, the same in the ECO revision::

    rtl/occ_output.sv:52: '!reset_n' stuck at 0 in 'tile_valid || busy || !reset_n', in the logic of label_output.gate.enable

This is the fix of design-review row R6, every clock gate open during reset.
Without it the output's gate stays closed through a core reset whose first edge finds no tile pending and the output empty.

From power-up this matters.
A start with the output empty, no tile pending and ``word`` not 0 keeps that word through the reset, and the first tile after it would be read from that word, so its first beat comes without ``m_axis_tuser``.
That breaks the rule that the next output beat after a core reset is the first of a frame, with ``m_axis_tuser`` (*Cerveteri-OCC ports and registers*, section Resets).
The testbench cannot set a power-up state, and the mutant check starts from all ones, where the output holds beats at the first reset edge and its gate is open.

Once a reset has acted, the mutant changes outputs only while ``m_axis_tvalid`` is low:

* The flops that make transfers (``word``, ``in_flight``, ``head_valid``, ``tail_valid``) hold their reset values whenever the gate is closed, because ``word`` returns to 0 at ``tile_done`` and ``busy`` is low.
  At a first reset edge that finds a tile pending or the output busy, the gate is open in the mutant too, so they are reset there.
  Every accepted beat and every cycle of ``m_axis_tvalid`` and ``s_axis_tready`` is therefore the same.
* ``in_flight_last`` and ``in_flight_user`` have no reset and are sampled at each edge of the gated clock.
  When the first reset edge follows the read of a tile's last word, or of word 0 of a frame's first tile, both designs capture a 1.
  The base clears it at the second reset edge, and the mutant keeps it while the gate is closed.
* When the next tile becomes pending the gate opens and the empty head takes its flags from these flops.
  For one cycle or more the mutant then drives ``m_axis_tlast`` or ``m_axis_tuser`` high with ``m_axis_tvalid`` low, and the first beat that follows carries the same flags in both designs.
  In ``test=workload`` this is core cycle 3089, after the power-up reset from the all-ones start, one cycle before the first beat.

A state with the head's flags set while the tile and busy flags are clear does not occur in either design once a reset has acted.
An empty head can hold a flag at 1 only by taking it from ``in_flight_last`` or ``in_flight_user`` at an edge where a tile is pending.
That tile stays pending until the read of its last word, which puts a read in flight in the next cycle, so the gate is open at the first edge of any reset that finds such a flag, and the reset clears it.
Over the twelve runs the port traces of the base and the mutant differ only in cycles with ``m_axis_tvalid`` low.

*Cerveteri-OCC ports and registers* defines TLAST and TUSER on beats (section Output stream).
Its reset table now has a row for the output flags (section Resets).
For ``rst_core_n``, alone or with ``rst_reg_n``, ``m_axis_tlast`` and ``m_axis_tuser`` are low from the first core clock edge of the synchronized reset until the first output beat after release.
The base meets it, because the flags it drives high with ``m_axis_tvalid`` low come after a tile's first beat or before the synchronized reset's first edge.

The core-side monitor of the testbench now checks this rule in every core reset of every run.
From the fifth low sample of ``rst_core_n`` (the synchronized reset's first edge is at the third at the latest, so one edge is margin), and after release until ``m_axis_tvalid`` first rises, it reports an error if either flag is not 0.

The mutant keeps a flag only when the reset's first synchronized edge is the edge that reads a tile's last word, or word 0 of a frame's first tile.
A reset with the output idle after a completed tile does not show it, because the flag registers have taken word 0's flags by then in both designs.
``+test=reset_min`` therefore sweeps a minimum-length core reset over a tile's output as well.
It measures one tile's first and last beat from the release of its last input beat, then applies the reset at every cycle from eight cycles before the first beat to the last beat, and runs a checked one-tile frame (5 rows, 1 pass) after each.
Two of these resets meet the reads, and the next tile raises each flag once before its first beat.

In the sign-off's mutant check, which starts from all ones, the power-up reset already leaves TLAST set, and ``test=passes`` is the first run to fail::

    ERROR at 2321.500 ns: m_axis_tlast 1 m_axis_tuser 0 before the first beat after a core reset
    BENCH FAIL

In the ECO revision the first run to fail is ``test=workload``, at 3089.500 ns with the same message.
In both revisions ``test=reset_min,seed=6,reg_period_ns=9.997,reg_phase_ns=6.1`` fails from a start of all ones and from a start of zeros, where ``test=passes`` passes::

    ERROR at 238078.500 ns: m_axis_tlast 0 m_axis_tuser 1 before the first beat after a core reset
    ERROR at 263480.500 ns: m_axis_tlast 1 m_axis_tuser 0 before the first beat after a core reset
    BENCH FAIL

What was not checked
--------------------

The reasons above rest on the RTL and the specification's reset rules. They were not proved by a tool, and the sign-off's own proof gave up on each of them within its time.
Gate-level simulation and the rest of the sign-off were not run with the new tests.
