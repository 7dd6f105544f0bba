Specification
=============

Ischia-SDL finds fluorescent spots in each 256x256 tile of an in situ sequencing imager and links each spot to the spots found at the same place in earlier rounds.
It is built in IHP SG13G2 as one top level, ``sdl_top``, which holds four copies of the hardened detector partition ``sdl_detector`` (``u_detector0`` to ``u_detector3``, one for each dye channel) and the linker with its four SRAMs.
What is seen at the ports and registers is given in the interface document. This document gives the structure behind it.

Units
-----

Every module is in a file of its own name under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``sdl_detector``
     - partition
     - Partition top: port registers, units below, scan ports.
   * - ``sdl_pixel_input``
     - partition
     - Beat counters, tile start, stream checks, ``det_busy``.
   * - ``sdl_raw_line_buffer``
     - partition
     - Four previous lines in two 512x64 banks, five-sample columns out.
   * - ``sdl_vertical_filter``
     - partition
     - One 5-tap vertical pass (three multipliers), shift and saturation.
   * - ``sdl_horizontal_filter``
     - partition
     - One 5-tap horizontal pass over taps three beats apart (three multipliers).
   * - ``sdl_filter_sum``
     - partition
     - Sum of both filters, negation, output shift and saturation.
   * - ``sdl_filtered_line_buffer``
     - partition
     - Two previous filtered lines in two 512x32 banks.
   * - ``sdl_nms``
     - partition
     - 3x3x3 window, local maximum, edge exclusion and threshold.
   * - ``sdl_candidate_fifo``
     - partition
     - 32-entry candidate queue and the ``cand_`` link.
   * - ``sdl_detector_config``
     - partition
     - Configuration registers written over ``cfg_``.
   * - ``sdl_linker``
     - top
     - Linker top.
   * - ``sdl_link_arbiter``
     - top
     - Round-robin choice among the four candidate links.
   * - ``sdl_link_hash``
     - top
     - Offset, bounds, score reduction, own cell and block origin.
   * - ``sdl_link_hazard``
     - top
     - Conflict check against in-flight blocks and the bank reservation.
   * - ``sdl_link_banks``
     - top
     - Four 512x64 banks, capture registers at the pins, address and write selection.
   * - ``sdl_link_compare``
     - top
     - One distance compare unit (four are placed).
   * - ``sdl_link_select``
     - top
     - Nearest select, update and insert word.
   * - ``sdl_link_dma``
     - top
     - Clear, load and drain sequencing.
   * - ``sdl_apb_regs``
     - top
     - APB slave, registers, start request, status capture.
   * - ``sdl_tile_sequencer``
     - top
     - Start handshake, shadow registers, detector configuration writes, tile phases, counters.
   * - ``sdl_reset_control``
     - top
     - Reset synchronizers, reset pipeline to the detectors, clock gate enables.
   * - ``sdl_stream_pipe``
     - top
     - One register stage of a pixel stream along the linker strip.
   * - ``sdl_link_slice``
     - top
     - Valid/ready register slice for candidate links and DMA streams.
   * - ``sdl_sram_512x64``, ``sdl_sram_512x32``
     - both
     - SRAM wrappers. ``A_DLY`` is tied to 1, BIST inputs to 0 and bit masks high, since every write is a whole word. Writes are blocked in scan mode.
   * - ``sdl_clock_gate``
     - top
     - Clock gate wrapper around ``sg13g2_slgcp_1`` with test enable.
   * - ``sdl_sync``, ``sdl_reset_sync``
     - both
     - Two-stage synchronizer and reset synchronizer wrappers.

Detector
--------

The detector takes one beat a cycle at most, and every stage advances with the beat that enters it.
A pause in the stream stops no stage. A stage whose function needs neighbouring beats (the horizontal taps, the non-maximum window and the line buffer write-back) shifts only when a beat enters, so the result for a beat does not depend on the gaps around it.

Raw line buffer
~~~~~~~~~~~~~~~

A word of a raw bank holds the four older samples of one column and plane, newest in bits 15:0.
Column ``x`` and plane ``p`` live in bank ``x mod 2`` at address ``3*(x div 2) + p``, so each bank has 384 words in use.
Each beat reads its own word. The word, shifted by one sample with the beat's sample inserted, is written back when the third following beat is accepted.
That beat is the same plane of the next column, which always uses the other bank, also across the end of a line (column 255 is odd, column 0 even).
So in any cycle one bank is read and the other written, and a pause in the stream cannot make a write-back meet a read in one bank.
The write-backs of the last three beats of a tile are never made, which is harmless because the first four lines of a tile never reach a candidate.

Filters
~~~~~~~

Each of the two filters has a vertical pass on the five samples of a column and a horizontal pass on five vertical results whose beats lie three apart.
The kernels are symmetric, so each pass adds the sample pairs first and uses three multipliers of a 17-bit operand by a 10-bit signed coefficient.
The vertical result is shifted by ``VSHIFT`` and saturated to 16 bits before the horizontal pass, so both passes use multipliers of the same size (twelve in all).
A beat of line ``y`` gives the vertical result of line ``y-2``, and that beat's horizontal result is for column ``x-2``.
The filtered sample ``R`` of ``(x-2, y-2, p)`` therefore leaves the filters in step with beat ``(x, y, p)``.

Filtered line buffer and non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word of a filtered bank holds the two older filtered samples of one column and plane, with the same banking and the same write-back on the third following sample as the raw buffer.
Each filtered sample, with the two read for its column and plane, gives a column of three lines.
The window keeps the last five filtered columns of three lines in stream order, shifted once a filtered sample enters, with a flag for each that already includes the threshold.
Plane 0 of a column is decided when plane 1 of the next column enters, and planes 1 and 2 when plane 2 of the next column enters, so every neighbour that exists is in the window at the decision.
Planes 0 and 2 of one pixel are not neighbours and can both be maxima, and deciding them at different beats keeps the output to at most one candidate a beat.
The comparison is strict against earlier neighbours and not strict against later ones, the edge exclusion leaves out every position whose window reaches past the filtered range, and the threshold follows.

Candidate queue
~~~~~~~~~~~~~~~

The queue holds 32 candidates, 31 in storage and one in the output register that drives ``cand_``. ``cand_ready`` is not registered at the port, so that a candidate is never taken twice.
It is sized for the worst load that the interface allows, two spots in every cell of one cell row arriving within one line of skew.
Those 128 candidates reach the linker within 768 cycles, and with every one held for a conflict the linker clears one every eight cycles, so up to 32 wait, 16 of them in one channel in the case where two channels carry them all.
32 entries cover that with a factor of two for uneven timing inside the line.

Detector port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Gated core clock of this detector.
   * - ``det_rst_n``
     - in
     - Synchronous reset, active low, from the top's reset pipeline.
   * - ``pix_tvalid``, ``pix_tdata[15:0]``, ``pix_tuser``, ``pix_tlast``
     - in
     - Pixel beats, already limited to the pixel phase by the top.
   * - ``cand_valid``, ``cand_ready``, ``cand_data[31:0]``
     - out, in, out
     - Candidate link. ``cand_data`` is ``{score[13:0], plane[1:0], y[7:0], x[7:0]}``.
   * - ``cfg_we``, ``cfg_addr[3:0]``, ``cfg_wdata[15:0]``
     - in
     - Configuration write.
   * - ``det_busy``
     - out
     - High from the tile's first beat until its stream is complete, its pipeline empty and its queue empty.
   * - ``det_error[2:0]``
     - out
     - Sticky ``OVERFLOW``, ``FRAME`` and ``LAST`` errors of the current tile (bits 2 to 0), cleared by the tile's first beat.
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - Scan. ``scan_out`` is tied low in the RTL and driven by the inserted chains.

Every input is captured in a register near the port and every output comes from a register, except ``cand_ready``, which drives only the queue's output register and read pointer.

A channel that has finished its tile takes a new one only after a configuration write, which the sequencer makes before every pixel phase. A ``tuser`` beat after a finished tile with no configuration write in between is dropped and flagged ``FRAME``. A ``FRAME`` error from a beat dropped before the first ``tuser`` is carried past the first beat, so it is reported with the tile.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
   * - 0 to 11
     - Coefficients in the order of the ``COEFi`` registers, bits 9:0.
   * - 12
     - Threshold, bits 13:0.
   * - 13
     - ``VSHIFT`` in bits 3:0, ``OSHIFT`` in bits 7:4.
   * - 14, 15
     - None. Writes are ignored.

Linker
------

Front end
~~~~~~~~~

The arbiter takes one candidate from the four links by round robin: after a grant to link ``k`` the order is ``k+1, k+2, k+3, k``.
In the next stage the hash unit adds the round's offset, drops a candidate that falls outside the tile, reduces the score, and finds the own cell and the block origin.
The result waits in the pending register, where the hazard unit decides in one cycle whether it may enter the port register.

Bucket loop
~~~~~~~~~~~

With ``N = 4`` distance compare units a candidate takes eight cycles from the port register to its write.
The cycles are numbered from the one in which the candidate is in the port register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Bank access at the end of the cycle
   * - 1
     - Port register. Slot 0 addresses of the four block cells are driven to the four banks.
     - read slot 0, all banks
   * - 2
     - Slot 0 words leave the banks and are captured in registers at the SRAM pins.
     -
   * - 3
     - Slot 1 addresses are driven. Slot 0 words move to the linker core.
     - read slot 1, all banks
   * - 4
     - Slot 0 compare in the four units. Slot 1 words are captured at the pins.
     -
   * - 5
     - Slot 1 words move to the linker core.
     -
   * - 6
     - Slot 1 compare in the four units.
     -
   * - 7
     - Nearest select, decision between update, insert and overflow, new word.
     -
   * - 8
     - Write-back to the bank of the chosen cell. Counters.
     - write, one bank

A candidate in the pending register enters the port register in the next cycle only when both hold:

* No candidate is in cycle 1, 2, 4, 5 or 7. Two candidates that entered ``d`` cycles apart would meet on a bank for ``d`` of 2, 5 or 7 (the accesses are at 1, 3 and 8), and on the compare units for ``d`` of 2. Gaps of 1 and 4 are left out as well, so that the allowed gaps are 3, 6 and 8 or more. With a gap of 4 allowed, a candidate that entered late behind another pushed every waiting candidate to a gap of 4, and the rate fell to one in four cycles for as long as candidates waited.
* No candidate in cycles 1 to 7 has a block that shares a cell with this one, that is block origins within one cell of each other in both ``x`` and ``y``. A candidate in cycle 8 writes at the end of this cycle, before the new one's first read.

The pipeline's stage valid bits are the reservation register. With no shared cells, candidates enter every three cycles, and at most three are in cycles 1 to 8, so the conflict check compares against at most three blocks.
A candidate waits in the pending register for at most eight cycles.
Slots 0 and 1 of one bank are read two cycles apart, and a candidate that entered three cycles later reads in the cycles between, so the capture registers shift every cycle and never hold two candidates' words at once.
The slot 1 words are compared after the slot 0 words of all four cells, so on equal distances the select compares the block-cell index first and the slot second, which gives the interface's tie order.
An overflow writes nothing.
The slot 0 winner is chosen in cycle 4, and its word is copied from the core registers in cycle 5, while they still hold it.
A compare unit treats an offset of more than 4 pixels on either axis as outside the radius, which is exact for every radius that ``RADIUS`` accepts.
A block cell outside the tile is read at an aliased address, masked out of the compare and never written.

The accesses at 1, 3 and 8 fall in three different cycles modulo 3, which is why slot 0 is read from the port register itself. A write in cycle 7 would put the select, the new word and up to 1.6 mm of wire in one cycle.

``N`` was 4 from the start, and 4 is the only value in the allowed range of 2 to 4 whose schedule fits eight cycles. With 3 or 2 units the slot 1 compare needs a second cycle, pushing the write to cycle 9 or 10.

Clear, load and drain
~~~~~~~~~~~~~~~~~~~~~

Clear and drain run only in their own tile phase. The last two load writes reach the banks in the first cycles of the pixel phase, thousands of cycles before the first candidate, so none of the three meets a candidate in the pipeline.
Clear writes zero to address ``a`` of all four banks in cycle ``a`` (512 cycles).
Load writes beat ``i`` to the bank of cell ``i div 2`` at address ``{cy[4:1], cx[4:1], i mod 2}``, one bank a beat.
Drain reads in the same order, one word a cycle, into an eight-entry queue ahead of the output slice. A read is issued only when the queue has room for it and for every read still in flight, so ``dma_drain_tready`` may fall at any beat.

Tile sequencer and crossings
----------------------------

Only these signals cross between ``apb_pclk`` and ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Scheme
   * - start request toggle
     - APB
     - two-stage synchronizer
   * - ``apb_presetn``
     - APB
     - reset synchronizer in ``clk_core`` (asserted at once)
   * - configuration registers
     - APB
     - qualified by the start synchronizer. They are copied into shadow registers when the core sees the request.
   * - start acknowledge toggle
     - core
     - two-stage synchronizer
   * - core busy
     - core
     - two-stage synchronizer
   * - ``rst_core_n``
     - core
     - reset synchronizer in ``apb_pclk`` (asserted at once)
   * - counts and errors
     - core
     - qualified by the busy synchronizer. They are taken over when busy falls.

Start handshake
~~~~~~~~~~~~~~~

The APB side inverts its request toggle on an accepted ``START``.
The core compares the synchronized request with its acknowledge toggle.
When they differ and the core is idle with the APB side out of reset, it loads the shadow registers at that edge and spends four cycles in the copy phase. At the end of that window it makes the acknowledge equal to the request, and raises its busy flag only if the APB reset was not seen from the start until then.
When they differ in any other case, the acknowledge follows the request in the next cycle and nothing starts.
A discarded start therefore never shows busy.
The APB reset reaches the core through a reset synchronizer and a further two-stage synchronizer, so the start decision reads a settled level. A start is discarded when the APB reset began before the copy or in the first cycle after it. One that begins in the second cycle may or may not discard it, and a later one never does. Either outcome uses a complete copy.

The core changes its acknowledge and its busy flag in the same cycle, and the two cross in separate synchronizers, so the APB side can see the acknowledge one cycle before the busy flag.
It therefore reads the acknowledge one register after its synchronizer. ``BUSY`` is the request differing from that delayed acknowledge, or either of the last two stages of the busy synchronizer.
``DONE`` is set when the synchronized busy falls while the core reset is not seen, in the same cycle as ``BUSY`` falls.
A ``START`` is accepted only while ``BUSY`` is 0 and the core is out of reset.
The copy is taken within three ``clk_core`` cycles of the request reaching the core, before another APB write can complete. Every configuration write is also refused from the ``START`` write until ``BUSY`` falls, as a second guard.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While the core is in reset its acknowledge toggle follows the synchronized request, and its busy flag is cleared, so after the reset the two toggles agree and nothing starts.
While the APB side alone is in reset its request toggle holds its level, so it cannot chase the acknowledge. A request that was outstanding is either discarded by the core's copy check or acknowledged without a tile.
While both are in reset the request toggle is forced to 0 and the acknowledge follows it. The request flop has no reset, so this gives it a known level after power-up, and the acknowledge then agrees with it before either reset ends.
The core reset is seen on the APB side at once through its reset synchronizer, and for two ``apb_pclk`` cycles after it ends, so the fall of the synchronized busy that it causes never sets ``DONE``.
``DONE`` is set three or four ``apb_pclk`` cycles after the core's busy flag falls, if the APB reset synchronizer has released by then. A tile that ends earlier in an APB reset sets no ``DONE``.
The synchronizer flops have no reset and keep sampling while their own domain is in reset.

Tile phases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - Length
     - Work
   * - idle
     -
     - Clock gates off.
   * - copy
     - 4 cycles
     - Shadow copy and APB reset check.
   * - configure
     - 14 cycles
     - Configuration addresses 0 to 13 written to the four detectors at once.
   * - clear or load
     - 512 cycles or 2,048 beats
     - Round 0 clears, rounds 1 to 5 load. After a load the pixel phase starts in the cycle after the port takes beat 2,047.
   * - pixel
     - 196,608 beats and the pipeline
     - Pixel beats reach the detectors. Ends when every detector has seen its busy flag rise and fall and the linker pipeline is empty.
   * - drain
     - 2,048 beats
     - Table out.

Resets and clock gates
~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` is synchronized in ``clk_core`` and asynchronously resets the top's own registers. It reaches each detector's ``det_rst_n`` through two more registers, so the detectors' reset is synchronous.
The five root clock gates (one per detector and one for the linker) are enabled by registers that reset to 1. They stay on while the core reset is asserted and for 15 cycles after it is released, which covers the synchronizer, the pipeline and the detectors' port register. After that they are on only while the tile is busy.
``scan_mode`` bypasses both reset synchronizers, enables every clock gate through its test input and blocks SRAM writes.

Scan
~~~~

Each detector has four chains, all on ``clk_core``. At the top, chain ``k`` (0 to 3) runs through chain ``k`` of ``u_detector0`` to ``u_detector3`` in turn and then through a share of the top's own ``clk_core`` registers. Chain 4 holds the ``apb_pclk`` registers. No chain mixes clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first stage.

Size
----

The first synthesis with the project's flow (``make synth-detector``, ABC's area script under a delay target of the clock period, before scan replacement) gives the detector below.
The plan estimated 17,000 cells for a detector with its tree and repair buffers. The filters and the candidate queue are larger than planned, because a 17x10 Booth multiplier maps to about 850 cells here and the kit has no flip-flop with an enable, so each of the queue's 1,000 storage bits also takes a multiplexer.
The planned size of the partition is therefore 30,000 cells, within the limit of 34,000 cells that the sign-off configuration holds it to.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um2)
   * - ``sdl_vertical_filter``
     - 2
     - 9,362
     - 106,394
   * - ``sdl_horizontal_filter``
     - 2
     - 8,962
     - 119,146
   * - ``sdl_filter_sum``
     - 1
     - 600
     - 7,586
   * - ``sdl_candidate_fifo``
     - 1
     - 5,267
     - 89,265
   * - ``sdl_nms``
     - 1
     - 2,843
     - 33,858
   * - ``sdl_raw_line_buffer``
     - 1
     - 1,220
     - 26,995
   * - ``sdl_filtered_line_buffer``
     - 1
     - 829
     - 16,408
   * - ``sdl_detector_config``
     - 1
     - 664
     - 11,211
   * - ``sdl_pixel_input``
     - 1
     - 212
     - 3,594
   * - ``sdl_detector`` and SRAM wrappers
     -
     - 114
     - 3,306
   * - total
     -
     - 30,073
     - 417,763

The top level maps to 13,163 cells, near the plan's 13,000, so ``N`` stays at 4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Cells
   * - arbiter, hash, conflict check and reservation (``sdl_link_arbiter``, ``sdl_link_hash``, ``sdl_link_hazard``)
     - 2,000
     - 1,328
   * - bank interface and capture registers (``sdl_link_banks``), before hold delay cells
     - 2,500
     - 753
   * - four distance compare units and nearest select with the write-back word
     - 3,000
     - 3,454
   * - clear, load and drain with the eight-entry drain queue, and the counts
     - 1,500
     - 3,694
   * - APB registers, shadow registers and crossings
     - 2,500
     - 2,092
   * - band pipeline, slices, clock gates and reset
     - 1,500
     - 1,843

The drain queue of eight 65-bit words takes about 2,400 of the cells of clear, load and drain. The DMA slices are two-entry skid buffers, so that ``tready`` at each port comes from a register.

Floorplan
---------

Partition
~~~~~~~~~

The core is sized from the scan netlist at 52% utilization, counting cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells with scan flops and ties
     - 469,726
   * - clock tree and repair, 10%
     - 46,973
   * - two 512x64 and two 512x32 SRAMs
     - 459,645
   * - core at 52%
     - 1,877,584

The allowance for the clock tree, repair and hold buffers is the growth that the first routed partition showed (10.4% of the scan netlist's cell area). At 1.5:1, rounded to rows (3.78 um) and sites (0.48 um), the core is 1,678.56 x 1,118.88 um and the die 1,693.92 x 1,134.00 um.
In the partition's own frame the north edge faces the band.
The north row holds the even banks (``R0``, pins on their lower edge facing the logic) and the south row the odd banks (``MX``).
Each row is 784.48 + 24 + 416.64 = 1,225.12 um long, so 453.44 um of the north edge is left at the east end for the port segment. The 90 signal pins take 130 um of it, on Metal2 and Metal4 at a 1.44 um pitch.
The partition routes Metal1 to Metal5, and its supply pins are TopMetal1 straps.

Top
~~~

The top is a 2x2 array of partitions around a horizontal band of about 390 um.
The die height is two partitions and the band, 2 x 1,134.00 + 390 = 2,658 um, rounded to 2,661.12 um of core and 2,683.80 um of die.
At 1.4:1 the die is 3,757.44 um wide, and its area is 10.08 mm2. Two partitions and a 29.76 um channel leave a strip of 159.7 um at each end of the partition rows for the pixel and DMA port registers and decoupling.
The band holds the four linker SRAMs in one row with pins facing south, 3,478.72 um including the 330 um gap at the die centre and 5.12 um between the banks of each pair (4.8 um at least, rounded outwards to sites), and the linker strip below them.
Abutted banks break the kit's NBL.c, NBL.d and NW.b1 rules, because their n-buried layer and n-well reach the macro's edge (run top-03-routed).
The partitions are placed as ``u_detector0`` north-west (``MX``), ``u_detector1`` north-east (``R180``), ``u_detector2`` south-west (``R0``) and ``u_detector3`` south-east (``MY``), so every port segment lies at the die centre.
The die is larger than the plan's 3,500 x 2,500 um because the partition is.
The gap holds the clock root with its five gates and the north partitions' port registers. The APB block is placed by the placer beside the shadow registers in the linker strip, because held in the gap it overflowed the strip's routing (run top-02-linker-placed).

Timing budgets
--------------

Every partition port has 30% of the ``clk_core`` period (2.61 ns) outside, counted from the mean clock arrival, with a minimum of 0.
The top's register for a partition port sits within about 300 um of the port segment. Its clock-to-output (0.28 ns), a ``sg13g2_buf_4`` driving 300 um and 30 fF (0.24 ns), the wire (0.035 ns) and 5% derate come to 0.58 ns, and the 0.5 ns that such a register may sit from the mean arrival brings it to 1.08 ns, so the budget leaves the top 1.5 ns.
The same budget serves all four placements, and in shift mode it gives 12 ns of the 40 ns period.
Top ports have the requirements' delays: pixel inputs 3.5 ns, DMA inputs and outputs 4.3 ns and APB inputs and outputs 9 ns, each port driven by ``sg13g2_buf_4`` and loaded with 30 fF.

Timing exceptions
-----------------

The functional mode holds ``scan_mode`` and ``scan_en`` at 0. The shift mode holds both at 1 and both resets inactive.
The remaining exceptions cover paths that no common clock can time, which are the two reset inputs, asserted asynchronously, and the crossings between ``apb_pclk`` and ``clk_core`` listed under Tile sequencer and crossings.
Each such path is bounded by one ``clk_core`` period (8.695 ns) without clock latency and has no hold check.
The endpoints are counted over every path that an exception covers, on the routed top at the slow corner.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Endpoints
     - Endpoints from the RTL
   * - ``rst_core_n``, bounded, no hold check
     - func
     - 7
     - 6: the reset pins of both stages of the synchronizer in ``clk_core`` and of the one in ``apb_pclk``, and an input of each one's bypass gate, which ``scan_mode`` at 0 cuts off
   * - ``apb_presetn``, bounded, no hold check
     - func
     - 7
     - 6: as above, for the synchronizers in the tile sequencer and the APB registers
   * - ``apb_pclk`` to ``clk_core``, bounded, no hold check
     - func, shift
     - 211
     - 211: the start request synchronizer's first stage and 210 shadow register bits (round 3, radius 3, score shift 4, filter shifts 8, thresholds 56, coefficients 120, offset 16)
   * - ``clk_core`` to ``apb_pclk``, bounded, no hold check
     - func, shift
     - 79
     - 79: the first stages of the acknowledge and busy synchronizers, the four 16-bit counts, the DMA error and the 12 detector error bits
   * - ``scan_mode``, ``scan_en``, resets held constant
     - func, shift
     -
     -

The one endpoint of each reset beyond the RTL's count is the antenna diode that the flow places beside the input buffer on the port's net. A diode pin drives nothing, so the timer ends a path there, and the reset's bound covers it.
Sign-off counts the endpoints of every bound and every hold exception in every mode separately, which gives 2 x (7 + 7) + 4 x (211 + 79) = 1,188.
The synthesized netlist and the layouts built before the port diodes give 1,184 (run top-07-signoff).

Transition limit
----------------

Both levels hold every net to 1.0 ns of transition in the flow, data and clock alike, while the kit's cells are characterised up to 2.5 ns and sign-off judges that limit.
At the slow corner a slow edge costs the gate that it drives about a quarter of its own length in delay. A ``sg13g2_buf_4`` into 156 fF takes 0.38 ns behind a 0.17 ns edge, 0.69 ns behind 1.26 ns and 0.90 ns behind 2.51 ns, and a ``sg13g2_nand2_1`` into 39 fF takes 0.29, 0.69 and 0.94 ns.
At 1.0 ns (11.5% of the ``clk_core`` period) a stage loses at most about 0.3 ns to its input edge, which the 0.3 ns setup uncertainty and the budgets' margins absorb.
The same limit applies at both levels, so that a partition port and the top net that feeds it are held alike. The port budgets assume a ``sg13g2_buf_4`` into 30 fF, an edge of about 0.1 ns.
The clock trees are built well inside the limit by their own buffering (``sg13g2_buf_4`` to ``sg13g2_buf_16`` at most 200 um apart, eight sinks a leaf), so the limit binds only on data nets.
Before the partition took the limit, 172 of its pins were over 1.0 ns (at most 1.83 ns), and the top's ``det_error[0]`` inputs from the four partitions were among the top's 22 pins over it (run top-07-signoff).

Power
-----

The static drop limit of 3% per rail is shared between the levels: 2.0% inside the partition from its TopMetal1 pins and 1.0% in the top from its TopMetal2 straps.
The partition grid has Metal1 rails, Metal4 and Metal5 straps, a macro grid to the SRAMs' Metal4 supply pins and TopMetal1 straps as its pins.
