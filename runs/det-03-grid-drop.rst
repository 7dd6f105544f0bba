Detector power grid: Metal4 strap pitch
=======================================

With Metal4 straps every 60 um, the static drop of the placed partition, fed over its TopMetal1 supply pins, was close to the partition's share of 2.0%:

.. code-block:: text

   Total power      : 1.51e-01 W
   Worstcase IR drop: 1.89e-02 V
   Percentage drop  : 1.75 %

The worst instances sat on rails below a Metal5 strap of the other net.
Such a rail gets no stacked via to TopMetal1 at that crossing and is fed only through the Metal4 straps, along up to 60 um of a 0.44 um Metal1 rail.
Halving the Metal4 pitch to 30 um halves that length.
The straps are 1 um wide, so they take about 7% of the Metal4 tracks.

.. list-table::
   :header-rows: 1

   * - Metal4 pitch
     - VDD drop
     - VSS drop
   * - 60 um
     - 1.75%
     - 1.46%
   * - 30 um
     - 1.06%
     - 1.14%

The power is OpenROAD's estimate at the default activity, at 1.08 V, with ideal clocks and placement parasitics.
The clock tree is not built yet, so its power is missing, and the figures are estimates until the workload's activity and the routed grid are analysed at sign-off.
