Driver sizing on the routed top: development build
==================================================

This is a development build of the top's last stages, on four threads, from the second repair round's database (``eco.odb``) of run top-22-block-diodes.
It runs the stage that follows the repair rounds on the main line from commit 617aa0b: the second round's layout is extracted, and every driver whose worst pin on its net is over the repair target of 0.8 ns gets the next larger size of its kind until it is under it (``flow/top/drivers.tcl``, through ``flow/eco.tcl`` with no repair of its own). The cells that did not change are held in place, the touched nets are routed again, and the final stage then fills and extracts the layout as before.

.. code-block:: text

   driver input13031 (sg13g2_buf_1) at 0.843 ns on net13031: sg13g2_buf_2 at 0.435 ns
   driver wire13288 (sg13g2_buf_8) at 1.056 ns on net13276: sg13g2_buf_16 at 0.942 ns
   driver wire14038 (sg13g2_buf_1) at 1.279 ns on net14026: sg13g2_buf_2 at 0.656 ns
   driver wire14039 (sg13g2_buf_1) at 2.372 ns on net14027: sg13g2_buf_4 at 0.775 ns
   driver wire14040 (sg13g2_buf_1) at 0.810 ns on net14028: sg13g2_buf_2 at 0.416 ns
   drivers resized: 5, buffered: 0

``wire13288`` is a ``sg13g2_buf_8`` that the largest size leaves at 0.942 ns, under the flow's limit of 1.0 ns but over the target. A first version of the stage then put a ``sg13g2_buf_4`` beside it, which would have driven the wire with a smaller cell, so the stage gives a buffer only to a largest driver that is not a buffer itself.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - top-22-block-diodes
     - This build
   * - setup, slow
     - +0.260 ns
     - +0.260 ns
   * - hold, fast
     - +0.062 ns
     - +0.062 ns
   * - standard cell area
     - 421,489 um2
     - 421,523 um2
   * - pins over the flow's 1.0 ns transition limit
     - 16, up to 2.37 ns
     - none
   * - pins over their capacitance limit
     - 1 (``wire14039/X``)
     - none
   * - nets routed again
     -
     - 15, no router marker, no antenna violation
   * - detoured nets (guides over twice the pins' span and 100 um)
     - 0
     - 1: ``net13276``, 2,885 um of guides for 705 um of pins

Sign-off's ``electrical`` and ``slack`` checks, in a working run on this build's final database (``signoff run --only electrical,slack``), passed 19 of 19 and 36 of 36 items. No other check of sign-off was run on it.

The rerouted ``net13276`` runs around the linker strip. Its pins are within the transition limit, but the detour is a weakness of the stage: a resized driver is wider than before, and its net is routed again through a strip that the rounds have filled.
The stage has not yet run in a clean ``make signoff``, so this layout has no GDS-level check, and the main line has no clean pass since release 1.2.
