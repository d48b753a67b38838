Mutant survivors of the two-lane derivative
===========================================

``occ_l2`` is the released RTL at ``LANES = 2`` with the tie-break and TILE_DROPPED changes designed in.
Its sources are derived in ``build/occ_l2/source`` by ``make derivative-source LEVEL=occ_l2``.
The sign-off's bench, coverage and mutant checks were run on it (``--only bench,coverage,mutants``, six jobs) before and after a new bench check.

Three mutants survived the first run.
One of them makes the input stall where the specification does not allow it, and a new check of the flow-control rule now catches it.
The other two add cost-bank reads whose data reach only decisions outside every pass, so no port shows them, and the reason is given cycle by cycle below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
     - Out folder
   * - Before
     - 28/30 (93.3%)
     - 19/20 (95%)
     - 8, 25, 105
     - ``build/signoff/mut_l2_before``
   * - After
     - 28/30 (93.3%)
     - 20/20 (100%)
     - 8, 25
     - ``build/signoff/mut_l2_after``

The bars are 26 of 30 and 14 of 20, so both runs pass them.
Coverage is 100% of lines and of branches in both runs.
The twelve bench runs took 16.2 s before and 14.0 s after, while other simulations shared the machine.
``make derivative-test LEVEL=occ_l2`` passes with the new patch: 6 register, 7 relaxation, 5 ingest and 3 top-level unit runs, and the twelve top-bench runs in four states.

Caught by a new test
--------------------

Control mutant 105::

    rtl/occ_label_plane.sv:63: '!already_read' stuck at 1, in the logic of ingest.init_write_ready

The label plane then holds an initial-label word of tile n+2 until the output has read the whole of tile n in the same buffer, instead of only the same word.
Under output back-pressure the ingest stalls at beat 63 of tile n+2, as soon as word 0 waits and beat 63 would complete word 1, even when the output has already shown beat 0 of tile n.

*Cerveteri-OCC ports and registers* lists the cases in which ``s_axis_tready`` may be low (section Flow control).
Inside a tile the only one is an initial-label word that waits for the label plane while the next beat would produce another.
Section Label plane says what such a word waits for:

* lane write-back on the write port, where the lanes go first (in bursts of at most four cycles, *Cerveteri-OCC specification*, section Lanes and the label plane),
* the output's read of the same word of tile n, when tile n+2 loads into buffer b while tile n waits for output there.

A beat that the output shows on ``m_axis`` has been read from the plane in an earlier cycle, so the bench can tell from the ports when a word is free.

``eco/occ_l2_tests.patch`` adds this rule to the core-side monitor of ``tb/occ_tb.sv``, so it is judged in every run.
It counts complete tiles since the last core reset on both streams and keeps the cycle in which each beat of the current output tile first shows.
When a regular beat (TUSER low, TLAST where the tile ends) is held inside a tile, the check reports an error if:

* the held beat is not the last beat of a half row (beat 32k + 31, k at least 1), since no word can then be waiting, or
* the stall lasts more than 8 cycles past the later of its own start and the cycle in which the waiting word k - 1 became free.
  The word is free at once when there is no tile two complete tiles back, once that tile's beat k - 1 has shown, and once its last beat has been taken.

The 8 cycles cover a write-back burst of four and the write itself.
A tile's first beat is not judged, because the release of the buffer by the lanes does not show at the ports.

On the RTL only ``test=backpressure`` stalls the input inside a tile, 5,809 cycles in its long output stall, and every stall ends in the cycle in which the word becomes free.
Sweeps of 20 further seeds of ``backpressure``, ``soak``, ``reset_traffic``, ``framing,dropped``, ``directed``, ``config`` and ``reset_min`` in Verilator pass, as do the twelve runs of the four-lane RTL with the patched bench.

In the sign-off's mutant check ``test=backpressure,seed=2`` now fails::

    ERROR at 24836.500 ns: s_axis_tready low at beat 63 of a tile for 9 cycles after label word 0 was free
    ERROR at 25967.500 ns: s_axis_tready low at beat 63 of a tile for 9 cycles after label word 0 was free
    BENCH FAIL

``test=soak,seed=8`` and ``test=soak,seed=9,reg_period_ns=10.003`` fail in the same way.
In four states, with the mutation made in a scratch copy of the derived sources, ``test=backpressure,seed=2`` fails first at 43,302.5 ns.

No output change
----------------

All mutant 8::

    rtl/occ_cost_banks.sv:51: cost_banks.banks[6].read_hit stuck at 1

All mutant 25::

    rtl/occ_lane.sv:79: sequencer.lead_group_real stuck at 1 in 'request_wraps ? schedule_next_real : schedule_group_real',
    in the logic of lanes[0].relax_lane.bank_read_valid

Both only add reads of cost banks that lane 0 reads.
Mutant 8 enables bank 6 (buffer 1, rows 2, 6, 10 and 14) in every cycle.
Mutant 25 makes lane 0 request a word at every position below 55, whether or not its group is real.

The port traces of the base and of each mutant were compared over the twelve runs, from a start of zeros, of all ones (as the sign-off does) and of random values.
The traces hold ``s_axis_tready``, ``m_axis_*`` and ``scan_out`` at every core edge and ``reg_ack`` and ``reg_rdata`` at every register edge, data while invalid included, 1,635,575 lines for each start.
They are identical for both mutants in all 36 runs, and the bench passes.
The same comparison shows mutant 105 in ``backpressure`` and both soak runs, so it does see a change where there is one.
The mutated design was the sign-off's own (``mutants/mutated.v`` of ``mut_l2_after``) under the final bench.

The reason, for lane 0 at two lanes:

* Lane 0 requests the cost word of column p + 9 at position p, its cost stage takes the word at the lane edge of position p + 2, and the block is decided at p + 9.
  The lane clock runs only while ``schedule_valid[0]`` is high.
  The bank read register runs on the free clock and takes the selected bank's output in every cycle, requested or not.
* Neither mutant changes a write.
  In a cycle where an extra read meets an ingest write to the same bank, the write still takes the address and the macro performs it, so the bank contents are the same in both designs.
* Mutant 8 changes bank 6's output only after a cycle in which the base leaves the bank idle while lane 0's row selects it.
  Within a relaxation lane 0 requests a word in every cycle from prologue position 55 to position 54 of the last group, and its requests at 55 to 63 of the last group go to row 0.
  The unrequested cycles that select bank 6 are therefore prologue positions 53 and 54 (row 14), and after a core reset also the two cycles before the start, when the held row selects it.
* Mutant 25's extra requests come at prologue positions 53 and 54, at epilogue positions 0 and 1, and between relaxations while the held position is below 55.
  Lane 0 stops at epilogue position 1 and its clock is off between relaxations, so of these it takes only the words of the two cycles before the start and of positions 53 and 54.
* In both mutants the words that differ are therefore taken at prologue positions 53 to 56 and belong to columns 60 to 63 of the prologue group, which is not a real group.
  The cost and argmin stages carry each word with its own block, so only those four decisions can differ.
* These four labels reach no output:

  * Lane 0 writes the plane only at position 32 of a real group and at position 0 after one, and ``schedule_previous_real`` is low at position 0 of the first group.
  * Lane 1 takes them as up labels one cycle later, in its own prologue.
    Its prologue labels come back to lane 0 through the up-row register for the first group, where lane 0 uses the above labels instead.
  * The label of column 63 is the left label of column 0 in the first group, whose left weight is 0, so all four choices give the same result.
  * In lane 0's row register they hold the places of columns 60 to 63, which the load of row 0's upper half replaces at position 23 of the first group.
    They are read as own, right or tie-rule labels only from position 50 on, and no lane takes down labels from lane 0.

* A relaxation cut by a core reset can leave such labels in lane 0's registers.
  The next relaxation starts from leftovers in both designs, and every lane register that a real block reads is written within the relaxation before that read, as for seed 3 mutant 13 in the record of the released survivors (``mutants_survivors.rst``).

A dump of lane 0 in the RTL with each mutation made by hand agrees.
The words that lane 0 takes differ only at prologue positions 55 and 56 for mutant 8 and 53 to 56 for mutant 25.
The plane's read and write requests, addresses and write data are identical in ``test=workload`` and ``test=reset_min``, and the lane labels differ only in prologues, at positions 0 and 1 of the first group, where they still carry prologue decisions, and between relaxations.

Both mutants were weaknesses of the bench until the check of the next section.
Note that the cost-bank wrapper's own assertion flags both in RTL simulation, at the first ingest write that meets an extra read (``test=workload`` from zeros: mutant 25 at 1,024 ns, mutant 8 at 2,185 ns).
The sign-off's mutant runs leave assertions out.
Its proof reports the two as not equivalent at frame 0, because the macros are cut out and their enables differ, and the rule for idle reads does not set them aside, because lane 0 takes the read data.

Caught at the banks' ports
--------------------------

A bank's port passes one access per cycle, so the wrapper's rule against a read and a write in one cycle cannot be seen there.
What the port does show was written into *Cerveteri-OCC ports and registers*, section Cost banks: a bank is loaded in address order, and after a read its next write is at address 0, because reads and loads of a bank never interleave.
The SRAM model now checks this on its own ports and reports an ``$error``, so the check takes part in every simulation that uses the model, the mutant runs on the flattened netlist included.

* Every write must be at address 0 or one above the bank's previous write.
* The first write after a read must be at address 0.
* Nothing is judged before the 256th clock edge, because the minimum-reset test runs random traffic from a random start state for up to about 90 core cycles (at 1.2 GHz) before its first reset has ended.
  A first version started at the first three idle cycles, which a minimum core reset always gives, but garbage gives them too, and gate-level ``test=reset_min`` from a random start then failed at 6 ns.
* Unknown values pass, as in the wrapper's assertion.
* ``+no_cost_bank_check`` turns the check off.
  Only the scan-shift simulation of the own checks sets it, because shifting drives the banks from scrambled state and that bench never resets.

A new unit bench drives one model with a legal sequence (250 cycles of unknown and random accesses, then loads, relaxations and loads cut by a reset) and with four rule-breaking ones, and expects the model's error in each.
A fifth rule-breaking run with ``+no_cost_bank_check`` must pass.
It runs as a step of the CI script.

With the same draw, the sign-off's mutant check now records ``test=reset_traffic,seed=5,reg_period_ns=10.003`` as the failing run for both mutants::

    8:  [6384.000 ns] %Error: fakeram_256x64.v:51: ... cost_banks.banks[6].memory.memory: write at address 64 after a read, where a load must start at address 0
    25: [5223.000 ns] %Error: fakeram_256x64.v:51: ... cost_banks.banks[0].memory.memory: write at address 64 after a read, where a load must start at address 0

Mutant 8's reads of bank 6 fill the cycles between the rows that the ingest writes there, so the write of row 6 follows a read.
Mutant 25's requests while lane 0 waits for a relaxation read bank 0 during a load of buffer 0, and the write of row 4 follows them (in ``test=workload`` at 1,280 ns, during the first tile).
With each mutation made by hand in a scratch copy of the derived sources and the wrapper's assertion taken out, all twelve runs fail in Verilator for both mutants.
The first errors come between 2,441 and 18,598 ns for mutant 8 and between 1,029 and 5,223 ns for mutant 25.
The unmodified copy passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
     - Survivors
     - Out folder
   * - ``occ_l2``
     - Before
     - 28/30 (93.3%)
     - 20/20 (100%)
     - 8, 25
     - ``build/signoff/mut_l2_after``
   * - ``occ_l2``
     - After
     - 30/30 (100%)
     - 20/20 (100%)
     - none
     - ``build/signoff/f1_l2``
   * - ``occ``
     - After
     - 30/30 (100%)
     - 20/20 (100%)
     - none
     - ``build/signoff/f1_occ``
   * - ``occ_1200``
     - After
     - 30/30 (100%)
     - 20/20 (100%)
     - none
     - ``build/signoff/f1_1200``

All three runs used ``--only lock,design,bench,coverage,mutants`` with eight jobs.
Coverage stays at 100% of lines and branches, and the bench figures are unchanged (2,062 tile cycles at two lanes and 1,040 at four).
The four-lane figures are those of release 1.2.
With the check started from edge 0, the legal unit-bench run reports 89 errors in its first 250 cycles, so the start matters.

The rule against two writes in one cycle cannot be seen at the port either, because the wrapper passes channel a's write and drops channel b's.
Its effect still shows, since the intruding write or the next write of that load breaks the address order.
A lost word at the end of a load is not seen, and neither is an extra read that only ever meets a write.

What was not checked
--------------------

The reason for mutants 8 and 25 rests on the RTL and on the trace and lane comparisons above, which cover the twelve runs only.
It was not proved by a tool.
The trace comparisons ran in Verilator only.
Gate-level simulation and the rest of the sign-off were not run with the new check.

For the cost-bank order check, the rule at the port rests on the specification's statements and was not proved either.
It was run in the twelve runs at both lane counts, in the sign-off's gate-level simulation of ``occ_l2`` (24 of 24 items), in the unit benches and four-state top benches of the released sources, the ECO copy and the derivative, and in the own checks of ``occ_l2``.
Gate-level simulation and the own checks of the released levels were not rerun.
A testbench that runs the block for more than 200 cycles before its first core reset has ended will see false errors.
