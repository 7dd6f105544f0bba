Detector partition routed and signed off
========================================

This run took the detector from its placed database to GDS with ``make route-detector``, wrote its views with ``make views-detector`` and ran the full sign-off on the result (``signoff run signoff/sdl_detector.toml --record``, 24 minutes on four threads).
It follows run det-09-first-route with a hold margin of 0.1 ns, the SRAM clock lead of run det-08-clock-tree, antenna repair after the router, and a buffer on every scan port.

.. image:: det-10-routed.png
   :width: 600

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, 4 threads
     - Result
   * - clock tree, repair, legalization
     - 45 s
     - 531 tree buffers, 80 hold buffers
   * - global route, repair, diodes
     - 32 s
     - no overflow, 11 hold buffers, 48 diodes
   * - detailed route, diodes, route again
     - 14 min
     - no marker, 7 more diodes
   * - fill, extraction, figures
     - 31 s
     -
   * - GDS
     - 46 s
     -
   * - views, three sessions
     - 22 s
     -

The scan chains are stitched after the ports were buffered, so the first sign-off of this database failed ``electrical`` on six scan ports that met a flop or whose net also fed logic:

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_out[0], scan_out[1] and 1 more

The clock tree stage now puts a buffer at each such port.
A first version moved the port to a new net and left the port's own name on the net behind the buffer, which the written netlist joins to the port again, and ``structure`` failed on four undriven buffer inputs and four fighting drivers.
The port now keeps its net and the cells on it move behind the buffer.

Results
-------

Sign-off timing is on parasitics that it extracts itself, at ``slow_1p08V_125C`` with the capacitance times 1.12, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` times 0.88.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup slack, ``func``, slow (ns)
     - 0.837
     - 0.836
   * - setup slack, ``func``, fast (ns)
     - 3.963
     - 3.961
   * - hold slack, ``func``, slow (ns)
     - 0.110
     - 0.110
   * - hold slack, ``func``, fast (ns)
     - 0.021
     - 0.021
   * - hold slack, ``shift``, fast (ns)
     -
     - 0.054
   * - clock latency, slow (ns)
     - 1.433
     - 1.433
   * - clock latency, fast (ns)
     - 0.615
     - 0.615
   * - clock skew, slow (ns)
     - 0.216
     - 0.216
   * - clock pin slew, typical (ps)
     -
     - 58
   * - port register skew (ns)
     -
     - 0.152
   * - router and DRC markers
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - cells, fill excluded
     - 35,654
     - 35,654
   * - cell area (um2)
     - 518,755
     - 518,755
   * - static drop, worse rail
     - 1.17%
     - 0.08%

The worst setup path is still the shift enable into the scan enable pins of ``u_vertical_a``, and the worst hold paths are the SRAM write data inputs at the fast corner.
The four SRAMs are clocked 0.26 to 0.29 ns ahead of their capture registers at the slow corner and 0.11 to 0.12 ns at the fast one.
The flow's drop is at OpenROAD's default activity (170 mW). Sign-off's is at the workload's 57.6 mW, fed over all 171 TopMetal1 pin shapes.

The last run gave SIGNOFF PASS with 28 checks passed and none failed:

.. code-block:: text

   PASS  gatesim      14 of 14 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 1303 s
   SIGNOFF PASS sdl_detector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Two earlier runs on the same layout failed only outside it.
``gatesim`` stopped on the linker's hazard assertion from an all-ones start, before the assertions were armed by the first reset, and ``mutants`` on a pending row that no longer held once the partition's own testbench caught its survivors.
The figures are recorded in ``runs/signoff.csv``.

The DRC deck ran 862 rules, the kit's main and extra rules, with the SRAMs as black boxes.
Not checked here: the density rules, which the configuration does not ask for, the stricter copy of the antenna deck, and the partition inside the top's flat timing.
The views in ``build/sdl_detector/views`` have not yet been read by the top's flow, and their figures at the top are estimates until it does.
