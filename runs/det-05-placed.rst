Detector partition placed
=========================

This run took the detector RTL through synthesis, scan replacement, floorplan, power grid, timing-driven global placement with scan stitching, ``repair_design`` and detailed placement (``make place-detector``, 130 s on 4 threads).
Timing is at ``slow_1p08V_125C`` with ideal clocks, 5% derates, 0.30 ns setup and 0.05 ns hold uncertainty, placement parasitics and the partition's port budgets.

.. image:: det-05-placed.png
   :width: 600

Core size
---------

The core is sized from the scan netlist, after scan replacement and tie insertion and before any repair.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, scan flops and ties included
     - 469,726
   * - allowance for the clock tree and repair, 15%
     - 70,459
   * - two 512x64 and two 512x32 SRAMs
     - 459,645
   * - sum
     - 999,830
   * - core at 52% utilization
     - 1,922,750

At an aspect of 1.5 the core is 1,132 um high.
Rounded up to whole rows (3.78 um) and sites (0.48 um) it is 1,695.84 x 1,134.00 um, and the die with its margins for the rows and pins is 1,711.20 x 1,149.12 um.
Each SRAM row is 784.48 + 24 + 416.64 = 1,225.12 um long, which leaves 470.72 um of the south edge for the port segment.
The 90 signal pins take 129.6 um of it at a 1.44 um pitch, the last pin 130 um from the corner.

Results
-------

.. code-block:: text

   wns              1.241 ns
   tns              0.000 ns
   hold wns         -0.233 ns
   cells            36742
   cell area        517519 um2
   utilization      50.8 %
   overflow         0
   Percentage drop  : 1.06 %      (VDD)
   Percentage drop  : 1.14 %      (VSS)

The worst setup path runs from ``scan_en`` to a scan enable pin, through the repair tree to all 3,205 scan flops.
The worst functional path is the raw SRAM's read into its capture register at the pins, 1.294 ns.
Every port group meets its budget with at least 2.2 ns to spare (``cand_ready``, which meets logic of the candidate queue ahead of a register), and the registered ports with more than 4 ns.
Global routing on Metal2 to Metal5 found no overflow, with Metal2 at 41% of its derated capacity.
``scripts/check_floorplan.py`` passed on the legalized database, with four chains of 802, 802, 802 and 799 flops.
``signoff run --early`` gave SIGNOFF PARTIAL with no failure.

Not checked here: hold (ideal clocks, before the tree and hold repair), the fast corner, routing and DRC, and the drop with the workload's activity and a clock tree.
Ten repeater outputs exceed the 64 fF load limit by up to 40 fF.
The synthesized detector has 30,075 cells against an estimate of 17,000.
