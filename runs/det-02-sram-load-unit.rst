Detector placement: SRAM output load limit
==========================================

Global placement of the detector stopped as soon as timing-driven placement started its first repair:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_raw_line_buffer.u_bank_odd.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's SRAM timing views declare ``capacitive_load_unit (1,pf)`` and give ``max_capacitance : "6.4e-14"`` on ``A_DOUT``.
The value is written in farads, so the tools read a limit of 6.4e-14 pF.
The output delay tables end at 0.064 pF, which is the intended limit.

The flow now reads a run-time copy of each SRAM view, made by make in the build folder, in which the limit is 0.064 pF.
The kit's files are not changed.
Because sign-off reads the kit's views, the SDC of every mode sets ``set_max_capacitance 0.064`` on the design, and the read data pins are listed under ``[[timing.macro_pin]]`` in the partition's sign-off configuration so that they are held to that limit.

.. list-table::
   :header-rows: 1

   * - SRAM view
     - Global placement
   * - kit view
     - stopped (RSZ-0169)
   * - run-time copy, 0.064 pF
     - completed

The design-wide limit of 64 fF is tighter than the standard cells' own (300 fF for a size 1 cell).
Repair inserts more buffers for it, and ten repeater outputs still exceed it after placement (worst 100 fF).
Those are left to the repair after the clock tree.
