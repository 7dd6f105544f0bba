Detector clock tree: buffer distance and SRAM clock pins
========================================================

The tree of the detector runs from the ``clk_core`` pin at the north-east corner to 3,205 scan flops and the clock pins of the four SRAMs.
The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most eight sinks within 60 um.
With these leaves the builder's trunk was buffered every 100 um and then every 200 um, on the placed database of run det-07-design-load-limit:

.. code-block:: text

   [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
   [INFO CTS-0102]  Path depth 11 - 12
   [INFO CTS-0021]  Distance between buffers: 5 units (200 um).
   [INFO CTS-0102]  Path depth 7 - 8

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Buffers
     - Depth
     - Latency, slow (ns)
     - Latency, fast (ns)
   * - 100 um
     - 577
     - 11 to 12
     - 2.091 (1.946 to 2.185)
     - 1.122 (1.049 to 1.210)
   * - 200 um
     - 531
     - 7 to 8
     - 1.761 (1.624 to 1.853)
     - 0.974 (0.910 to 1.060)

Latency is the mean over the registers, each taken midway between its early and late arrival, with placement parasitics and the range in brackets.
The top adds its own root, gates and channel wire ahead of the partition pin, within 5.1 ns from its ``clk_core`` port, so the partition keeps the shorter tree (200 um).

SRAM clock pins
---------------

Left on the clock net, the four SRAM clock pins get a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 4 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
   [INFO CTS-0102]  Path depth 2 - 2

That tree is two buffers deep over up to 1.6 mm of wire, and it is balanced apart from the registers that capture the read data.
Its SRAM clocks led those registers by 0.08 to 0.15 ns on this database, but nothing held them there.
The flow now takes the SRAM clock pins off the net before the tree is built.
Each then joins the register tree on the net that feeds most of its capture registers' leaf buffers, and moves a level up while that net is at the fanout limit or the SRAM leads its earliest capture register by less than 0.05 ns at either corner.
Every later stage reports the lead and stops if an SRAM is clocked after its capture registers.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Net
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - ``u_raw_line_buffer.u_bank_even``
     - ``clknet_4_5_0_clk_core``
     - 0.265
     - 0.112
   * - ``u_raw_line_buffer.u_bank_odd``
     - ``clknet_4_1_0_clk_core``
     - 0.280
     - 0.124
   * - ``u_filtered_line_buffer.u_bank_even``
     - ``clknet_4_12_0_clk_core``
     - 0.277
     - 0.120
   * - ``u_filtered_line_buffer.u_bank_odd``
     - ``clknet_4_8_0_clk_core``
     - 0.240
     - 0.086

A first version stopped at the net one level above the leaves.
Two SRAMs then led by only 0.001 and 0.002 ns at the fast corner after global routing, so the lead became a condition of the choice.
An earlier SRAM clock also eases the SRAM input hold requirement, and the addresses and write data have several nanoseconds of setup to spare.
