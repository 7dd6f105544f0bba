Detector clock tree: the design-wide load limit
===============================================

The first clock tree of the detector was built on the placed database of run det-06-band-edge-north, whose SDC still set a 64 fF load limit on the whole design.
After the tree and global routing, 165 outputs were over that limit, and almost all of them were clock buffers:

.. code-block:: text

   clkbuf_6_0_0_clk_core/X                 0.06    0.25   -0.19 (VIOLATED)
   clk_core                                0.06    0.25   -0.19 (VIOLATED)
   clkbuf_4_8_0_clk_core/X                 0.06    0.19   -0.12 (VIOLATED)
   wire13319/X                             0.06    0.08   -0.02 (VIOLATED)

A leaf buffer drives eight scan flops and up to 60 um of wire, and a trunk buffer 200 um of wire and two or more buffers, so the clock nets load their drivers with 0.15 to 0.25 pF.
The limit had been set on the design only because the SRAM timing views give the 64 fF limit of the read data pins in farads under a pF unit.
The flow reads copies of those views that state 0.064 pF, and sign-off reads the views with the same correction, so the read data pins keep their limit without the SDC.
Both SDCs now set only the fanout limit, and the read data pins are no longer listed under ``[[timing.macro_pin]]``.
Every other pin is held to its own Liberty limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - design limit 64 fF
     - Liberty limits
   * - outputs over their load limit after global routing
     - 165
     - 0
   * - cells after placement
     - 36,721
     - 34,867
   * - cell area after placement (um2)
     - 517,387
     - 491,144
   * - utilization after placement
     - 50.8%
     - 49.4%
   * - WNS after placement, ideal clocks (ns)
     - 1.017
     - 0.099
   * - WNS after the tree and repair (ns)
     - 0.825
     - 0.316

The placed partition lost 1,854 repair buffers, most of them on the shift enable, whose tree to the 3,205 scan flops is again the worst setup path (``scan_en`` to ``u_vertical_a.result[10]``).
It meets its 30% input budget with 0.1 ns to spare at placement and 0.3 ns once the clock tree is built.
``make place-detector`` passed the floorplan and scan check on the new database.
