Pixel beats after the load: clean make signoff at e27a8e6
==========================================================

This run is ``make signoff`` in a fresh clone at commit e27a8e6, with an empty build folder and the locked set copied beside the clone, started at 18:55 (flow on four threads, both sign-off runs at the release bars).
The commit takes the pixel phase from the cycle after the port takes the last load beat, drops ``load_done`` from the DMA unit, the linker and the top, and brings the locked top bench whose workload run starts the streams at the edge after the last load beat.
The partition's RTL and flow are those of release 1.1. The top was synthesized again from the changed RTL and laid out from its floorplan.
The run was stopped in its cross-level step, after both sign-off runs and the netlist simulations, because the top had failed.

.. image:: top-18-load-end.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - partition, synthesis to filled GDS and views
     - 19:40
     - filled GDS byte for byte that of release 1.1 (MD5 ``3d7e0673...``)
   * - partition sign-off, release bars
     - 19:54
     - SIGNOFF PASS, 30 checks
   * - top, synthesis to filled GDS
     - 21:43
     - the repair rounds detoured 22 and then 15 nets, setup -0.405 ns at the final stage
   * - top sign-off, release bars
     - 22:26
     - SIGNOFF FAIL: ``slack``, ``electrical`` and ``record``; the other 28 checks passed, ``gatesim`` among them
   * - scan shift and four-state, routed netlists
     - 22:26
     - pass: four partition chains (802, 802, 802, 799 registers) and five top chains (3,925, 3,925, 3,925, 3,910, 402), no unknown output after reset at RTL, synthesized and routed level
   * - cross-level checks
     - stopped
     - flat func slow setup -0.536 ns before the stop

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 87 s
           fail slew/func/slow_1p08V_125C: 13 pins over; worst _24023_/A 4.156 ns (at most 2.507), _23985_/B 4.153 ns (at most 2.507)
   FAIL  slack        35 of 36 items passed, 87 s
           fail setup/func/slow_1p08V_125C: -0.40514 ns (at least 0), u_tile_sequencer.cfg_addr[3]$_DFFE_PN0P_/Q to u_detector1/cfg_wdata[5]; 12 of 7024 endpoints miss, by 2.691 ns in all
   FAIL  record       22 of 24 items passed, 0 s
           fail setup_slack_ns: -0.40514, recorded as 0.41401 (within 0.174)
           fail wire_length_um: 1.9688e+06, recorded as 1.9129e+06 (within 3.83e+04)
   SIGNOFF FAIL sdl_top (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

Cause
-----

The global route met its aims (no overflow, setup +0.052 ns on the estimate) and the detailed route ended with no marker after 44 iterations.
The first repair round put a buffer beside 214 macro pins whose extracted slew was over 0.40 ns and routed 759 nets again. Its incremental global route sent 22 of them around the linker strip, each a net from a placement buffer to the buffer and diode at a partition pin, with guide spans near 3 mm for pin spans of 0.5 to 1.3 mm.

.. code-block:: text

   net       guide_span_um  pin_span_um
   net8037   3173.4         1270.7
   net13880  3060.0          776.8
   net7977   2952.0          894.6
   net2599   2901.6          518.5

The second round started at -1.242 ns on those wires, routed 214 nets again and detoured 15. The final stage read setup -0.405 ns and slews up to 4.16 ns on the detoured nets.
This is the failure of runs top-06-slew-limit, top-10-closure and top-16-port-gate-detours. The rounds' incremental route counts the detailed wires of the untouched nets, which fill the horizontal tracks beside the strip. Release 1.1's rounds detoured no net. The changed netlist is placed differently, and its rounds found less room beside the strip.

Two things were tried from this run's detailed route, each through both rounds on four threads.

.. list-table::
   :header-rows: 1

   * - Build
     - Detoured nets, first and second round
     - Worst slew, final (ns)
     - Setup, final (ns)
     - Hold, fast, final (ns)
   * - this run (rounds' adjustments 0.2 on Metal2, 0.05 on Metal3)
     - 22, 15
     - 4.16
     - -0.405
     - +0.072
   * - rounds' adjustments 0 on every layer
     - 4, 3
     - 2.79
     - +0.220
     - +0.062
   * - ``global_route -end_incremental -infinite_cap``
     - 22, stopped
     -
     -
     -

The incremental route ignores ``-infinite_cap``. With no adjustment the detours fell from 22 to 4, but the three that stayed still broke the sign-off slew limit of 2.507 ns.
That build was taken on through its GDS, fill and the top's sign-off at the release bars (on eight cores, with the partition of this run), and the flow now keeps the rounds' adjustments at 0.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 108 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst macro_pin_buffer_5013711/A 2.794 ns (at most 2.507), partition_diode_331/A 2.794 ns (at most 2.507)
   PASS  drc          3 of 3 items passed, 1882 s
   FAIL  record       23 of 24 items passed, 0 s
           fail setup_slack_ns: 0.2196, recorded as 0.41401 (within 0.174)
   SIGNOFF FAIL sdl_top (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

Its setup was +0.220 ns, hold +0.062 ns at the fast corner, cell area 414,870 um2 and power 265.32 mW. Flat timing, idle power and the summed drop were not run on it.

The global route's estimate also misjudges the macro pins. Over the 201 macro inputs whose extracted slew was over 0.40 ns after the detailed route, the extracted slew was 1.78 times the estimate at the global route (median, range 0.85 to 3.0), so the global route stage, which buffers from 0.40 ns on its estimate, left those pins to the first round.

.. list-table::
   :header-rows: 1

   * - Threshold on the estimate (ns)
     - Further pins buffered at the global route
     - Of the 201 over 0.40 ns once extracted
   * - 0.40
     - 22
     - 21
   * - 0.30
     - 134
     - 92
   * - 0.20
     - 292
     - 192

What stays open
---------------

The top is not signed off. With the rounds' adjustments at 0, ``electrical`` (two pins at 2.794 ns) and ``record`` (setup +0.220 against 0.414 ns) stand in ``tb/pending``, and so do the cross-level checks, which were not run on that layout.
Being tried next: buffering the macro pins from 0.22 ns on the global route's estimate (0.40 ns divided by 1.78), so that the first round inserts few buffers, together with no adjustment in the rounds. That needs the top from its global route.
The partition, the netlist simulations (``gatesim``, scan shift and four-state) and the other 28 checks of the top passed, and the RTL bench gave a tile of 200,731 cycles.
Idle power, the summed drop and flat timing with the fill were not measured on this layout.
