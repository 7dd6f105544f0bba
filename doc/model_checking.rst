Model checking
==============

Two Murphi models in ``formal/`` check the parts of the design whose correctness rests on ordering: the start handshake between ``apb_pclk`` and ``clk_core`` with both resets, and the linker bucket loop, which reads the table and writes it back eight cycles later.
Each model follows the Specification (sections Tile sequencer and crossings, Start handshake, Reset of one domain alone and Bucket loop) and the Interface (section Effect of each reset) as written, and a constant in the model turns on each change proposed below.
They are checked with rumur, and the generated C is compiled with ``-O2 -mcx16``.
``make model`` runs them outside CI.

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
     - Passes when
   * - ``make -C formal``
     - both models as specified
     - no error is found
   * - ``make -C formal proposed``
     - both models with the proposed changes
     - no error is found
   * - ``make -C formal findings``
     - each defect of the specification alone
     - each reports its expected error
   * - ``make -C formal bad``
     - the deliberate faults on the proposed design
     - each reports its expected error

Output goes to ``build/formal``.
With the specification as written, ``make -C formal`` fails on the three defects listed under Findings.

Tile protocol model
-------------------

``formal/tile_protocol.m`` holds the APB request toggle, the core acknowledge toggle, the core busy level, both reset pins and every synchronizer between the domains: the request, acknowledge and busy synchronizers, the reset synchronizer of each domain and the view of each reset in the other domain.
A synchronizer is two flops whose first stage may miss a new level once, so a change shows after one or two edges of the receiving clock.
Two changes made in one source cycle can therefore arrive one receiving cycle apart.
The synchronizer flops have no reset and keep sampling while their own domain is in reset.

Clock edges interleave with two or three ``clk_core`` edges between two ``apb_pclk`` edges.
Either reset pin is asserted or released at any moment, alone or together with the other, and is held for at least four ``apb_pclk`` edges and overlaps the other reset by as much when both are asserted.
At the ratio above this is at least six ``clk_core`` edges, shorter than the specified minimum, so the model also covers the specified length.
Every start state has both resets asserted and random levels in the toggles and their synchronizers.

On a start the core copies the configuration, waits three cycles and discards the start if it has seen the APB reset at any point in that window.
After the window a tile is busy for at least five further ``clk_core`` edges and then ends at any edge.
The host writes the configuration or ``START`` at any ``apb_pclk`` edge, as the APB side permits.

A level change that the receiving state does not expect stops the run with an error, as does any other check in the table below.
Each liveness check is taken from a point at which resets and host writes stop, and such a point can be chosen in every reachable state.
It requires only that the awaited state can still be reached, because rumur assumes no fairness between the clocks.

.. list-table::
   :header-rows: 1

   * - Check
     - Error when
   * - ``tile without a START``
     - the core starts a tile with no accepted ``START`` outstanding
   * - ``request while a tile runs``
     - the core sees a new request while not idle and outside an APB reset
   * - ``acknowledge without a request``
     - the APB side sees the acknowledge change while the toggles are equal
   * - ``core busy rose while BUSY was low``
     - the synchronized busy rises while ``STATUS.BUSY`` reads 0
   * - ``DONE without a tile``
     - ``DONE`` is set with no tile completed since the last ``DONE`` or core reset
   * - ``tile runs on a configuration copied in APB reset``
     - a tile passes the copy window with a copy taken while the APB side was in reset, or after a configuration write that followed ``START``
   * - ``BUSY while a start is owed`` (invariant)
     - ``STATUS.BUSY`` is 0 between an accepted ``START`` and the start of its tile
   * - ``START reaches the core`` (liveness)
     - an accepted ``START`` with no reset afterwards can no longer start a tile
   * - ``BUSY falls`` (liveness)
     - ``STATUS.BUSY`` can no longer fall
   * - ``DONE follows a tile`` (liveness)
     - a tile completed outside an APB reset can no longer set ``DONE``
   * - ``returns to rest`` (liveness)
     - both domains can no longer return to idle with equal toggles and no reset
   * - deadlock (rumur)
     - no rule leaves a state, or every rule returns to the same state

The model leaves out the configuration contents (one bit records a write after ``START``), the detector configuration, clear, load, pixel and drain phases, the counts and errors taken over with ``DONE``, ``CORE_RESET_SEEN``, ``apb_irq``, ``apb_pslverr``, the reset pipeline to the detectors, the clock gates and scan.
It holds the clock ratio to two or three ``clk_core`` edges per ``apb_pclk`` period.
It also passes with one to three edges. With none, a joint reset can pass with no ``clk_core`` edge, which the rule that both clocks run during a reset excludes.

Bucket loop model
-----------------

``formal/bucket_pipeline.m`` holds the loop at ``N = 4`` cycle by cycle as the Specification gives it: the arbiter output register, the pending register, the port register and cycles 1 to 8, four single-port banks with their output, pin and core registers, the four compare units, the nearest select and the write-back.
A candidate enters the port register only under the reservation rule and the conflict hold of the Specification, and there is no bypass.
The table is 3 x 3 cells of two slots each in four banks by cell parity.
Cells at coordinate 3 count as outside the tile, and only the block of position 3 reaches them, where a full tile would hold no spot either.
``RADIUS`` is 2.

Candidates arrive on four links, at most one new candidate in a cycle, and the arbiter sees only the valid bits.
A candidate's position is therefore chosen when it enters the pending register.
Links 0 and 1 carry score 0 and links 2 and 3 score 1, which reaches every branch of the update rule.
All candidates belong to one round, and every loaded entry is a spot of an earlier round without this round's field.

.. list-table::
   :header-rows: 1

   * - Position
     - Pixel (x, y)
     - Own cell
     - Block origin
     - Use
   * - 0
     - (6, 12)
     - (0, 1)
     - (0, 1)
     - candidate
   * - 1
     - (8, 12)
     - (1, 1)
     - (0, 1)
     - candidate
   * - 2
     - (10, 12)
     - (1, 1)
     - (0, 1)
     - candidate
   * - 3
     - (20, 12)
     - (2, 1)
     - (2, 1)
     - candidate, block apart from positions 0 to 2
   * - 4
     - (12, 2)
     - (1, 0)
     - (1, -1)
     - candidate, block apart from every other position
   * - 5
     - (2, 12)
     - (0, 1)
     - (-1, 1)
     - loaded only
   * - 6
     - (4, 9)
     - (0, 1)
     - (0, 0)
     - loaded only
   * - 7
     - (8, 10)
     - (1, 1)
     - (0, 0)
     - loaded only

Positions 0, 1 and 2 lie two pixels apart in a row, so neighbours match each other and positions 0 and 2 lie at equal distance from 1.
The blocks of positions 3 and 4 share no cell with any other position, so they fill the loop alongside the others.
The round starts from one of five tables: empty, position 1 loaded in cell (1, 1) slot 0, position 5 in cell (0, 1) slot 0, positions 5 and 6 filling cell (0, 1), or position 7 in cell (1, 1) slot 0.
The first run takes three candidates from each of the five tables, and the second four candidates from the empty table.
Four candidates from every table were not run, because the empty table alone takes about 100 s.

Every write-back is compared with the candidate applied alone to the table as it stands, with the rules of the Interface (section Linking).
Because writes leave the loop in port register order, this shows that the final table equals the candidates applied one by one in that order.

.. list-table::
   :header-rows: 1

   * - Check
     - Error when
   * - ``two accesses to one bank in one cycle``
     - reads and writes meet on one bank at one edge
   * - ``two candidates on the compare units``
     - two candidates are in cycles 4 and 6 together
   * - ``pin register misses its word``, ``core register misses its word``, ``compare unit misses its word``, ``two words for one pin register``, ``two words for one core register``
     - a capture register does not hold the word of the candidate that takes it, or is loaded twice at one edge
   * - ``write-back decision differs from the reference``, ``write-back word differs from the reference``
     - update, insert or overflow, the entry written or the word differ from the reference
   * - ``candidates of one link out of order``
     - a candidate enters the port register ahead of an earlier one of its link
   * - ``candidate waited too long in the pending register``
     - a candidate stays more than eight cycles in the pending register
   * - ``rate below one candidate in three cycles``
     - a candidate that has waited since the last entry and meets no block in the loop does not enter three cycles after that entry
   * - deadlock (rumur)
     - no rule leaves a state, or every rule returns to the same state

The write in cycle 8 is fixed by the schedule, and the reference check at that edge confirms that it is the candidate's own write.
The model leaves out the offsets and the drop of candidates outside the tile, the score reduction, the plane, the other round fields, the counters, clear, load and drain, and the SRAM addresses.

Runs
----

Last run, on four threads:

.. list-table::
   :header-rows: 1

   * - Target
     - Model and size
     - States
     - Time
     - Result
   * - ``tile_protocol_proposed``
     - tile protocol, proposed changes
     - 17,248
     - 1 s
     - no error
   * - ``bucket_pipeline_proposed``
     - bucket loop, three candidates, five tables, proposed change
     - 2,174,803
     - 28 s
     - no error
   * - ``bucket_pipeline_4_proposed``
     - bucket loop, four candidates, empty table, proposed change
     - 7,103,609
     - 98 s
     - no error
   * - ``tile_protocol``
     - tile protocol as specified
     - 6,628 at the error
     - under 1 s
     - ``tile without a START`` (on another run ``core busy rose while BUSY was low``, whichever thread is first)
   * - ``bucket_pipeline``
     - bucket loop as specified, three candidates
     - 616,920 at the error
     - 6 s
     - ``rate below one candidate in three cycles``
   * - ``bucket_pipeline_4``
     - bucket loop as specified, four candidates
     - 460,830 at the error
     - 5 s
     - ``rate below one candidate in three cycles``

With compilation, ``make -C formal`` took 27 s, ``proposed`` 142 s, ``findings`` 15 s and ``bad`` 89 s.
The bucket loop as specified, with the rate check removed by hand, passes every other check at both sizes (2,448,531 and 8,539,033 states).

Findings
--------

The three defects below are counterexamples against the specification as written.
``make -C formal findings`` reproduces each, with the other tile protocol change turned on for the two tile protocol defects.

.. list-table::
   :header-rows: 1

   * - Defect
     - Counterexample
     - Proposed change
     - Constant
   * - ``STATUS.BUSY`` drops for one ``apb_pclk`` cycle after a start.
     - The core toggles the acknowledge and raises busy at one edge. The acknowledge synchronizer takes the new level at the next ``apb_pclk`` edge, and the busy synchronizer misses it once. For one cycle the toggles are equal and the synchronized busy is low, so ``BUSY`` reads 0 without ``DONE``. A ``START`` in that cycle is accepted and then absorbed by the running core.
     - The APB side sets a start-pending flag on an accepted ``START`` and clears it when the synchronized busy is high, in APB reset or while the core reset is seen. ``BUSY`` is that flag or the synchronized busy.
     - ``START_PENDING``
   * - An APB reset alone, asserted before the core has seen a ``START``, starts a tile after it ends.
     - The request toggle falls back to the synchronized acknowledge, while the core, seeing the APB reset, copies the new request into the acknowledge. The two toggles then copy each other as in a joint reset, and they leave reset unequal. Two ``clk_core`` edges after the release the core starts a tile that no ``START`` asked for, while the APB side is still in its reset synchronizer.
     - The request toggle is forced to 0 during every APB reset, not only during a joint one. The core keeps copying the request into the acknowledge while it sees the APB reset.
     - ``REQUEST_ZERO_IN_APB_RESET``
   * - The linker falls to one candidate in four cycles.
     - A enters the port register, B (block apart) arrives late and enters four cycles after A, and C (block apart) waits. When B is in cycle 3, A is in cycle 7, so C is held and enters four cycles after B. The gap of four repeats as long as candidates wait, against the rate of the Interface (section Candidate rate).
     - The reservation also covers cycle 4, so a candidate enters only while none is in cycle 1, 2, 4, 5 or 7. The gaps allowed are then 3, 6 and 8 or more, and waiting candidates return to one in three.
     - ``RESERVE_CYCLE_4``

Decided by the models
---------------------

* The synchronizer flops are not reset. If the request synchronizer is cleared by the core reset, a ``START`` accepted just before ``rst_core_n`` starts a tile after the reset.
* The previous-busy register that detects the fall of the synchronized busy resets to 0, so an APB reset during a tile never sets ``DONE`` at its release.
* A tile that ends while the APB side is in reset, up to the release of its reset synchronizer, sets no ``DONE``, and ``BUSY`` falls. The tile still runs to completion.
* The tie order is block cell by block cell, and within a cell slot 0 before slot 1. Because slot 1 is compared after slot 0 of all four cells, the slot 1 pass replaces the running nearest on an equal distance when its block cell comes earlier.
* An overflow writes nothing, so it takes no bank in cycle 8.
* The longest stay in the pending register is eight cycles. A limit of seven fails in both designs.
* With the specified reservation the conflict hold decides only against candidates in cycles 3, 4 and 6, and with the proposed one only in cycles 3 and 6. The reservation already keeps out every other cycle, and a model with the hold cut to those cycles passes with the same number of states.

Deliberate faults
-----------------

Each fault is set with the constant ``FAULT`` on the proposed design, and ``make -C formal bad`` succeeds only when every fault reports its error.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Error reported
   * - ``tile_fault_1``
     - The request toggle loads the synchronized acknowledge in every APB reset, a joint one included.
     - ``tile without a START``, from a joint reset with unequal levels in the toggles and their synchronizers
   * - ``tile_fault_2``
     - No APB reset check in the copy window.
     - ``tile runs on a configuration copied in APB reset``
   * - ``tile_fault_3``
     - The request and acknowledge synchronizers are cleared by their own domain's reset.
     - ``tile without a START``, from ``rst_core_n`` asserted right after an accepted ``START``
   * - ``tile_fault_4``
     - ``DONE`` is set without regard to the core reset.
     - ``DONE without a tile``
   * - ``bucket_fault_1``
     - The reservation leaves out cycle 5.
     - ``two accesses to one bank in one cycle``, a write in cycle 8 against a slot 1 read in cycle 3
   * - ``bucket_fault_2``
     - The conflict check compares own cells instead of blocks.
     - ``write-back word differs from the reference``
   * - ``bucket_fault_3``
     - The conflict hold leaves out cycle 6.
     - ``write-back word differs from the reference``
   * - ``bucket_fault_4``
     - The slot 1 pass keeps the running nearest on an equal distance.
     - ``write-back word differs from the reference``

Testbench cases
---------------

Each counterexample and decision above becomes a testbench case.
Positions are tile pixels after the offset, ``RADIUS`` is 2 and every other spot of the tile is far away.
A loaded spot is an entry of an earlier round without this round's field.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Expected
   * - ``tc_start_busy_gap``
     - ``START``, then ``STATUS`` read in every ``apb_pclk`` cycle, with a synchronizer model that may add one cycle to either the acknowledge or the busy synchronizer.
     - ``BUSY`` stays 1 from the ``START`` write until ``DONE`` is set. A ``START`` in any of those cycles ends with ``apb_pslverr``.
   * - ``tc_apb_reset_after_start``
     - ``START``, then ``apb_presetn`` asserted 0 to 6 ``apb_pclk`` cycles after the write, held 80 ns, then a ``START`` in the first cycle after the APB side leaves reset.
     - Where the copy window ended before the reset, the first tile runs to completion and the second ``START`` ends with ``apb_pslverr``. Otherwise the first ``START`` gives no tile and the second exactly one.
   * - ``tc_joint_reset_random``
     - Both resets asserted together with random levels in the request and acknowledge toggles and their synchronizers, released together and in either order 0 to 4 ``apb_pclk`` cycles apart.
     - No tile starts and ``BUSY`` reads 0 until a ``START`` is written.
   * - ``tc_core_reset_after_start``
     - ``START``, then ``rst_core_n`` asserted 0 to 8 ``clk_core`` cycles after the write and held 80 ns, then a ``START`` as soon as ``CORE_IN_RESET`` reads 0.
     - No tile runs after the reset, ``BUSY`` falls without ``DONE``, and ``CORE_RESET_SEEN`` is set. The second ``START`` runs exactly one tile.
   * - ``tc_reset_handover``
     - ``rst_core_n`` released, and ``apb_presetn`` asserted 0 to 3 ``apb_pclk`` cycles later and held 80 ns, from both toggle parities.
     - No tile starts.
   * - ``tc_apb_reset_in_copy``
     - ``apb_presetn`` asserted 0 to 5 ``clk_core`` cycles after the core takes the request.
     - The start is discarded: no configuration writes to the detectors, no clear or load, and no ``DONE``.
   * - ``tc_apb_reset_at_tile_end``
     - ``apb_presetn`` asserted during a tile and released at times that put the end of the tile before, during and 1 to 4 ``apb_pclk`` cycles after the release.
     - ``BUSY`` reads 1 after the release while the tile runs. ``DONE`` is set when the fall of busy reaches the APB side out of reset, and not otherwise.
   * - ``tc_rate_after_gap``
     - Empty table. Link 0 at (6, 12), then link 0 at (20, 12) presented so that it is accepted four cycles after the first, then link 1 at (12, 2) and further candidates with blocks apart presented without gaps.
     - Once candidates wait, they are accepted three cycles apart.
   * - ``tc_block_conflict``
     - (8, 12) loaded. Link 0 at (6, 12) and link 1 at (10, 12) presented back to back, then in the other arrival order.
     - The second candidate waits until the first is written. The entry at (8, 12) holds the higher score, or link 0 on equal scores, in both orders.
   * - ``tc_hold_each_cycle``
     - (8, 12) loaded. Link 1 at (6, 12), then link 0 at (6, 12) presented 1 to 8 cycles later.
     - The entry at (8, 12) follows the update rule in every case.
   * - ``tc_bank_spacing``
     - Empty table. Link 0 at (6, 12), then link 0 at (20, 12) presented 1 to 8 cycles later.
     - Both are inserted in every case.
   * - ``tc_tie_cell_order``
     - (2, 12) loaded. Link 0 at (10, 12), link 1 at (6, 12), then link 3 at (8, 12).
     - The first two are inserted in cell (1, 1) slot 0 and cell (0, 1) slot 1. Link 3 updates the entry at (6, 12).
   * - ``tc_tie_slot_order``
     - (8, 10) loaded. Link 0 at (10, 12), then link 2 at (8, 12).
     - Link 0 is inserted in cell (1, 1) slot 1. Link 2 updates the entry at (8, 10) in slot 0.
   * - ``tc_overflow``
     - (2, 12) and (4, 9) loaded. Link 2 at (6, 12).
     - ``COUNT_OVERFLOW`` rises by one and the table is unchanged.
