Detector placement: repair margins
==================================

After ``repair_design`` with no margins the worst setup path of the placed partition was the shift enable, and 37 outputs exceeded the 64 fF load limit:

.. code-block:: text

   [INFO RSZ-0036] Found 681 capacitance violations.
   [INFO RSZ-0038] Inserted 1465 buffers in 725 nets.
   Startpoint: scan_en (input port clocked by clk_core)
   0.865   slack (MET)

The shift enable reaches all 3,205 scan flops, and in ``func`` it is free and timed at 8.695 ns.
Repair had built its tree from chains of ``sg13g2_buf_1`` cells loaded right up to their limits, and detailed placement pushed a number of nets back over the limit.
Repair now runs with 20% slew and capacitance margins.

.. list-table::
   :header-rows: 1

   * - Repair
     - WNS
     - Capacitance violations after placement
     - Cells
     - Cell area
   * - no margin
     - 0.865 ns
     - 37
     - 35,730
     - 503,560 um2
   * - 20% margins
     - 1.241 ns
     - 10
     - 36,742
     - 517,519 um2

The margins cost 1,012 cells and 2.8% of the cell area.
The shift enable stays the worst path by a small amount, just ahead of the SRAM read into its capture register (1.294 ns).
