Dummy fill for the density rules
================================

The GDS of both levels had no dummy fill, so the kit's density deck failed on the top of top-05-signoff (Activ 32.0%, Metal1 24.7% to Metal5 15.7% against 35%, TopMetal1 11.4% and TopMetal2 19.9% against 25%, with windowed misses on every metal).
``make fill`` now writes each level's GDS with fill beside the one that sign-off judges (``flow/fill.mk``, ``flow/fill_density.py``).
This run applied it to the layouts of the repeat of top-07-signoff at commit e864127, whose stages are those of commit 1d71070.
The checks below read GDS files that ``make fill`` at commit d47ab40 then wrote again byte for byte from the same build.

Method
------

Fill is drawn as plain shapes in each level's own cell, in tiles of 200 um, after a clearance to the layer's drawn shapes and the kit's keep-out layers. For each layer the script tries steps from a wide clearance and gap to the kit's minimums, and keeps the first that reaches its target, so that routed wires keep 1 um from fill wherever the density allows.
Activ fill stays outside every placed cell, so it only has room in the die margin, the macro halos and the channels, and uses strips of the widest shape the kit allows.
The partition fills Activ and Metal1 to TopMetal1 and leaves TopMetal2, which it does not draw. The top is streamed again with the filled partition and filled around the partitions and SRAMs on those layers, and over the partitions on TopMetal2 between its own supply straps.

The partition cannot meet TM2.c (TopMetal2 at least 25%) by itself. The top's straps cross each partition at a 30 um pitch in two different phases, and the one partition layout serves all four placements, so fill that kept 3 um from both phases would reach 23% at most. Density is therefore judged on the top alone.

Results
-------

The kit's density deck on the partition, before and after fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Limit
   * - Activ
     - 32.67%
     - 35.31%
     - 35 to 55%
   * - Metal1
     - 25.37%
     - 43.71%
     - 35 to 60%
   * - Metal2
     - 13.64%
     - 39.85%
     - 35 to 60%
   * - Metal3
     - 15.95%
     - 39.20%
     - 35 to 60%
   * - Metal4
     - 18.94%
     - 41.31%
     - 35 to 60%
   * - Metal5
     - 16.04%
     - 44.96%
     - 35 to 60%
   * - TopMetal1
     - 13.22%
     - 36.98%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%

Thirteen rules broke before fill and only TM2.c after it. The fill took 7 minutes on three threads.

On the top, the density deck that sign-off runs with ``density = true`` found no marker, windowed rules included, with Activ 35.19%, GatPoly 24.52%, Metal1 44.10%, Metal2 38.71%, Metal3 38.86%, Metal4 41.49%, Metal5 43.97%, TopMetal1 37.72% and TopMetal2 44.88%. The top's fill took 11 minutes.

Sign-off's DRC and LVS on the filled layouts (``signoff run ... --only``, own output folders):

.. code-block:: text

   sdl_detector, density on:   FAIL  drc  3 of 4 items passed   rule/TM2.c only
   sdl_detector, density off:  PASS  drc  3 of 3 items passed, 1200 s
                               PASS  lvs  11 of 11 items passed, 456 s
   sdl_top, density on:        FAIL  drc  3 of 4 items passed, 3395 s   rule/metal1_pin_Offgrid only
                               PASS  lvs  11 of 11 items passed, 759 s   partition's run named
   sdl_top, density on:        PASS  drc  3 of 3 items passed, 1572 s  partition's run named

The top's DRC markers are 12,288 of one rule, ``metal1_pin_Offgrid``, at vertices 1 nm off the 5 nm grid (for example 3527.199, 2507.16):

.. code-block:: text

   fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
   (All features are on a drawing grid of 5 nm)' at (3527.20, 2507.16) in sdl_top ...

Every one of them lies inside one of the 20 SRAM instances, on pin shapes of the kit's cell ``RM_IHPSG13_1P_BLDRV``, and the unfilled top GDS has the same shapes.
This run's top configuration did not find the partition's passing DRC and LVS run on the filled partition, which had been written outside ``build/signoff``, so the partition was checked inside with its SRAMs instead of as a signed-off block. The first LVS run failed on that alone (``nothing shows that this macro is clean``). With the partition's report named in the configuration, as ``make signoff`` finds it under ``build/signoff``, LVS passed and DRC passed with the density rules.

Open points
-----------

The filled layouts passed DRC and LVS in runs of those checks alone, but they are not yet the ones that ``make signoff`` judges, because that needs a full run with the fill step in the GDS stage of both levels.
Timing at both levels was closed on parasitics without fill. The partition's Metal2 fill keeps only the kit's 0.43 um from routed wires and its Metal3 fill 0.6 um, where the target could not be met at 1 um, and that coupling is in no timing figure.
Activ clears its minimum by 0.2 to 0.3%, because it can only go where no cell is placed, so a floorplan change that takes that room will bring it under the limit.
