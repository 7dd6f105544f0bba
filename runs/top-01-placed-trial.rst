Top placement, first trial
==========================

.. image:: top-01-placed-trial.png
   :width: 700

The top was placed from its RTL as it stood: the APB block, the tile sequencer, the reset control, the pixel stages and the valid/ready slices around the four partitions.
The linker was still a module with ports only, so its four 512x64 banks and its logic were absent.
Their row was kept free by the placement blockage over the banks' footprint, and the floorplan's check for four banks was lifted for this run alone.
The partitions were read as an abstract and timing models written from the partition's placed database, before its clock tree and routing, so every timing figure below is an estimate.
The run was ``make place-top`` with ``TOP_RTL`` limited to the RTL files that existed, 50 s on 4 threads after 12 s for the partition's views.

The die came out at 3,799.68 x 2,714.04 um from a partition of 1,711.20 x 1,149.12 um, a band of 393.12 um and end strips of 163.56 um.
The five root clock gates sit at the foot of the gap, 12 um either side of the die centre and 7 to 23 um above it.

Scan enable left unbuffered
---------------------------

The first placed run left the scan enable hanging on its port:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 1083 terminals.
   u_dma_drain_port.m_data[63]$_DFFE_PP_/SCE    2.51   43.61  -41.11 (VIOLATED)

The functional constraints hold ``scan_en`` and ``scan_mode`` at 0 by case analysis, and ``repair_design`` leaves a constant net alone.
The flow now reads ``flow/top/test_inputs.tcl`` after the functional constraints, which frees both inputs.
``repair_design`` then builds both trees, and the flow times the shift paths and the reset bypass at the core period as well.
In the same round the first stages of the reset synchronizers were kept out of the chains, like those of the data synchronizers, because a scan path out of a first stage is a second load on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -0.146
     - 0.297
   * - TNS (ns)
     - -0.146
     - 0.000
   * - Slew, capacitance and fanout violations
     - 1,092
     - 0
   * - Buffers and inverters
     - 906
     - 1,063
   * - Scan flops
     - 1,078 of 1,082
     - 1,074 of 1,082

Gap region
----------

Global placement ignores the inclusive gap region, and the legalizer could not pull far members into it (DPL-0036 on four APB registers in a test netlist).
The global placement stage now moves every member that it left outside the gap to the gap's nearest edge, and the legalizer finishes from there.
In this run 174 of the 452 members were moved.

Placed figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (buffers, registers, logic)
     - 5,074 (1,063, 1,087, 2,924)
   * - Cell area
     - 103,902 um2
   * - Utilization, cells and macros over the core
     - 78.3%
   * - Registers in the gap region
     - 452, on 45% of the gap
   * - Global route overflow, whole die and gap
     - 0 and 0 GCells
   * - Global route usage, Metal2 to TopMetal1
     - 7.2%, 8.5%, 3.2%, 1.2%, 1.0%
   * - Hold WNS, ideal clocks
     - -0.056 ns
   * - Static drop of the top's own cells, VDD and VSS
     - 0.26% and 0.24%

The worst path starts at ``dma_load_tvalid`` and ends at ``u_dma_load_port.s_ready``, with 3.5 ns inside the top after the 4.3 ns input budget.
``load_beat`` in ``sdl_top`` is taken from the port handshake itself and counted in the tile sequencer at the die centre, about 1.9 mm from the east pins, so this path will tighten once the linker fills the strip.

Not checked
-----------

Hold was read with ideal clocks and not repaired, and the clock tree, routing and DRC were not run.
The drop covers only the top's own cells at the default activity, since the partitions' abstract draws no current.
The linker's paths, among them the SRAM read and the bucket loop, did not exist yet, nor did the congestion that its cells and the north partitions' candidate buses will bring to the gap.
