Strict antenna check of release 1.2
===================================

This run is ``make route-top`` in a fresh clone at commit 1998942, the documents commit after release 1.2, with an empty build folder and the flow on four threads.
It rebuilt release 1.2's layout byte for byte: the partition's filled GDS has MD5 ``3d7e0673...`` and the top's ``482e8cca...``, those of run top-20-release.
On that layout it ran the strict antenna check of commit a42d80e (``scripts/antenna_strict.py``, the check that ``make antenna-strict-top`` runs) and the top's scan shift and four-state simulations of the routed netlists.

Strict antenna check
--------------------

The check runs a copy of the kit's antenna deck, made at run time, in which a diffusion counts only from the metal that joins it, on the top's whole GDS with the partitions and SRAMs in it.
On four threads the deck took 1,370 s and gave 108 markers on 24 gate shapes, the three gate fingers of each of eight ``sg13g2_buf_4`` cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Net from the partition
     - Worst ratio, layer (limit 200)
     - First over the limit at
   * - ``macro_pin_buffer_1014030``
     - ``u_detector2/det_error[1]``
     - 380.5, Metal4
     - Metal3
   * - ``macro_pin_buffer_1614036``
     - ``u_detector3/det_error[1]``
     - 340.3, Metal4
     - Metal3
   * - ``macro_pin_buffer_214022``
     - ``u_detector0/det_error[1]``
     - 339.1, Metal4
     - Metal3
   * - ``macro_pin_buffer_614026``
     - ``u_detector1/det_error[1]``
     - 337.4, Metal4
     - Metal3
   * - ``macro_pin_buffer_14213633``
     - ``u_detector2/scan_out[2]``
     - 298.0, Metal4
     - Metal4
   * - ``macro_pin_buffer_9813589``
     - ``u_detector1/scan_out[2]``
     - 287.9, Metal4
     - Metal4
   * - ``macro_pin_buffer_9913590``
     - ``u_detector1/scan_out[3]``
     - 238.5, Metal4
     - Metal4
   * - ``macro_pin_buffer_14313634``
     - ``u_detector2/scan_out[3]``
     - 237.5, Metal4
     - Metal4

Each is a macro pin buffer that the global route stage put on a partition output after the top had placed its diodes at the partitions' pins and at the gates that the partitions drive, so the buffer's input had no diode.
No gate inside a partition or an SRAM, and no gate on the top's own input port nets, was over the limit.

Simulations of the routed netlists
----------------------------------

.. list-table::
   :header-rows: 1

   * - Simulation
     - Compile
     - Simulation
   * - four-state, top with its partitions
     - 20 s
     - 15 s
   * - scan shift, top with its partitions (five chains)
     - 19 s
     - 3,298 s for 8,108 shift cycles

Both passed. The scan shift ran beside a flow run on four threads, and took 92% of the scan script's default time-out of an hour. On the machine of run top-20-release the whole step of the top's sign-off and the simulations took 34 minutes.
The top's simulations now have a time-out of four hours (commit a42d80e).
