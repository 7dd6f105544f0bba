Top placement with the linker
=============================

.. image:: top-02-linker-placed.png
   :width: 700

The top was placed from the full RTL for the first time, with the linker, its four 512x64 banks and the band pipeline in the strip.
The first run was ``make place-top`` on the flow as it stood after the trial run.
Detailed placement passed and setup held at the slow corner, but the congestion estimate of the report stage had not ended after 30 minutes:

.. code-block:: text

   [WARNING GRT-0281] Net linker_clk has a large fanout of 2456 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 45/50

A global route of the same database cut to three extra iterations left 29,601 overflow, nearly all of it in the strip and over bank 1 within 250 um west of the gap.
Counting the nets whose pins lie on both sides of a line across the strip at x = 1,700 um gave 1,260, against about 940 tracks across strip and bank on Metal3 and Metal5.

APB block in the gap
--------------------

The gap region held the APB block's 406 registers with those at the north partitions' ports.
Legalization left 224 of the 452 members outside the gap, mostly west of it, while their read multiplexer and write decoding were spread over the strip, so the block's own wiring crossed the bottleneck many times.
The region now holds only the 46 registers at the north partitions' ports, and the placer puts the APB block beside the tile sequencer's shadow registers, which take its configuration words.
The crossing count at x = 1,700 um fell to 678, and a short global route to 166 overflow.
This departs from the plan, which puts the APB block in the gap. The APB pins still enter at the mouth of the north channel, and their paths have 11 ns of the 20 ns period inside the top.

The remaining overflow formed a column at the gap's west edge, where every east-west net of the band crosses either the strip or bank 1 on Metal5.
The top's layer adjustments were lowered from 0.65, 0.5 and 0.15 to 0.5 on Metal2, 0.3 on Metal3 and 0.1 above, which took the overflow to zero.

Read capture at the bank pins
-----------------------------

The registers that capture each bank's read data were placed by the placer alone, up to a few hundred micrometres from the pins, and bank 0's were the worst setup paths (0.252 ns).
The floorplan now places each of the 256 capture registers under its own ``A_DOUT`` pin, even bits in the row under the bank's halo and odd bits in the row below, since the pins are 11.24 um apart and a scan flop is 16.8 um wide.

Ties and rows
-------------

Synthesis leaves one tie cell for a whole unit. The one that holds the reset of the capture and core data registers of all four banks drove 513 pins across the strip, and the SRAMs' mask and test pins were tied in the same way, which broke the slew limit on 939 pins after the clock tree.
Global placement is now followed by ``repair_tie_fanout``, which gives each constant pin its own tie cell beside it, 3,400 cells in all.
The rows are now cut 2 um around the macros instead of 10 um, while placement stays blocked in the banks' 10 um halo.
That leaves 26 um of rows in the channels between the partitions, where the clock trunk's 12 um buffers could not be legalized before.

Figures
-------

Timing is at the slow corner with ideal clocks and placement parasitics.
The partitions are read through the views written from the routed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - WNS (ns)
     - 0.252
     - 0.756
   * - TNS (ns)
     - 0.000
     - 0.000
   * - Hold WNS, ideal clocks (ns)
     - -0.332
     - -0.368
   * - Global route overflow, whole die and gap
     - 29,601 and not counted (three extra iterations)
     - 0 and 0
   * - Gap region members inside the gap
     - 228 of 452
     - 46 of 46
   * - Cells
     - 17,691
     - 21,065, of which about 3,400 tie cells
   * - Cell area (um2)
     - not recorded
     - 357,257
   * - Static drop of the top's own cells, VDD and VSS
     - not reached
     - 0.23% and 0.09%

The worst setup path is now the DMA load handshake, from ``dma_load_tvalid`` through the load port's ready logic (0.756 ns).
Routing usage at the final run is 20% on Metal2, 22% on Metal3 and under 15% above.

Not checked
-----------

Hold was read with ideal clocks. The drop covers only the top's own cells at the default activity, since the partitions' abstract draws no current.
