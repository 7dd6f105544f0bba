Release 1.0: one clean make signoff
===================================

This run is ``make signoff`` in a fresh clone at commit 4008a8d, with an empty build folder, started at 09:20 (flow on four threads, each sign-off run on six cores, both sign-off runs at the release bars).
Its inputs are those of run top-10-closure with the renewed record of the top's excepted endpoints. It ended at 12:39 with ``make signoff: every step passed`` and exit status 0.
The filled GDS of both levels is byte for byte that of top-10-closure (MD5 ``3d7e0673...`` for the partition and ``0e3c7bdf...`` for the top), so the layout pictures of that run show this one.

.. image:: top-10-closure.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - partition, synthesis to filled GDS and views
     - 09:45
     -
   * - partition sign-off, release bars
     - 10:03
     - SIGNOFF PASS, 30 checks, ``record`` 23 of 23
   * - top, synthesis to filled GDS
     - 11:26
     -
   * - top sign-off, release bars
     - 11:58
     - SIGNOFF PASS, 31 checks, ``record`` 24 of 24, DRC with density 1,879 s
   * - scan shift and four-state, routed netlists
     - 11:58
     - pass: four partition chains (802, 802, 802, 799 registers) and five top chains (3,925, 3,925, 3,925, 3,911, 402), no unknown output after reset at RTL, synthesized and routed level
   * - cross-level checks
     - 12:39
     - flat timing in both modes at both corners, flat clock tree, floorplan figures, summed drop and idle power passed

.. code-block:: text

   SIGNOFF PASS sdl_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sdl_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: every step passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sdl_detector``
     - ``sdl_top``
   * - setup, slow corner
     - +1.316 ns
     - +0.152 ns
   * - hold, fast corner
     - +0.047 ns
     - +0.068 ns
   * - standard cell area
     - 521,950 um2
     - 415,187 um2
   * - die area
     - 1,920,905 um2
     - 10,084,217 um2
   * - clock latency and skew (sign-off)
     - 1.404 and 0.187 ns
     - 3.505 and 0.356 ns
   * - timed and excepted endpoints
     - 16,391 and 0
     - 14,579 and 1,188
   * - bench, main
     - 10 of 10 items
     - 11 of 11 items, tile 200,764 cycles, candidate interval 3.0

Flat timing gave func slow setup +0.152 ns (+1.148 across the boundary) and hold +0.151 ns, func fast hold +0.047 ns, shift slow 4.746 and 0.284 ns, shift fast 7.295 and 0.068 ns.
The flat clock tree had 3.910 ns of insertion and 0.533 ns of skew at the slow corner, 1.688 and 0.277 at the fast. Utilization was 52.3%, both channels 29.76 um, the summed drop 0.218% (VDD) and 0.266% (VSS), and idle power 3.1% of full load.

Hand-off
--------

``make handoff`` on this build gave 21 of 21 view checks passed (the LEF, Liberty at three corners, SPEF at three corners, netlists and SDC of both levels), with the flat timing reports and the idle-power result copied from the runs above.
After tagging, ``.ci/run`` in a fresh clone at ``v1.0`` (commit ce6487f) with an empty HOME passed its 8 checks (lock, function checks of both levels, partition flow to global placement with the floorplan check and its bad input, early sign-off of both levels).

What stays open
---------------

Measured on this layout after the run (top-11-fill-timing): with the fill joined to ground in the extraction, func slow setup falls to -0.016 ns at one endpoint. That is an upper bound of the fill's coupling, and the fix (a 0.25 ns setup margin in the top's repair rounds) comes after this release.
The top's DRC with the kit's extra rules passed on this layout (1,757 s). Every other open item is in the README.
