Detector partition with the band-facing edge on the north
=========================================================

The plan places the partitions as ``u_detector0`` MX, ``u_detector1`` R180, ``u_detector2`` R0 and ``u_detector3`` MY, with every port segment at the die centre.
Those orientations hold only when the partition's band-facing edge is its north edge and its port segment lies at the east end of that edge.
Run det-05-placed had the even banks and the port segment on the south edge, which would have forced the top to use R0, MY, MX and R180 instead.
This run moves the even banks (``R0``, pins facing down into the logic) to the north row, the odd banks (``MX``) to the south row and the 90 signal pins to the north-east corner, and changes the floorplan check to match.

.. image:: det-06-band-edge-north.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - det-05-placed
     - det-06-band-edge-north
   * - WNS (ns)
     - 1.241
     - 1.017
   * - hold WNS, ideal clocks (ns)
     - -0.233
     - -0.210
   * - cells
     - 36,742
     - 36,721
   * - cell area (um2)
     - 517,519
     - 517,387
   * - utilization
     - 50.8%
     - 50.8%
   * - overflow
     - 0
     - 0
   * - static drop VDD, VSS (estimate, no clock tree)
     - 1.06%, 1.14%
     - 1.65%, 0.87%

The logic now gathers under the port segment at the north-east corner.
The worst path is again ``scan_en`` into the scan-enable pins through its repair tree, and the functional paths keep more than a nanosecond.
The floorplan check passed with every item, scan chains included. Clock tree, routing and sign-off were not run.
