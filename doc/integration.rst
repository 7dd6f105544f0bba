Integration notes
=================

``sdl_top`` is delivered as a hard macro of 3,757.44 x 2,683.80 um with its four ``sdl_detector`` partitions already placed inside it.
``make handoff`` gathers its views, and the partition's, in ``build/handoff/`` from the routed databases of both levels.
The views come from the same build as the sign-off runs, so ``make signoff`` should be run first in the same checkout.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sdl_top.gds``
     - Layout of the top with dummy fill, the layout that sign-off judges, with the partition's filled layout as a cell of its own
   * - ``sdl_top.lef``
     - Abstract with pins and obstructions on every routing layer
   * - ``sdl_top.v``
     - Routed netlist, with ``sdl_detector`` as a cell
   * - ``sdl_top_slow.lib``, ``sdl_top_typ.lib``, ``sdl_top_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (SRAMs at -55 C)
   * - ``sdl_top_CORNER.spef``
     - Parasitics of the top's own wires at each corner
   * - ``sdl_top.func.sdc``, ``sdl_top.shift.sdc``
     - Sign-off constraints of the two modes
   * - ``sdl_detector.gds``, ``sdl_detector.v``, ``sdl_detector_CORNER.spef``
     - The partition's filled layout, routed netlist and parasitics, for flat timing
   * - ``sdl_detector.lef``
     - The partition's abstract, with antenna areas on every signal pin that is connected inside
   * - ``sdl_detector_CORNER.lib``
     - The partition's timing models at the same three corners
   * - ``sdl_detector.func.sdc``, ``sdl_detector.shift.sdc``, ``sdl_detector.budgets.sdc``
     - The partition's constraints of the two modes, and the port budgets that it is closed against
   * - ``flat_timing/MODE-CORNER/``
     - Flat timing across both levels in both modes at the slow and fast corners (summary, path reports and verdicts)
   * - ``idle_power/``
     - Idle and full-load power of the workload's two windows
   * - ``checks.txt``, ``logs/``
     - One PASS or FAIL line for each checked view, and the log of its check

Each timing model is written in an OpenROAD session that loads only its own corner, because with several corners loaded the fast model takes the slow clock-to-output delays.
A model times both clocks through their trees from the ports, with ``scan_mode`` and ``scan_en`` at 0, and carries no port delays, driving cells or derates, which the chip's constraints supply.
The parasitics are the kit's nominal extraction scaled by 1.12 (slow), 1.0 and 0.88 (fast) in capacitance, since the kit gives one rule set only.
The flat timing and idle power results are copied as their runs wrote them, and ``make handoff`` stops if they are missing or older than the sign-off netlists of either level.

Every view except the GDS and those results is checked where it is written, and any warning or error fails the check:

* Each abstract is read into OpenROAD with the kit's tech LEF, and its pins must match the ports of its netlist. Every connected signal pin of the partition's abstract must carry antenna data.
* Each timing model is read into OpenSTA.
* Each netlist is linked in OpenSTA against the kit's cell models, the SRAM models and the partition's model at the slow corner, with no black box.
* Each constraint file is read on the linked netlist of its level (the budgets after the partition's functional constraints), and each parasitics file is read onto it.

``make handoff-bad`` gives each check a deliberately broken view and passes only if the check fails on it.
The GDS is judged by sign-off's DRC and LVS and is not checked again here.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``pix0_`` to ``pix3_`` streams
     - Metal3
   * - east
     - ``dma_load_`` and ``dma_drain_`` streams
     - Metal3
   * - north
     - APB, ``apb_pclk``, ``apb_presetn``, ``apb_irq``
     - Metal2
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - Metal2

``VDD`` and ``VSS`` are horizontal TopMetal2 straps across the die, with a pin at each end of every strap on the west and east edges, and the chip's supply must reach them there.
The static drop inside the macro was measured from those pins, so the chip's own drop up to them adds to it.
Signals inside the macro use Metal1 to TopMetal1, and the abstract blocks every layer, TopMetal2 included, over the whole die.

Antennas
--------

Inside the macro, a diode sits beside each partition input and beside each gate that a partition drives, because the partition's abstract states no antenna areas.
The top's own input pins have no diode, so a long chip wire to one of them must get its diode from the chip's flow, beside the pin.
The kit's antenna deck passes, and the figures of a stricter reading of it are in the README.

Scan
----

Five chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 3 are on ``clk_core`` and pass through chain ``k`` of the four partitions in turn, and chain 4 holds the ``apb_pclk`` registers.
Shift is at 25 MHz with ``scan_mode`` and ``scan_en`` at 1 and both resets held high, as in ``sdl_top.shift.sdc``.
The chain lengths are in the README.

Open points
-----------

``sdl_top.gds`` is the layout that sign-off judged, and it has no dummy fill.
``sdl_top_filled.gds`` passed sign-off's DRC, with the kit's density rules, and its LVS in runs of those checks alone, but not a full sign-off run, and the timing of both levels was closed without the fill's coupling (README, Open items).
Sign-off's DRC of the top ran the kit's main rules without the extra rules.
