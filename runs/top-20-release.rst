Release 1.2: one clean make signoff of the main line
====================================================

This run is ``make signoff`` in a fresh clone at commit a9b4925, with an empty build folder and the whole locked set copied beside the clone, started at 02:07 (flow on four threads, both sign-off runs at the release bars).
Its inputs are those of run top-18-load-end (the RTL of e27a8e6) with the two flow changes of run top-19-pin-estimate: the global route stage buffers macro pins from 0.22 ns on its slew estimate, and the repair rounds route with no global-route adjustment.
The partition's filled GDS is byte for byte that of releases 1.1 and 1.0 (MD5 ``3d7e0673...``). The top's clock tree and detailed route databases are byte for byte those of run top-19-pin-estimate, and so is its filled GDS (MD5 ``482e8cca...``).

.. image:: top-20-release.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - partition, synthesis to filled GDS and views
     - 02:32
     -
   * - partition sign-off, release bars
     - 02:43
     - SIGNOFF PASS, 30 checks, ``record`` 23 of 23
   * - top, synthesis to filled GDS
     - 04:02
     - 374 macro pins buffered at the global route; repair rounds of 48 and 19 macro pins, 453 and 93 nets routed again, no detoured net; no pin over the flow's 1.0 ns transition limit
   * - top sign-off, release bars
     - 04:30
     - SIGNOFF PASS, 31 checks, ``record`` 24 of 24, DRC with density 1,639 s
   * - scan shift and four-state, routed netlists
     - 04:36
     - pass: four partition chains (802, 802, 802, 799 registers) and five top chains (3,925, 3,925, 3,925, 3,910, 402), no unknown output after reset at RTL, synthesized and routed level
   * - cross-level checks
     - 05:28
     - flat timing with and without the fill in both modes at both corners, flat clock tree, floorplan figures, summed drop and idle power passed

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
     - +0.246 ns
   * - hold, fast corner
     - +0.047 ns
     - +0.065 ns
   * - standard cell area
     - 521,950 um2
     - 416,183 um2
   * - die area
     - 1,920,905 um2
     - 10,084,217 um2
   * - clock latency and skew (sign-off)
     - 1.404 and 0.187 ns
     - 3.522 and 0.269 ns
   * - timed and excepted endpoints
     - 16,391 and 0
     - 14,574 and 1,188
   * - power at the workload (sign-off)
     - 57.72 mW
     - 265.34 mW
   * - bench, main
     - 10 of 10 items
     - 11 of 11 items, tile 200,731 cycles, candidate interval 3.0
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, overall and control
     - 96.7% and 90%
     - 100% and 100%

Flat timing gave func slow setup +0.246 ns (+0.640 ns across the boundary) and hold +0.151 ns, func fast hold +0.047 ns, shift slow 5.238 and 0.253 ns, shift fast 7.438 and 0.065 ns.
With the judged GDS's fill joined to ground in the extraction (+11.7% of wire capacitance in the partition, +4.7% in the top), func slow setup was +0.083 ns and func fast hold +0.067 ns, and every mode and corner passed.
The flat clock tree had 3.920 ns of insertion and 0.438 ns of skew at the slow corner, 1.709 and 0.212 at the fast. Utilization was 52.3%, both channels 29.76 um, the summed drop 0.269% (VDD) and 0.255% (VSS), and idle power 3.0% of full load (5.617 mW idle against 187.966 mW busy, standard cells).

Against release 1.1 the top has 829 um2 more cell area, setup +0.246 in place of +0.411 ns, and the same hold (+0.065 ns). The 0.25 ns of setup that the repair rounds keep for the fill was not kept in full, and with the fill joined to ground the setup slack is +0.083 ns, against +0.279 ns in release 1.1.
91 port gates of the top have no diode within 10 um of their outline at the final stage (``eco.port_gates.txt``), the nearest diode of their net 10.08 to 346.62 um away and none on the reset input's wire buffer net, and both ``check_antennas`` and the kit's antenna deck in sign-off pass.

Recorded figures
----------------

The partition's and the top's recorded figures (``runs/signoff.csv``) were renewed with ``signoff run --record`` at the working bars, on a copy of this build's partition and on the top build of run top-19-pin-estimate, whose filled GDS, routed database and netlist this run reproduced byte for byte, and its parasitics but for the date line of each SPEF.
Every recorded figure of both levels equals this run's sign-off figure to the six digits that the file keeps. The renewal moved the partition's bench figures to the new tile time (200,731 cycles) and its cell area and wire length to those of its present layout, and the top's setup slack from 0.414 to 0.246 ns.

Hand-off
--------

``make handoff`` on this build, after the run, gave 21 of 21 view checks passed (the LEF, Liberty at three corners, SPEF at three corners, netlists and SDC of both levels).
The top's abstract carries antenna areas on 286 of its 304 signal pins (gate or diffusion on 179 inputs, diffusion on 107 outputs), and its check names the 18 unconnected pins that have none (``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``). The partition's abstract carries them on 88 of its 90 pins.
``make integration-tables`` on this build gave the committed tables unchanged.
After tagging, ``.ci/run`` in a fresh clone at ``v1.2`` (commit 6909017) with an empty HOME and the whole locked set passed its 10 checks (lock, function checks of both levels, partition flow to global placement with the floorplan check and its bad input, the antenna diode case and its bad input, synthesis and early sign-off of the top, early sign-off of the partition).

What stays open
---------------

The kit's extra rules with density, run as ``make drc-extra-top`` runs them (``--only drc`` with ``extra_rules = true``) on the same filled GDS of the top (equal MD5), after the top's sign-off: 862 rules, no marker (1,497 s).
The port gates without a diode within 10 um and the other open items are in the README.
