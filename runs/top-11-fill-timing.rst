Fill timing, extra DRC rules and SRAM antenna ratios on the closure build
=========================================================================

These are measurements on the build of run top-10-closure (commit 1673297), made after it, with the scripts of commit 67b93e7 (``make fill-timing``, on the main line after release 1.0) run from a checkout whose ``build/`` links that build.
They judge the layout that top-10-closure signed off, which is byte for byte the layout of release 1.0 (run top-12-release). None of them changed it.

Fill and timing
---------------

The fill is drawn in the GDS after extraction, so sign-off times both levels without it.
``make fill-timing`` reads the fill of each level's judged ``final.gds`` (``scripts/fill_boxes.py``), adds it to a copy of the routed database as metal of one special ground net, and extracts that copy with the flow's extraction rules, once with the fill and once without (``scripts/fill_extract.tcl``).
``scripts/fill_parasitics.py`` checks that the extraction without fill equals the sign-off run's parasitics net by net, so that the fill is the only difference, and writes the extraction with fill under each corner's capacitance unit (1.12 slow, 0.88 fast), as the sign-off run scales its own.
Flat timing (``scripts/flat_timing.tcl``, as in ``make flat-timing``) then runs on the filled parasitics of the top and of all four partitions.
Fill joined to ground couples more than floating fill, so these figures are an upper bound of the fill's effect, not its value. The extractor has no model of floating metal.

.. list-table::
   :header-rows: 1

   * - Level
     - Fill boxes
     - Wire capacitance without fill
     - With fill joined to ground
   * - ``sdl_detector``
     - 487,562 (Metal1 to TopMetal1)
     - 194.857 pF
     - 217.583 pF (+11.7%)
   * - ``sdl_top``, partitions' fill included
     - 2,437,627 (Metal1 to TopMetal2)
     - 353.633 pF
     - 369.956 pF (+4.6%)

The partition's +11.7% agrees with the earlier estimate from its layout and the extraction rules (2.2% beside the wires and 9.7% above and below, run top-10-closure, Fill and timing).

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Without fill (top-10-closure)
     - With fill joined to ground
   * - func slow, setup
     - +0.152 ns (boundary +1.148)
     - **-0.016 ns**, one endpoint, TNS -0.016 ns (boundary +1.101)
   * - func slow, hold
     - +0.151 ns
     - +0.204 ns
   * - func fast, setup and hold
     - +2.603 and +0.047 ns
     - +2.555 and +0.062 ns
   * - shift slow, setup and hold
     - +4.746 and +0.284 ns
     - +4.709 and +0.289 ns
   * - shift fast, setup and hold
     - +7.295 and +0.068 ns
     - +7.283 and +0.062 ns

The failing endpoint is the top's worst path without fill, from ``u_linker.u_banks.core_data[3]`` to ``u_linker.u_select.nearest_word[61]``, 30 cells inside the linker.
With fill its data path is 0.166 ns longer (7.730 to 7.896 ns), and the launch and capture clocks each arrive about 80 ps later, which nearly cancels.
Under fill joined to ground, 6 endpoints of func slow have less than 0.05 ns and 46 less than 0.25 ns; without fill none has less than 0.15 ns and 10 less than 0.25 ns.
Hold improves at the slow corner and moves by at most 15 ps at the fast corner, where it stays positive.

The cause is a setup margin of 0.05 ns in the top's repair rounds, which left the top's worst path 0.152 ns from the period with no allowance for the fill.
Commit 67b93e7, after release 1.0, raises that margin to 0.25 ns, which works on the 10 endpoints under it, and makes ``make fill-timing`` part of ``make crosslevel``, so that a clean run fails on a fill-induced miss.
There, ``make crosslevel-bad-fill`` runs the fill reader on the partition's GDS before fill, where it fails with "has no fill".

The top's extra DRC rules
-------------------------

``signoff run`` on a copy of the top's configuration with ``extra_rules = true``, ``--only drc`` with its own ``--out``, on the top-10-closure layout (as ``make drc-extra-top`` does), 09:29 to 09:58:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1757 s
           note: black boxes, not checked inside: sdl_detector (passed in build/signoff/sdl_detector/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The deck item reads "ran 862 KLayout rules, density", with the six extra rule decks among them. ``make signoff`` runs the main rules and density only.

SRAM inputs and the antenna check
---------------------------------

``check_antennas -net NET -verbose`` of OpenROAD on the top's ``final.odb``, for each of the 1,136 nets into the inputs of the four linker SRAMs.
The largest cumulative area ratio on Metal1 to Metal4 is 426.0 (bank 1, ``A_DIN[25]``, Metal4), and on Metal5 558.9 (bank 3, ``A_DIN[41]``); each of those gates is joined to driver diffusion at that layer, so its limit is 14,136 or more, and no pin is over its limit.
This is the flow's own checker with the SRAMs' antenna data, and not the stricter reading of the kit's deck that found two bank 1 gates at 208.7 and 206.9 on the layout of top-07-signoff. Whether the checker joins a diode only through the layers up to the one it judges was not established here, so those two gates stay listed as not measured again.
