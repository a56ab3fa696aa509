Design review
=============

The plan was read against the requirements alone, by reading only, before the RTL was written. Each finding below
was shown with a failing case, and the plan was changed where a fix is given. The last column names the bench run,
project script or layout run that covers the finding. Bench runs are the ``+test=NAME`` entries of
``design.json``; run records are in ``runs/``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One clock gate per lane, held off until the next round, freezes or corrupts the next round's first words,
       which already sit in the stages ahead of the loop. A stop at word 10 let words 11 to 14 drain into the sum
       (count 15 instead of 11).
     - serious
     - Every word carries a valid bit and a round-start bit. The stop sets a stopped flag that holds only the sum
       and count, whose clock gate follows it. The front stages are gated by valid bits only.
     - bench run ``stops`` (stops at words 0, 1 and 52 to 59 in every lane, back-to-back rounds); unit bench
       ``tb/psa_lane_tb.sv``
   * - R2
     - The lane-count rule picked four or five lanes from a realistic cell count, which breaks the macro count and
       the 6,000-cycle bound.
     - serious
     - ``LANES`` is 6 in the block. The RTL accepts 4 to 7. The planned size follows the first synthesis.
     - cell count by unit in ``doc/plan.rst``; ``scripts/run_lanes.sh`` runs LANES = 4 and 7 against the model
   * - R3
     - A grid-size packet accepted at once rewrote the single grid register while an earlier group waited, so the
       engine and the fetch block disagreed on every later pass. The matrix had the same fault.
     - serious
     - A group takes the grid size in force at its first event and carries it. A matrix packet waits until ingest
       has finished every earlier event.
     - bench runs ``config`` (600, 48, 600 between groups, G = 1, G = 50) and ``biggrid`` (G = 4096)
   * - R4
     - An open group of two events waited forever for an unrelated later packet.
     - serious
     - A header-only group-end packet closes a group. The trigger block must close every group of fewer than four.
     - bench run ``groups`` (groups of one to three closed by flag and by packet, and an open group that gives no
       result until it is closed)
   * - R5
     - A reset in mid-traffic was undefined at the ports, a registered tready accepted a beat as reset took hold,
       and gated registers missed a one-cycle reset.
     - serious
     - ``rst_n`` is registered and spread by a pipelined tree. Every tready is low from a flop during reset, every
       clock gate is enabled in reset, and the specification states the minimum length and what is lost.
     - bench runs ``reset_event``, ``reset_pass`` and ``reset_result`` (minimum-length and longer resets, access in
       the first cycle after reset); four-state check ``make xcheck``
   * - R6
     - SRAM DIN, BM and ADDR hold (about 1.0 ns slow, 0.4 ns fast) fails against a flop clock-to-output of 0.35 and
       0.15 ns with a balanced tree.
     - serious
     - The macro clock pins lead their driving flops, sized from hold. MEN and WEN flops sit next to the pins.
     - routed hold at the macro pins at the slow and fast corners, and the lead of each macro clock pin in the
       insertion-delay report (``runs/``)
   * - R7
     - A group of two or three events is bound by the basis port (720 beats per chunk), not by the search.
     - moderate
     - The specification states max(240 N, 720) cycles per chunk and takes the throughput figure from groups of
       four.
     - bench run ``groups`` (rate of groups of two and three)
   * - R8
     - The cell estimate was low, and 576 matrix bits on hold multiplexers cost 1,152 cells alone.
     - moderate
     - The estimate was raised to about 32,600 cells and the matrix registers sit behind the ingest clock gate.
     - cell count by unit at the first synthesis, in ``doc/plan.rst``

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With ``res_tready`` registered at its pin and ``res_tvalid`` straight from a flop, the output flop cannot
       tell an accepted result from a refused one, so a result is either offered twice or lost.
     - serious
     - ``res_tready`` is not registered. It steers the next state of the ``res_tvalid`` and ``res_tdata`` flops
       directly, within its 3.3 ns input budget.
     - bench runs ``random`` and ``reset_result`` (random ``res_tready``, output held stable while refused)
   * - S2
     - After an engine reset the fetch block still counts the events of the group that was open, so its grouping
       and grid size run one pass out of step with the engine's.
     - serious
     - The integration rules require the fetch block, on every engine reset, to drop its open group and pending
       passes and return to a grid of 4 x LANES points, and the trigger block to resend its configuration.
     - ``doc/interface.rst`` and ``doc/integration.rst``; reset bench runs restart both drivers that way
   * - S3
     - ``tready`` cleared through the registered reset falls one or more cycles after ``rst_n`` is sampled low, so a
       header offered in that window is accepted and then lost.
     - serious
     - The tready and ``res_tvalid`` flops are cleared directly from the ``rst_n`` pin and held low until the last
       stage of the reset tree has released.
     - bench runs ``reset_event``, ``reset_pass``, ``reset_result`` (no transfer while in reset)

Closure and hand-off
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The layout and the sign-off read the platform's copy of the cell Liberty (0.1.3), synthesis and the own
       timing scripts the kit's release (0.1.4), whose capacitance ranges make late paths slower. On the same
       layout and SPEF, lane 1's loop read +0.745 ns in the flow and +0.459 ns in the lane-slack script, and the
       sign-off's setup fell from +0.823 to +0.525 ns once it read the kit's files.
     - serious
     - Every timing step reads the kit's release, the sign-off through ``[[corner]]`` entries, and the layout
       was rebuilt against it.
     - runs r4 and r5 (``runs/r4_kit_library.rst``, ``runs/r5_signoff.rst``); the lane-slack script and the flow
       now agree to the picosecond
   * - C2
     - The floorplan script sized the die from the netlist at every run, so a new synthesis or an ECO would have
       moved the outline and every memory after the freeze.
     - moderate
     - Die, core, memory origins and pin regions are fixed figures; the starting utilization is printed and
       stops the flow outside 50% to 56%.
     - ``make check-floorplan``, the locked die-area goal in every sign-off run
   * - C3
     - Every bench run began with a three-cycle reset, so the gate-level runs from random states never met the
       one-edge reset that the specification allows.
     - moderate
     - Four runs start with a one-edge reset (``+init_reset=1``).
     - bench runs ``stops``, ``errors``, ``reset_event``, ``random`` seed 1, at RTL and in the sign-off's
       gate-level runs from random states
   * - C4
     - No run put a minimum-length reset into each cycle of a group's last round, and a reduction valid bit
       without its reset passed every run.
     - moderate
     - ``reset_event`` sweeps a one-edge reset over 186 offsets up to the result leaving the best table, with a
       checked group after each.
     - bench run ``reset_event``; an RTL copy without that reset fails it at offset T - 10
   * - C5
     - The Liberty models were written from the platform's Liberty and the flow's own SPEF. Against flat timing
       with the kit's Liberty and the sign-off's SPEF they were optimistic by up to 129 ps (hold of
       ``res_tready``) and 92 ps (clock-to-output).
     - serious
     - The views are written from the signed-off database, the kit's Liberty and the sign-off's SPEF.
     - ``make views-check`` (model against flat timing within 10 ps at slow and fast)
   * - C6
     - The models' clock-to-output arcs carry no on-chip-variation derate, while their setup and hold arcs do.
     - moderate
     - No change to the models. The integration notes ask the top to derate the block's cells by 5% as it
       derates its own.
     - ``make check-model`` compares against flat timing with that derate applied, and ``make check-model-top``
       times a trial top that holds the model with the derate set as the top sets it (run r7)
   * - C7
     - Only the placed netlist was proved equal to the RTL, and the sign-off's own check leaves 306 of 25,237
       compare points to random cycles.
     - moderate
     - ``make signoff`` proves the routed netlist (clock tree, hold buffers, stitched scan) with ``scan_en`` low.
     - ``make equiv-final``, run r5
   * - C8
     - The hand-off SDCs sourced the sign-off command's clock-arrival helper from its installation, which a top
       does not have. A first replacement by the flop nearest the mean by midway arrival alone missed the
       sign-off's fast hold slack by 4.2 ps, since its early arrival lay 4 ps before that of the helper's pick.
     - moderate
     - The hand-off SDCs name one flop whose early and late arrivals lie within 2.9 ps of the helper's pick at
       all three corners.
     - ``make views`` (``scripts/reference_pin.py``), ``make views-check`` (each SDC against the sign-off's
       worst slack), run r7
   * - C9
     - Both modes hold ``scan_en`` by case analysis, so nothing timed the enable itself, a net of 7,707 test
       enables with 7.2 ns of delay at slow.
     - moderate
     - No change to the design: it meets a one-cycle path at the 40 ns test clock, and the integration notes
       say that the enable is not a functional-speed signal.
     - ``make scan-enable``, run r7
   * - C10
     - The kit's antenna deck counts a net as protected by any diode that a higher metal joins, so the block's
       own antennas were judged against relaxed limits.
     - minor
     - None needed: a stricter copy of the deck, in which only a diode on the net protects it, finds no marker
       in the block.
     - ``make antenna-strict``, run r7
   * - C11
     - The sign-off checks the grid's static drop but not its current density, so nothing bounded
       electromigration of the rails and vias.
     - minor
     - None needed: the largest currents stay under a third of the technology LEF's limits at the narrowest width
       and a single cut.
     - ``make em-bound``, run r7

Review of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13-1
     - The views' SDC-check logs hold over 1,000 ``STA-0106`` warnings since the spare cells came in, and nothing
       said where they came from.
     - minor
     - The check's load queries ran on the null net of the 600 open spare outputs. Such a driver is now counted
       apart as an open output, and a warning raised by the loop's queries fails the check. The logs of both
       grades and ``psa7`` hold none.
     - ``make views-check`` (``scripts/check_view_sdc.tcl``), run r16, run d2
   * - R13-2
     - The 140 MHz grade's supply current reaches 94.7% of the project's Metal1 bound where clock buffers abut
       at a rail's end.
     - minor
     - The worst sections are rails fed from one side (column-gap rows, the west core edge) under large tree
       buffers. ``psa7``'s tree stage moves every clock ``buf_8`` and ``buf_16`` off such stretches, and
       ``make em-bound`` holds it to 80%. The six-lane grades should take the rule at their next respin.
     - ``make em-bound`` with its location report, ``flow/rail_ends.tcl``, runs r16 and d2
   * - R13-3
     - The 140 MHz lane loop lost 0.43 ns when the spares came in, with the lane clusters and the new tree not
       separated as causes.
     - minor
     - None needed in the layout: without lane clusters the loops lost more (worst +0.222 ns after the tree,
       against +0.648 ns with them), and placement is equal in all three runs, so the loss comes from the tree
       stage's repair. ``psa7`` keeps clusters in its lanes.
     - run r15

Review of the power-recovery plan
---------------------------------

The plan for release 1.5 (a stopped lane reads nothing) was read before the RTL was changed, hunting faults in
ordinary operation, at limits and mode changes, and against the energy budget.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A lane stops at word 57 and the next round follows with no gap. A read stage that reads until the stop
       arrives drops the new round's words from word 3 or 4 on, and the macro's held output is added again.
       A read flag that copies the loop's stop also loses words 1 to 5 after every stopped round and reset.
     - serious
     - The loop's stop carries its round's parity, and the read stage clears a word's live bit only on a stop
       of the round that it is reading. The first word of every round sets the bit, and reset leaves the stage
       reading.
     - bench runs ``stops`` and the reset runs at six and seven lanes; ``make reads`` (each round's reads of
       every memory against the model on ``workload`` and ``stops``, both lane counts); ``make reads-faults``
       (``stop_parity_ignored``, ``live_not_restarted``)
   * - P2
     - On the same stop, holding the front-end stages until the next round's first word freezes that round's
       words 0 and 1 while valid, first and last move on (the case of R1).
     - serious
     - The live bit travels with each word, each stage loads only live words, and the loop keeps its own stop
       for the exact stop cycle.
     - lane bench ``tb/psa_lane_tb.sv`` (``make sim-lane``: stops on words 56 to 59, each followed by a round,
       and each stage's clock pulsing only for live words); ``make reads-faults`` (``lane_capture_stopped``)
   * - P3
     - The saving was worked out from 72,000 pairs per event instead of 36,000 words, and from a stop that
       reaches the read stage six words late.
     - serious
     - The model counts each memory's reads per round by the read rules (interface specification, Memory
       reads): the banks read 29.5% of their words in the workload case and the trace buffer 53.3%. The power
       breakdown is recorded before and after.
     - ``python3 model/psa_model.py accesses``, ``make power-report``, run r18
   * - P4
     - The wrapper drove ``B_MEN`` and ``B_REN`` (and ``A_MEN`` and ``A_WEN``) from one net, and the sign-off
       weighs a Liberty group by the product of its pins' duties, so gated reads and all writes were charged at
       the square of their duty.
     - serious
     - One changing enable per port, with ``REN`` and ``WEN`` tied to the port's role. The released designs
       were measured again with that change alone (666, 666 and 751 pJ per cycle), and the goals are checked on
       the sign-off's figure.
     - ``scripts/macro_power.py`` in ``make power-report`` (fails on every release-1.4 run), run r18
   * - P5
     - The metal-only ECO trial stayed on the 1.3 base, whose 606 pJ per cycle no metal change brings under the
       new goal, cut pins named after one netlist and never shifted the chains.
     - moderate
     - The trial moves to the 1.5 base of the 120 MHz grade, its change file finds its pins by query, and a
       scan-shift simulation of the trial's netlist is among its checks.
     - ``make trial``, run r19

Review of the single-port derivative plan
-----------------------------------------

The plan for release 1.6 (the derivative ``psa-sp``, whose memories are two single-port macros each) was read
before the memory wrapper was changed, hunting faults in ordinary operation, at limits and mode changes, and
against the budgets. The reading traced both halves of every memory through the RTL and found no cycle in which a
half is read and written. Its rows reuse the letter S of the second reading above, so the documents cite them as
findings of the review of the single-port plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With ``MEN`` = read or write, ``WEN`` = write and ``REN`` = read, a bank macro has a read duty of 0.147 and
       a write duty of 0.125, but the sign-off weighs its read group at 0.272 x 0.875 x 0.147 = 0.035 and its
       write group at 0.029. The fourteen macros show 29.8 pJ per cycle against 110.3 pJ from the counts. A
       gating fault that reads every word costs about 494 pJ per cycle, over the 458 pJ goal, yet the sign-off
       shows about 398 pJ and passes, and a check on the model's counts alone would pass too.
     - serious
     - ``MEN`` is tied high, ``WEN`` is the write and ``REN`` the read, so an edge with neither makes no access
       and costs nothing. The sign-off then shows about 105.5 against 110.3 pJ, and the fault case about 478 pJ,
       which fails. The goal stays on the sign-off's figure, and the macro report states the difference.
     - ``make power-report PRODUCT=psa-sp``: the macro report holds the sign-off's energy of every macro and of
       all fourteen within 5% of the model's counts times the Liberty energies (run r24: 108.1 against 106.2 pJ
       per cycle, +1.8%, 14 of 14 macros), and fails on counts with every bank write in one half
       (``tests/cases/macro_power/make_wrong_half.py``); the planted read faults at ``psa-sp`` (``make -f
       tools/sim.mk reads-faults``)
   * - S2
     - The reset reaches the units three edges after ``rst_n`` is sampled low. Before that the read and write
       enables and both half bits are arbitrary (unknown in the four-state run), so each memory shows a read and
       a write of one half with a probability of 1/8 per edge, and over seven memories and three edges about 94%
       of the runs from a random start state would report a design error.
     - serious
     - The collision assertion is armed from the first edge after the reset has reached the units that drive
       both ports of its memory, checks only while ``scan_en`` is low, and is disarmed by a scan shift until the
       next reset. The specification states the rule (``doc/interface.rst``, Single-port derivative psa-sp).
     - ``make -f tools/sim.mk collision``: the locked bench's runs at ``psa-sp`` in four states and from random
       start states, its mid-traffic reset runs (``reset_event``, ``reset_pass``, ``reset_result``) among them,
       passing with the assertion armed in every memory; planted faults that write the half being read
       (``tests/cases/collision``), which the assertion reports; the same random starts with the arming taken
       out, in which it fires; a read enable left unknown after reset (``tests/cases/collision/unknown``), which
       the armed assertion reports in four states; run r24
   * - S3
     - Loader writes follow the basis stream, whose timing against the search is free. One idle beat, as in the
       ``random`` run, moves a chunk's writes between rounds, so a write count per round matches only a model
       that copies the loader's cycle timing.
     - moderate
     - Reads are compared per round and half, bank writes per chunk and half (240 a bank), trace-buffer writes
       per event and half (60).
     - ``make -f tools/sim.mk reads-sp`` on the ``workload``, ``stops`` and ``random`` cases; the planted fault
       that writes the wrong half (``sram_write_half_inverted``), caught by ``make -f tools/sim.mk
       reads-faults``
   * - S4
     - The block's requirement names seven two-port 512 x 32 macros and the insertion cap at their clock pins.
       ``psa-sp`` has fourteen single-port 256 x 32 macros, so it cannot be held to that text.
     - moderate
     - The derivative's requirement is the plan's section on it and its own limits file
       (``signoff/psa-sp.limits.toml``). The specification has a section that names the fourteen macros, their
       fourteen clock pins under the 2.7 ns cap, and the outline.
     - the insertion report over all fourteen macro clock pins (``make checks PRODUCT=psa-sp``,
       ``insertion-delay``), runs r23 (outline) and r24; ``doc/interface.rst``, Single-port derivative psa-sp
