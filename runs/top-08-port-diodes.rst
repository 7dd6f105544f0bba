Diodes at the input ports
=========================

This run is ``make signoff`` in a fresh clone at commit b2f0e33, started at 20:48 on four threads for the flow and six cores for each sign-off run.
It failed in the top's first repair round, and the change was taken out again at commit 339bc87.

Cause
-----

The stricter copy of the kit's antenna deck (README, Open items) found a ratio of 360.5 over Metal1 to Metal4 at a gate of ``u_detector1`` beside its south edge, on the layout of top-06-slew-limit.
In the partition's own frame that point is (1655.3, 1121.9), which is the input of the hold buffer ``hold11563`` on the port net ``cfg_wdata[7]``.
The top wire that drives the port runs from the APB registers, and the partition's own antenna check cannot see it.
The top places a diode beside the partition pin, but the stricter deck counts no diode that only a higher metal joins, and the gate was flagged all the same.

Fix tried
---------

Each repair round on the extracted wires (``flow/eco.tcl``, both levels) placed a diode beside every gate on an input port's net that had none of its net within 10 um.

Results
-------

The partition placed 42 diodes and routed 193 nets again, against 147, with no router marker and no antenna violation.
Its sign-off passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1354 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sdl_detector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - top-07-signoff
     - This run
   * - partition setup, func, slow
     - +0.425 ns
     - +0.390 ns
   * - partition hold, func, fast
     - +0.053 ns
     - +0.053 ns
   * - partition cell area
     - 520,395 um2
     - 520,624 um2
   * - worst gate, stricter antenna deck
     - 360.5
     - 208.7

The antenna figure comes from the top GDS of the repeat of top-07-signoff at commit e864127, with the partition's cell replaced by this run's partition layout, which the top's routing does not touch. Only two gates stay over 200, at the inputs of the linker's SRAM bank 1 (208.7 and 206.9, Metal1 to Metal4), as before.
The scan shift of the four partition chains and the four-state simulations of the partition and of the top's RTL passed.

The top placed 160 diodes on its own input ports in the first repair round, and the incremental global route then stopped:

.. code-block:: text

   nets routed again: 900
   [ERROR GRT-0183] Net apb_paddr[4]: heap underflow during 3D maze routing.
   Error: eco.tcl, 166 GRT-0183

So the top has no layout from this run, and its sign-off and the cross-level checks did not run.
The cause of the router's failure on that net was not found. The partition's part of the change is to return with the top's ports left out, which needs a full run of both levels.
