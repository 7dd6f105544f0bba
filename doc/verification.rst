Verification
============

The design is verified by a self-checking testbench of the top level against a Python reference model, by two Murphi models of its ordering rules, and by two simulations of the project's own for reset and scan.
Sign-off (the ``signoff`` command) runs the testbench on the RTL and on the netlists, and measures coverage and mutants. The project adds nothing to those checks.

Testbench
---------

``tb/sdl_top_tb.sv`` drives the four pixel streams, both DMA streams and the APB port of ``sdl_top`` and checks every output that the interface fixes in every cycle.
Pixels are computed in the bench from a spot list in ``tests/cases``, a background and a hash noise, exactly as ``model/sdl_model.py`` computes them, so no pixel file is needed.
The model writes the configurations, the loaded tables, the expected drained tables and the expected counts into ``tests/cases`` (``python3 model/make_cases.py``).
Where the interface lets the order between channels decide the outcome, the model lists every allowed outcome and the bench accepts exactly those.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - A round 3 tile that loads a table, takes about 1,900 candidates at one beat a cycle on all four channels and drains the table, with idle phases before and after. Prints ``FIGURE tile_cycles`` and the idle and busy windows.
   * - ``test=rate``
     - Bursts of non-conflicting candidates at the end of a tile. Prints ``FIGURE candidate_interval``. Also the design-review geometries, plateaus, saturation, ties, radius, overflow and drops.
   * - ``test=resets``
     - Each reset alone and together at the minimum length, idle and mid-traffic, swept over the start handshake, from random toggle levels, with a first access after each reset and a checked tile at the end.
   * - ``test=apb``
     - Reset values, every register, unused bits, unlisted addresses, range errors, writes while busy, ``START`` while busy or in core reset, W1C and the interrupt.
   * - ``test=streams``
     - Random pauses, one line of skew, the pause after plane 1 of column 0, every stream error, a misplaced load ``tlast`` and drain backpressure.
   * - ``test=clustered``
     - A clustered load with one line of skew (nothing dropped, tile within budget) and the model-checking cases of the linker.
   * - ``test=detail``
     - A round 0 tile with ``SCORE_SHIFT`` 1 and dim spots, one a cell, so that the low score bits reach the table, and pairs of neighbouring spots one apart in filtered value across bit 8.

The partition also has a bench of its own, ``tb/sdl_detector_tb.sv``, which drives ``pix_``, ``cfg_`` and ``cand_ready`` directly with random backpressure and checks every candidate word, ``det_busy`` and ``det_error`` against the model (``model/detector_cases.py``).
It writes all sixteen configuration addresses, 14 and 15 included, and its runs are ``test=texture`` (dense texture with saturating spots), ``test=errors`` (every stream error, a ``tuser`` in each state, an exact queue overflow and resets with candidates queued) and ``test=sweep`` (coefficient, shift and threshold extremes).
It counts for the partition's mutants and coverage as an extra bench.

Mutants that no legal input can reach are listed here with the reason. A write-back enabled on the first column of a tile lands in the word of column 255, whose contents are shifted out before any line that a candidate uses. A read enable held high on a raw bank puts write-through data on pins that no beat selects. A bank read in an idle cycle re-reads a word that has not been written since.

The bench cannot see inside the design, so the eight-cycle bound of the bucket loop is held by assertions in the linker RTL instead (one access per bank per cycle, no shared block cell in flight, every write-back seven cycles after the port register).

Reset and scan checks
---------------------

Two simulations of the project's own stand beside the sign-off command.
The four-state simulation shows that no control output is unknown after the resets, and the scan shift simulation shows that every chain shifts through its full length.
Both run in Icarus Verilog with the kit's SRAM models, compiled with ``FUNCTIONAL``, and its standard-cell models.
A run fails when a judged output is unknown or a chain is wrong. It also fails when it cannot reach a verdict because of a missing file, a tool error, a time-out or a line of simulator output that the script does not recognize.
The scripts exit with 1 on a miss and with 2 on a run that could not be judged.

Netlists are simulated with a run-time copy of the cell models in which every register output has a delay of 0.1 ns.
The kit's models switch in zero time, so a register on a deeper branch of a clock tree or behind a clock gate could otherwise take the value that its neighbour took at the same edge.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/four_state.py`` runs ``tests/four_state_tb.sv`` on one level, as RTL or as a netlist.
Every register starts unknown, both clocks run at their nominal periods, every input is held at an idle value and ``scan_mode`` is 0.
At the top, ``rst_core_n`` and ``apb_presetn`` are asserted together from time zero and released after 80 ns, the minimum that the interface allows.
The partition alone has ``det_rst_n`` low for 8 ``clk_core`` cycles, which is less than the reset pipeline of the top gives it.
Over the next 1,000 ``clk_core`` cycles each judged output is sampled on the falling edge of its own clock.
The top also reads every APB address once, starting 16 ``apb_pclk`` cycles after the release, and ``apb_prdata`` and ``apb_pslverr`` are judged in the access phase of each read.
One unknown or high-impedance bit in any sample fails the run.

.. list-table::
   :header-rows: 1

   * - Level
     - Judged
     - Not judged
   * - ``sdl_top``
     - ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``apb_prdata`` and ``apb_pslverr`` in each read, ``dma_load_tready``, ``dma_drain_tvalid``, ``dma_drain_tlast``, and ``scan_out`` in the RTL
     - ``dma_drain_tdata``, because the table contents are undefined after a core reset
   * - ``sdl_detector``
     - ``cand_valid``, ``det_busy``, ``det_error``, and ``scan_out`` in the RTL
     - ``cand_data``, which is qualified by ``cand_valid``

In a netlist ``scan_out`` is driven by the last register of a chain, which can be a data register without a reset, so the scan shift simulation judges it instead.
RTL simulation treats an unknown ``if`` or ``case`` condition as false, so the netlist runs are the stricter test.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` writes the Verilog netlist of a placed or routed database with OpenROAD.
It traces each chain from ``scan_in[k]`` to ``scan_out[k]`` through buffers, inverters and the ``SCD`` pins of scan flops.
The length of a chain is the number of scan flops on that path.
A chain that forks, is cut or ends on another output fails, and so does a scan flop that is on no chain.
At the top the partition's chains are traced first and counted into each top chain that passes through ``u_detector0`` to ``u_detector3``.

``tests/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` at 1 and both resets released, and runs both clocks at the shift period of 40 ns.
Each chain gets its own pseudo-random pattern, 256 bits longer than the longest chain.
The pattern is driven on ``scan_in`` at the falling edge, and ``scan_out`` is sampled at the same edge.
A chain passes when its pattern comes out complete, with no wrong or unknown bit, after exactly its traced length and at no other delay.

Make targets
~~~~~~~~~~~~

``CHECK_STAGE`` selects the database whose netlist is simulated. It is ``place`` by default and ``final`` once the level is routed.
Output goes to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Passes when
   * - ``four-state``
     - the RTL, synthesized and layout netlists of both levels
     - each passes
   * - ``four-state-bad``
     - the partition RTL with ``det_rst_n`` never asserted
     - the run fails on ``det_busy``
   * - ``scan-shift-detector``
     - the four chains of the partition
     - every chain passes
   * - ``scan-shift-top``
     - the five chains of the top, through the four partition netlists
     - every chain passes
   * - ``scan-shift-bad``
     - a copy of the partition netlist with one register of chain 1 bypassed
     - chain 1 fails and chains 0, 2 and 3 pass

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - View
     - Result
     - Run time
   * - four-state, ``sdl_detector``
     - RTL, synthesized, placed and routed netlists
     - pass
     - 1 to 6 s each
   * - four-state, ``sdl_top``
     - RTL, synthesized and placed netlists
     - pass
     - 1 to 18 s each
   * - ``four-state-bad``
     - RTL
     - fails on ``det_busy`` and ``det_error`` as intended
     - 1 s
   * - scan shift, ``sdl_detector``
     - placed and routed
     - pass, chains of 802, 802, 802 and 799 registers
     - 45 s each
   * - ``scan-shift-bad``
     - placed copy
     - chain 1 fails, and its pattern appears after 801 shifts instead of 802
     - 45 s
   * - scan shift, ``sdl_top``
     - placed
     - fail on chains 0 to 3, pass on chain 4 (402 registers)
     - 18 min

Chains 0 to 3 of the placed top fail in the netlist written from the database.
After stitching, the net from each ``scan_out[k]`` pin of ``u_detector3`` to the first top register still has the name of the top's port ``scan_out[k]``, and ``write_verilog`` writes that name as the port bit.
The netlist therefore shorts the partition output to the port, and the trace finds a fork there. With those four nets renamed in a scratch copy all five chains passed (3,925, 3,925, 3,925, 3,911 and 402 registers), so the database's chains are whole and the fault is in the net naming of the stitch step.
The routed top has not been simulated yet.
Cross-level checks
------------------

The sign-off command times each level alone, with the partition as a timing model at the top.
Five scripts of the project's own measure what can only be seen across both levels: flat timing, the flat clock tree, idle power, the floorplan figures and the summed static drop.
Each prints one ``PASS`` or ``FAIL`` line for every item it judges and ends with a verdict.
A script exits with 1 on a miss and with 2 when it could not reach a verdict because of a missing file, a tool error, a time-out or a report line that it does not recognize.

Inputs
~~~~~~

The flat design is the top's netlist with the partition's netlist linked under ``u_detector0`` to ``u_detector3``.
The netlists and the extracted parasitics are those that the sign-off run of each routed level writes (``layout/final.v`` and ``parasitics/CORNER.spef`` in its output folder).
Each partition instance reads the same parasitics under its own instance name, and OpenSTA joins the two halves of every net that crosses the boundary.
A net that is annotated only in part is timed without part of its wire, so such a net is a miss in the timing and the clock checks.
Drivers of nets with no load (the tree's dummy loads and unused inputs) carry no parasitics and are left out.

Until the top is routed, ``FLAT_TOP_DB`` names a placed or clock tree database of the top.
``scripts/estimate_views.tcl`` then writes its netlist and wires estimated from placement, and every figure that rests on them is an estimate.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` runs in ``sta``, one session for each mode and corner.
The top's constraints for the mode are read as they stand (``constraints/sdl_top.func.sdc`` or ``constraints/sdl_top.shift.sdc``), with clocks propagated.
They define the clocks at the top's ports, the uncertainties, the 5% derates and the port delays.
The partition's own port budgets do not apply, because flat every path inside a partition starts and ends at registers on the top's clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Corners
   * - ``func``
     - ``clk_core`` 8.695 ns, ``apb_pclk`` 20 ns
     - ``slow_1p08V_125C`` with max RC, ``fast_1p32V_m40C`` with min RC
   * - ``shift``
     - both 40 ns
     - the same

A run passes when the worst setup and the worst hold slack are both at least 0.
It also reports the total negative slack, and the worst paths through the partitions' pins in ``boundary`` lines, with the full paths in ``setup_boundary.rpt`` and ``hold_boundary.rpt``.

Flat clock tree
~~~~~~~~~~~~~~~

``scripts/flat_clock.tcl`` uses the same flat design in ``func`` at both corners.
The sinks are every register clock pin and every SRAM clock pin of both levels, 16,116 pins of which 20 are SRAMs.
The arrival of a sink is its late arrival at the rising edge, with the derates and the port's driving cell of the constraints.
The insertion delay of a clock is its latest arrival, and its skew the latest less the earliest.
Each of ``clk_core`` and ``apb_pclk`` must have an insertion delay of at most 5.1 ns and a skew of at most 0.8 ns.
A register clock pin that no clock reaches is a miss.
The arrivals are written to ``CLOCK.arrivals.tsv``.

Idle power
~~~~~~~~~~

``scripts/idle_power.py`` takes its activity from the testbench's workload run, in two windows that the bench prints (``idle_start_ns`` to ``idle_end_ns`` and ``busy_start_ns`` to ``busy_end_ns``).
In the idle window the clocks run and no tile is in progress. The busy window runs from the first load beat to the last drain beat of a tile.
The script first runs the workload on the RTL to read the window edges.
It then builds the bench on the netlists of both levels in Verilator, with cell models from the typical Liberty file, a model of ``sg13g2_slgcp_1`` and the kit's SRAM models, wrapped in ``tests/power_window_tb.sv``.
The wrapper writes a SAIF file of ``dut`` over one window and stops at its end, so each window is a run of its own.
A window run fails when the bench reports an error in it or prints a window edge at another time than the RTL.

The saif writer counts toggles over the window but gives the whole run as the duration, so the script sets the duration to the window and scales the time at each level to match.
Power is then computed in ``sta`` at ``typ_1p20V_25C`` with the parasitics and the ``func`` constraints.
At least 95% of the pins must be annotated in each window.
The standard-cell power is the total less the SRAM macros, and in the idle window it must be at most 15% of that in the busy window.

Floorplan figures
~~~~~~~~~~~~~~~~~

``scripts/floorplan_figures.py`` runs under ``openroad -python`` on the routed databases.
Partition utilization counts cells, taps and macros over the core, without fill and decap cells, and must lie within 1 point of 52%.
A channel is the gap between two partition instances that face each other across it. A channel that holds a macro is the linker band and is reported but not judged. Each plain channel must be at most 30 um wide.

Static drop
~~~~~~~~~~~

``scripts/ir_sum.py`` takes the worst static drop of each rail (``VDD``, ``VSS``) from the ``ir`` check of each level's sign-off run, or from a flow report of ``analyze_power_grid``.
The partition's drop is measured from its TopMetal1 pins and the top's from its TopMetal2 straps, so the two add.
Each rail must drop at most 2.0% in the partition, 1.0% in the top and 3.0% in the sum.

Make targets
~~~~~~~~~~~~

Output goes to ``build/crosslevel``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Passes when
   * - ``flat-timing``
     - ``func`` and ``shift`` at the slow and the fast corner
     - every run passes
   * - ``flat-clock``
     - ``func`` at the slow and the fast corner
     - every run passes
   * - ``idle-power``
     - the idle and busy windows on the netlists
     - the ratio is at most 15%
   * - ``floorplan-figures``
     - the routed partition and top databases
     - utilization and every plain channel pass
   * - ``ir-sum``
     - the sign-off folders of both levels
     - every rail passes at each level and in the sum
   * - ``crosslevel-bad``
     - flat timing with a 4 ns ``clk_core``, the clock check with a 1 ns limit, idle power on a partition netlist cut off halfway, the floorplan with a 20 um channel limit and the drop sum on an unreadable report
     - each of these fails with its expected verdict

``FLAT_TOP_DB``, ``FLAT_PARTITION``, ``FLOORPLAN_PARTITION_DB``, ``FLOORPLAN_TOP_DB``, ``IR_PARTITION`` and ``IR_TOP`` point the targets at other data.

Results
~~~~~~~

The top was not routed when these runs were made, so every figure below rests on a top netlist with wires estimated from placement and is an estimate.
The partition's netlist and parasitics are those of its sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Data
     - Result
     - Run time
   * - flat timing, ``func`` slow
     - top after global routing
     - fail, setup -2.611 ns (inside the top), hold 0.069 ns, across the boundary 1.161 ns and 0.435 ns
     - 1 min
   * - flat timing, ``func`` fast
     - the same
     - setup 2.197 ns, hold 0.021 ns
     - 1 min
   * - flat timing, ``shift`` slow and fast
     - the same
     - setup 5.534 and 7.431 ns, hold 0.104 and 0.027 ns
     - 1 min each
   * - flat clock, slow
     - the same
     - ``clk_core`` 4.110 ns and 0.678 ns of skew, ``apb_pclk`` 1.484 ns and 0.072 ns
     - 1 min
   * - flat clock, fast
     - the same
     - ``clk_core`` 2.081 ns and 0.305 ns, ``apb_pclk`` 0.863 ns and 0.070 ns
     - 1 min
   * - idle power
     - top after clock tree synthesis
     - pass, 3.0% (5.61 mW idle against 187.5 mW busy in standard cells, SRAMs 85.3 mW busy)
     - 45 min
   * - floorplan figures
     - routed partition, top after global routing
     - fail, utilization 50.9%, both channels 29.76 um
     - 2 s
   * - drop sum
     - partition sign-off run
     - not run, the top has no drop figure yet. The partition drops 0.077% on ``VDD`` and 0.078% on ``VSS``.
     - 1 s
   * - ``crosslevel-bad``
     - the same
     - every case fails as intended
     - 1 min

Every flat timing and clock run also fails on 47 partially annotated drivers.
Eight are scan nets at the top whose netlist names them after the port ``scan_out[k]``.
The others are clock trunk nets whose buffer has the same name as the net (``linker_trunk_0_0_179``), so OpenSTA reads the net's internal node ``linker_trunk_0_0_179:0`` as a pin of that buffer and drops the net's wires.
The clock figures above are therefore low by the delay of those wires.
The partition was placed at 49.4% and routed at 50.9% because the tree and repair added about 10% of cell area, against the 15% allowed for when the core was sized.
