Detector partition at 52% utilization
=====================================

.. image:: det-11-utilization.png
   :width: 600

Run det-10-routed signed off at 50.9% utilization against the specification's 52%.
The core had been sized with an allowance of 15% of the scan netlist's cell area for the clock tree, repair and hold buffers, and that run used 10.4% (469,726 um2 of scan netlist, 518,755 um2 routed).
The allowance is now 10%, which gives a core of 1,678.56 x 1,118.88 um and a die of 1,693.92 x 1,134.00 um, and the flow was run again from the floorplan with ``make route-detector views-detector`` (four threads).

The first route at that size missed hold at the fast corner once extracted:

.. code-block:: text

   hold wns fast    -0.020 ns
   hold tns fast    -0.059 ns
   Endpoint: u_raw_line_buffer.u_bank_odd.u_macro ... -0.020   slack (VIOLATED)

All six misses were write inputs of ``u_raw_line_buffer.u_bank_odd``, whose clock led its capture registers by only 0.052 ns at the fast corner, against the SRAM's hold time of 0.37 ns.
The partition now has a stage of repair on the extracted wires between detailed routing and fill (``flow/eco.tcl``, shared with the top), with margins of 0.05 ns for setup and hold, 20% for slew and 10% for capacitance.
It inserted 32 hold buffers and 3 buffers for fanout, and routed 147 nets again, with no router marker and no antenna violation.
Hold buffers in all: 134 after the clock tree, 13 after global routing and 32 on the extracted wires.

The full sign-off (``signoff run signoff/sdl_detector.toml -j 5 --record``, 22 minutes) gave SIGNOFF PASS with 28 checks:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 213 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1244 s
   SIGNOFF PASS sdl_detector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - det-10-routed
     - This run
   * - utilization
     - 50.9%
     - 52.2%
   * - cells, fill excluded
     - 35,654
     - 35,775
   * - cell area (um2)
     - 518,755
     - 520,395
   * - setup slack, ``func``, slow (ns)
     - 0.836
     - 0.425
   * - hold slack, ``func``, fast (ns)
     - 0.021
     - 0.053
   * - hold slack, ``shift``, fast (ns)
     - 0.054
     - 0.066
   * - clock latency and skew, slow (ns)
     - 1.433, 0.216
     - 1.428, 0.197
   * - port register skew (ns)
     - 0.152
     - 0.154
   * - power at the workload (mW)
     - 57.6
     - 57.7
   * - static drop, worse rail
     - 0.08%
     - 0.08%
   * - mutants caught, all and control
     - 100%, 90%
     - 100%, 90%

The setup slack fell by 0.4 ns with the smaller core. The worst path is the shift enable from its port into a scan enable pin of ``u_horizontal_a``.
The figures are recorded in ``runs/signoff.csv``.
