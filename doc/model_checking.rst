Model checking
==============

Two Murphi models in ``formal/`` check the parts of the design whose correctness rests on ordering: the start handshake between ``apb_pclk`` and ``clk_core`` with both resets, and the linker bucket loop, which reads the table and writes it back eight cycles later.
The handshake model follows the RTL of ``sdl_apb_regs``, ``sdl_tile_sequencer`` and ``sdl_reset_control``, which builds the Specification (sections Start handshake and Reset of one domain alone) and the Interface (section Effect of each reset).
The bucket loop model follows the Specification (section Bucket loop).
Constants in each model bring back the rules of the first specification, in which the models found the defects listed under Findings, and set the deliberate faults.
The models are checked with rumur, and the generated C is compiled with ``-O2 -mcx16``.
``make model`` runs the default target outside CI.

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
     - Passes when
   * - ``make -C formal``
     - both models on the specified design
     - no error is found
   * - ``make -C formal findings``
     - each defect of the first specification
     - each reports its expected error
   * - ``make -C formal bad``
     - the deliberate faults on the specified design
     - each reports its expected error

Output goes to ``build/formal``.
The finding and fault runs of the tile protocol use one thread, because with more threads the error reported first can differ from run to run.

Tile protocol model
-------------------

``formal/tile_protocol.m`` holds the APB request toggle, the core acknowledge toggle, the core busy flag, the tile phases, both reset pins and every synchronizer between the domains.
On the APB side these are the reset synchronizers of ``apb_presetn`` and ``rst_core_n``, and the acknowledge and busy synchronizers with the register after each.
On the core side they are the reset synchronizers of ``rst_core_n`` and ``apb_presetn``, the two-stage synchronizer after the latter, and the request synchronizer.

A synchronizer's first flop may miss a new level once, so a change shows after one or two edges of the receiving clock.
Two changes made in one source cycle can therefore arrive one receiving cycle apart.
The release of the APB reset synchronizer on the core side changes on a ``clk_core`` edge, so the synchronizer after it takes the release without delay and only the assertion can be late.
The synchronizer flops have no reset and keep sampling while their own domain is in reset.

Clock edges interleave with two or three ``clk_core`` edges between two ``apb_pclk`` edges.
Either reset pin is asserted or released at any moment, alone or together with the other, and is held for at least four ``apb_pclk`` edges. While both are asserted, neither is released before both have been held that long.
At the ratio above this is at least six ``clk_core`` edges, shorter than the specified minimum, so the model also covers the specified length.
Every start state has both resets asserted and random levels in the toggles, the synchronizers without reset and the registers after them.

The handshake follows the RTL register by register.

.. list-table::
   :header-rows: 1

   * - Element
     - Rule
   * - ``START``
     - Checked in the setup phase of the APB write (``BUSY`` 0 and the core reset not seen). The request toggle is inverted at the end of the access phase.
   * - Request toggle in reset
     - Holds its level while the APB side alone is in reset. Forced to 0 while the APB side is in reset and sees the core reset.
   * - Start
     - The core is idle and out of reset, the synchronized request differs from the acknowledge, and the APB reset is not seen at the output of the two-stage synchronizer. The configuration is copied at this edge.
   * - Copy window
     - Four cycles after the start. At the edge that ends the window the acknowledge takes the synchronized request, and busy rises only if the APB reset was not seen at the start or at any edge of the window.
   * - Acknowledge toggle
     - Takes the synchronized request at each ``clk_core`` edge. Outside core reset it holds from the start until the edge that ends the copy window.
   * - ``BUSY``
     - The request differs from the acknowledge one register after its synchronizer, or either the synchronized busy or the register after it is 1.
   * - ``DONE``
     - Set when the synchronized busy is 0 and the register after it is 1, while the core reset is not seen and the APB side is out of reset.

After the copy window a tile is busy for at least six ``clk_core`` edges and then ends at any edge.
With a shorter tile the busy flag can rise and fall between two samples of the APB side, which no real tile allows (the configure and clear phases alone take 526 cycles).
The host writes the configuration or ``START`` in any ``apb_pclk`` cycle that the APB side permits.

A level change that the receiving state does not expect stops the run with an error, as does any other check in the table below.
Each liveness check is taken from a point at which resets and host writes stop, and such a point can be chosen in every reachable state.
It requires only that the awaited state can still be reached, because rumur assumes no fairness between the clocks.
The run also fails unless each of these cases occurs: a tile that runs although the APB reset began in its copy window, a start discarded in the window, a ``START`` acknowledged without a tile after an APB reset, a ``START`` that completes while the core reset is seen, a fall of busy taken in APB reset, ``DONE`` for a tile that ended while ``apb_presetn`` was asserted, and each reset during a tile.

.. list-table::
   :header-rows: 1

   * - Check
     - Error when
   * - ``tile without a START``
     - a tile passes its copy window with no accepted ``START`` outstanding at its start
   * - ``tile runs on a copy overlapping an APB reset``
     - a tile passes its copy window although the APB reset began between its ``START`` and the end of the first cycle after the copy
   * - ``tile runs on a configuration written after its START``
     - a tile passes its copy window with a copy taken after a configuration write that followed its ``START``
   * - ``request while a tile runs``
     - the synchronized request changes during the copy window or the tile
   * - ``acknowledge without a request``
     - outside both resets, the APB side sees the acknowledge change while the toggles are equal
   * - ``core busy rose while BUSY was low``
     - outside both resets, the synchronized busy rises while ``STATUS.BUSY`` reads 0
   * - ``DONE without a tile``
     - ``DONE`` is set with no tile completed since the last ``DONE``, core reset or fall of busy taken in APB reset
   * - ``BUSY outlasts DONE``
     - ``STATUS.BUSY`` still reads 1 after the edge that sets ``DONE``
   * - ``BUSY from START to DONE`` (invariant)
     - outside APB reset, ``STATUS.BUSY`` reads 0 between an accepted ``START`` and its tile, during the tile, or between its end and ``DONE``
   * - ``START reaches the core`` (liveness)
     - an accepted ``START`` with no reset afterwards can no longer start a tile
   * - ``BUSY falls`` (liveness)
     - ``STATUS.BUSY`` can no longer fall
   * - ``DONE follows a tile`` (liveness)
     - a tile whose fall of busy is not taken in a reset can no longer set ``DONE``
   * - ``returns to rest`` (liveness)
     - both domains can no longer return to idle with equal toggles, settled synchronizers and no reset
   * - deadlock (rumur)
     - no rule leaves a state, or every rule returns to the same state

The model leaves out the configuration contents (one bit records a write after ``START``), the detector configuration, clear, load, pixel and drain phases, the counts and errors taken over with ``DONE``, ``CORE_RESET_SEEN``, ``apb_irq``, the read path and ``apb_pslverr`` (a refused write changes nothing), the reset pipeline to the detectors, the clock gates and scan.
It holds the clock ratio to two or three ``clk_core`` edges per ``apb_pclk`` period.
It also passes with one to three edges (135,352 states). With none, a joint reset can pass with no ``clk_core`` edge, which the rule that both clocks run during a reset excludes.

Bucket loop model
-----------------

``formal/bucket_pipeline.m`` holds the loop at ``N = 4`` cycle by cycle as the Specification gives it: the arbiter output register, the pending register, the port register and cycles 1 to 8, four single-port banks with their output, pin and core registers, the four compare units, the nearest select and the write-back.
A candidate enters the port register only while no candidate is in cycle 1, 2, 4, 5 or 7 and no block in cycles 1 to 7 shares a cell with its own, and there is no bypass.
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

Last run of every target, on four threads, and on one for the tile protocol findings and faults:

.. list-table::
   :header-rows: 1

   * - Target
     - Model and size
     - States
     - Time
     - Result
   * - ``tile_protocol``
     - tile protocol
     - 97,636
     - 9 s
     - no error
   * - ``bucket_pipeline``
     - bucket loop, three candidates, five tables
     - 2,174,803
     - 27 s
     - no error
   * - ``bucket_pipeline_4``
     - bucket loop, four candidates, empty table
     - 7,103,609
     - 100 s
     - no error
   * - ``tile_busy_gap``
     - tile protocol, ``FIRST_START`` and ``FIRST_STATUS``
     - 54,195 at the error
     - 5 s
     - ``BUSY from START to DONE``
   * - ``tile_reset_loop``
     - tile protocol, ``FIRST_START`` and ``FIRST_APB_RESET``
     - 64,959 at the error
     - 6 s
     - ``tile without a START``
   * - ``bucket_rate``
     - bucket loop, three candidates, ``FIRST_RESERVATION``
     - 632,142 at the error
     - 6 s
     - ``rate below one candidate in three cycles``

The deliberate faults are listed with their results under Deliberate faults.
With compilation, ``make -C formal`` took 152 s, ``findings`` 24 s and ``bad`` 141 s.
The counts at the error of the runs on four threads change a little from run to run.

Findings
--------

The three defects below are counterexamples that the models found in the first specification, which was then changed as shown.
``make -C formal findings`` reproduces each with the rules of the first specification that it needs, which the constants below bring back.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule of the first specification
   * - ``FIRST_START``
     - The core makes the acknowledge equal to the request as soon as it sees a difference, raises busy when it starts the copy and drops it when it discards the start, and reads the APB reset at the output of its reset synchronizer.
   * - ``FIRST_STATUS``
     - ``BUSY`` is the request differing from the synchronized acknowledge, or the synchronized busy.
   * - ``FIRST_APB_RESET``
     - While the APB side alone is in reset, the request toggle loads the synchronized acknowledge.
   * - ``FIRST_RESERVATION``
     - A candidate enters while no candidate is in cycle 1, 2, 5 or 7.

.. list-table::
   :header-rows: 1

   * - Defect
     - Counterexample
     - Change
     - Target
   * - ``STATUS.BUSY`` drops for one ``apb_pclk`` cycle after a start.
     - The core toggles the acknowledge and raises busy at one edge. The acknowledge synchronizer takes the new level at the next ``apb_pclk`` edge, and the busy synchronizer misses it once. For one cycle the toggles are equal and the synchronized busy is low, so ``BUSY`` reads 0 without ``DONE``. A ``START`` in that cycle is accepted and then absorbed by the running core.
     - The APB side reads the acknowledge one register after its synchronizer, and ``BUSY`` includes the register after the busy synchronizer. The core holds the acknowledge until the end of the copy window.
     - ``tile_busy_gap``
   * - An APB reset alone, asserted before the core has seen a ``START``, starts a tile after it ends.
     - The request toggle falls back to the synchronized acknowledge, while the core, seeing the APB reset, copies the new request into the acknowledge. The two toggles then copy each other as in a joint reset, and they leave reset unequal. Two ``clk_core`` edges after the release the core starts a tile that no ``START`` asked for, while the APB side is still in its reset synchronizer.
     - The request toggle holds its level in an APB reset alone and is forced to 0 only in a joint reset. The core starts only when the APB reset is not seen through a further synchronizer, and acknowledges at the end of the copy window, raising busy only for a confirmed start.
     - ``tile_reset_loop``
   * - The linker falls to one candidate in four cycles.
     - A enters the port register, B (block apart) arrives late and enters four cycles after A, and C (block apart) waits. When B is in cycle 3, A is in cycle 7, so C is held and enters four cycles after B. The gap of four repeats as long as candidates wait, against the rate of the Interface (section Candidate rate).
     - The reservation also covers cycle 4. The gaps allowed are then 3, 6 and 8 or more, and waiting candidates return to one in three.
     - ``bucket_rate``

Decided by the models
---------------------

* An APB reset that begins before the copy or in the first ``clk_core`` cycle after it always discards the start. One that begins in the second cycle may or may not, and a later one never does. Either outcome uses a complete copy.
* The core can begin a copy for a request that the APB reset withdrew. This happens when ``apb_presetn`` is asserted while the APB side still sees the end of a core reset, so the request is forced to 0 after the toggles had agreed at 1. The start is then discarded in the copy window.
* Forcing the request to 0 in a joint reset is not what brings the toggles to agree. The acknowledge follows the held request during the core reset, and a model that holds the request in a joint reset passes. The forcing is kept so that the request flop, which has no reset, leaves power-up at a known level.
* A ``START`` is checked in the setup phase. When ``CORE_IN_RESET`` rises between its setup and access phases, it ends without ``apb_pslverr``, toggles the request while the core is in reset, and is lost as if ``rst_core_n`` had followed it.
* ``DONE`` is set at the third or fourth ``apb_pclk`` edge after the core drops busy, if the APB reset synchronizer has released by then. A tile that ends while ``apb_presetn`` is still asserted can therefore set ``DONE``.
* The copy is taken within three ``clk_core`` cycles of the request toggle, before the APB side can complete another write. The refusal of configuration writes while ``BUSY`` is therefore a second guard for the copy, and a model that accepts them passes.
* The synchronizer flops are not reset. If the request and acknowledge synchronizers are cleared by their own domain's reset, the core starts a copy after a core reset that followed a ``START``.
* The tie order is block cell by block cell, and within a cell slot 0 before slot 1. Because slot 1 is compared after slot 0 of all four cells, the slot 1 pass replaces the running nearest on an equal distance when its block cell comes earlier.
* An overflow writes nothing, so it takes no bank in cycle 8.
* The longest stay in the pending register is eight cycles. A limit of seven fails.
* With the reservation of cycles 1, 2, 4, 5 and 7, the conflict hold decides only against candidates in cycles 3 and 6. The reservation already keeps out every other cycle, and a model with the hold cut to those two cycles passes with the same number of states.

Deliberate faults
-----------------

Each fault is set with the constant ``FAULT`` on the specified design, and ``make -C formal bad`` succeeds only when every fault reports its error.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Error reported
     - States
   * - ``tile_fault_1``
     - The request toggle loads the synchronized acknowledge in an APB reset alone.
     - ``request while a tile runs``, from an APB reset in the copy window that pulls the request back
     - 54,075
   * - ``tile_fault_2``
     - The request toggle loads the synchronized acknowledge in a joint reset instead of being forced to 0.
     - ``acknowledge without a request``, from a joint reset in which the toggles copy each other and leave reset unequal
     - 220,984
   * - ``tile_fault_3``
     - The APB side reads the acknowledge at the output of its synchronizer.
     - ``BUSY from START to DONE``, the acknowledge seen one ``apb_pclk`` cycle before busy
     - 55,817
   * - ``tile_fault_4``
     - Busy rises at the start of the copy window.
     - ``DONE without a tile``, from a start discarded by an APB reset
     - 71,545
   * - ``tile_fault_5``
     - No APB reset check in the copy window.
     - ``tile runs on a copy overlapping an APB reset``
     - 54,752
   * - ``tile_fault_6``
     - The request and acknowledge synchronizers are cleared by their own domain's reset.
     - ``request while a tile runs``, from ``rst_core_n`` asserted in the access phase of a ``START``, after which the core starts a copy
     - 44,191
   * - ``tile_fault_7``
     - ``DONE`` is set without regard to the core reset.
     - ``DONE without a tile``
     - 63,257
   * - ``tile_fault_8``
     - The acknowledge takes the request at the start of the copy window.
     - ``BUSY from START to DONE``, the acknowledge sent four ``clk_core`` cycles before busy
     - 55,126
   * - ``bucket_fault_1``
     - The reservation leaves out cycle 5.
     - ``two accesses to one bank in one cycle``, a write in cycle 8 against a slot 1 read in cycle 3
     - 826,018
   * - ``bucket_fault_2``
     - The conflict check compares own cells instead of blocks.
     - ``write-back word differs from the reference``
     - 1,332,464
   * - ``bucket_fault_3``
     - The conflict hold leaves out cycle 6.
     - ``write-back word differs from the reference``
     - 1,450,021
   * - ``bucket_fault_4``
     - The slot 1 pass keeps the running nearest on an equal distance.
     - ``write-back word differs from the reference``
     - 1,493,660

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
     - ``BUSY`` stays 1 from the ``START`` write until ``DONE`` is set, and falls in the cycle that sets ``DONE``. A ``START`` in any of those cycles ends with ``apb_pslverr``.
   * - ``tc_apb_reset_after_start``
     - ``START``, then ``apb_presetn`` asserted 0 to 6 ``apb_pclk`` cycles after the write, held 80 ns, then a ``START`` in the first cycle after the APB side leaves reset.
     - Where the reset began after the second ``clk_core`` cycle following the copy, the first tile runs to completion and the second ``START`` ends with ``apb_pslverr``. Where it began before the end of the first cycle after the copy, the first ``START`` gives no tile and the second exactly one. In the second cycle either outcome is correct.
   * - ``tc_joint_reset_random``
     - Both resets asserted together with random levels in the request and acknowledge toggles and their synchronizers, released together and in either order 0 to 4 ``apb_pclk`` cycles apart.
     - No tile starts and ``BUSY`` reads 0 until a ``START`` is written.
   * - ``tc_core_reset_after_start``
     - ``START``, then ``rst_core_n`` asserted from the access phase of the write to 8 ``clk_core`` cycles after it and held 80 ns, then a ``START`` as soon as ``CORE_IN_RESET`` reads 0.
     - No tile runs after the reset, ``BUSY`` falls without ``DONE``, and ``CORE_RESET_SEEN`` is set. The first ``START`` ends without ``apb_pslverr``. The second runs exactly one tile.
   * - ``tc_reset_handover``
     - ``rst_core_n`` released, and ``apb_presetn`` asserted 0 to 3 ``apb_pclk`` cycles later and held 80 ns, from both toggle parities.
     - No tile starts: no configuration write reaches the detectors and no ``DONE`` is set.
   * - ``tc_apb_reset_in_copy``
     - ``apb_presetn`` asserted in each ``clk_core`` cycle from the one before the copy to the fifth after it, held 80 ns.
     - Before the copy and in the first cycle after it, the start is discarded: no configuration writes to the detectors, no clear or load, and no ``DONE``. From the third cycle on, the tile runs to completion with the copied configuration. In the second cycle either outcome is correct.
   * - ``tc_apb_reset_at_tile_end``
     - ``apb_presetn`` asserted during a tile and released at times that put the end of the tile before, during and 1 to 4 ``apb_pclk`` cycles after the release.
     - ``BUSY`` reads 1 after the release while the tile runs. ``DONE`` is set when the fall of busy reaches the APB side out of reset, and not otherwise.
   * - ``tc_rate_after_gap``
     - Empty table. Link 0 at (6, 12), then link 0 at (20, 12) presented so that it would be accepted four cycles after the first, then link 1 at (12, 2) and further candidates with blocks apart presented without gaps.
     - The second candidate is accepted six cycles after the first, and the waiting candidates three cycles apart from then on.
   * - ``tc_block_conflict``
     - (8, 12) loaded. Link 0 at (6, 12) and link 1 at (10, 12) presented back to back, then in the other arrival order.
     - The second candidate waits until the first is written. The entry at (8, 12) holds the higher score, or link 0 on equal scores, in both orders.
   * - ``tc_hold_each_cycle``
     - (8, 12) loaded. Link 1 at (6, 12), then link 0 at (6, 12) presented 1 to 8 cycles later.
     - The entry at (8, 12) follows the update rule in every case.
   * - ``tc_bank_spacing``
     - Empty table. Link 0 at (6, 12), then link 0 at (20, 12) presented 1 to 8 cycles later.
     - Both are inserted in every case, and no two accepted candidates are 1, 2, 4, 5 or 7 cycles apart.
   * - ``tc_tie_cell_order``
     - (2, 12) loaded. Link 0 at (10, 12), link 1 at (6, 12), then link 3 at (8, 12).
     - The first two are inserted in cell (1, 1) slot 0 and cell (0, 1) slot 1. Link 3 updates the entry at (6, 12).
   * - ``tc_tie_slot_order``
     - (8, 10) loaded. Link 0 at (10, 12), then link 2 at (8, 12).
     - Link 0 is inserted in cell (1, 1) slot 1. Link 2 updates the entry at (8, 10) in slot 0.
   * - ``tc_overflow``
     - (2, 12) and (4, 9) loaded. Link 2 at (6, 12).
     - ``COUNT_OVERFLOW`` rises by one and the table is unchanged.
