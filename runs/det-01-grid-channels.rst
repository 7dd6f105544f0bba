Detector power grid: Metal5 straps parallel to the rails
========================================================

The first grid of the detector partition had Metal1 rails, Metal5 straps and TopMetal1 straps, with connections from Metal1 to TopMetal1 and from Metal5 to TopMetal1.
The run stopped in the power grid stage:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 283.2800) - (1703.5200, 298.8400) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (7.6800, 313.5200) - (1703.5200, 329.0800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally in this kit, the same way as the rails, so no via can join the two.
pdngen treats the rails between Metal5 straps as channels without a connection to the layer above and could not repair 34 of them.
Sparse vertical Metal4 straps were added to the core grid and connected to both Metal1 and Metal5.
The grid then built without a warning, and the SRAM grid was unchanged.

.. list-table::
   :header-rows: 1

   * - Core grid
     - Power grid stage
   * - Metal1, Metal5, TopMetal1
     - stopped, 34 channels (PDN-0179)
   * - Metal1, Metal4 every 60 um, Metal5, TopMetal1
     - built, no warning

Nothing after the power grid ran in the failed run.
