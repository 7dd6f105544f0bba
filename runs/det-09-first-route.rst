Detector first route: antennas and SRAM input hold
==================================================

The first route of the detector took the placed database of run det-07-design-load-limit through the clock tree, global route with diodes, detailed route, fill and extraction.
The SRAM clock pins then sat one level above their capture registers' leaf buffers, and hold was repaired with a margin of 0.03 ns.
Global routing found no overflow, and the router ended with no marker after 11 minutes on four threads.

Two faults remained.
The router's wires broke the antenna rule on seven nets that had passed after global routing, most of them SRAM inputs:

.. code-block:: text

   [INFO ANT-0002] Found 7 net violations.
   Net: net11522
     Pin:   u_raw_line_buffer.u_bank_odd.u_macro/A_DIN[8] (RM_IHPSG13_1P_512x64_c2_bm_bist)
       Layer: Metal2
         Cumulative area ratio:  334.36
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

With extracted parasitics, hold failed at the SRAM write data inputs at both corners:

.. code-block:: text

   Startpoint: u_raw_line_buffer.pending[141]$_DFFE_PP_
   Endpoint: u_raw_line_buffer.u_bank_even.u_macro
              -0.055   slack (VIOLATED)

Those inputs need about 1 ns of hold at the slow corner, which the repair had covered with delay cells sized on placement parasitics.
The extracted wires are lighter than the placement estimate (the clock latency fell from 1.81 to 1.43 ns at the slow corner), and the data paths lost more delay than the clocks.

The detailed route stage now checks antennas after the router, and while any remain, it adds diodes and routes again, which touches only their nets.
One round of eight diodes cleared the seven nets in four minutes.
Hold repair after the tree and after global routing now keeps a margin of 0.1 ns, and the SRAMs are clocked at least 0.05 ns ahead of their capture registers (run det-08-clock-tree), which moves their clocks earlier than the launching registers as well.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - first route
     - det-10-routed
   * - WNS slow / fast (ns)
     - 1.004 / 4.021
     - 0.837 / 3.963
   * - hold WNS slow / fast (ns)
     - -0.057 / -0.055
     - 0.110 / 0.021
   * - hold TNS slow / fast (ns)
     - -0.100 / -0.446
     - 0.000 / 0.000
   * - antenna nets after the router
     - 7
     - 0
   * - router markers
     - 0
     - 0
   * - cells (fill excluded)
     - 35,687
     - 35,654
   * - cell area (um2)
     - 519,430
     - 518,755

Timing here is the flow's own, from the kit's nominal extraction rules with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.
