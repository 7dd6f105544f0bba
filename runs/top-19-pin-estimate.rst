Macro pins buffered from the global route's estimate
====================================================

This is a build of the top at commit e27a8e6's RTL with two flow changes, from the clock tree database of run top-18-load-end, on four threads: the global route stage buffers macro pins from 0.22 ns on its slew estimate in place of 0.40 ns, and the repair rounds route with no global-route adjustment.
The partition is that of run top-18-load-end (the filled GDS of release 1.1).

Run top-18-load-end showed that the global route's estimate reads macro pin slews at a median 0.56 of their extracted value. The global route stage therefore buffered 95 macro pins, and the first repair round another 214, whose nets it routed again and partly sent around the linker strip.
With the threshold at 0.22 ns (0.40 ns times 0.56), the global route stage buffered 374 pins with no overflow and the same timing as before. The rounds then found few pins over 0.40 ns, routed fewer nets again and detoured none.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-18-load-end
     - no adjustment in the rounds alone
     - this build
   * - macro pins buffered at the global route
     - 95
     - 95
     - 374
   * - setup at the global route (ns)
     - +0.052
     - +0.052
     - +0.053
   * - detailed route iterations, markers
     - 44, 0
     - 44, 0
     - 26, 0
   * - first round: macro pins, nets routed again, detoured
     - 214, 759, 22
     - 214, 759, 4
     - 48, 453, 0
   * - second round: macro pins, nets routed again, detoured
     - 21, 214, 15
     - 22, 148, 3
     - 19, 93, 0
   * - setup, final stage (ns)
     - -0.405
     - +0.220
     - +0.246
   * - hold at the fast corner, final stage (ns)
     - +0.072
     - +0.062
     - +0.065
   * - worst slew, final stage (ns)
     - 4.16
     - 2.79
     - under 1.0
   * - cell area (um2)
     - 415,042
     - 414,870
     - 416,183

The final stage reported no pin over the flow's 1.0 ns transition limit. Both changes are in the flow from the commit that adds this record.
Sign-off and cross-level checks
-------------------------------

The build was joined with the partition and the partition's sign-off of run top-18-load-end, streamed and filled as the flow does (fill on four threads), and the top's sign-off was run at the release bars on twelve cores.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 87 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  drc          3 of 3 items passed, 1982 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sdl_top: 31 passed; not applicable: frozen, rebuilt, faults

The recorded figures passed without renewal: setup +0.246 ns against the recorded 0.414 ns (within 0.174 ns) and wire length 1.901 m against 1.913 m.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sdl_top``
   * - setup, slow corner
     - +0.246 ns
   * - hold, fast corner
     - +0.065 ns
   * - standard cell area
     - 416,183 um2
   * - clock latency and skew (sign-off)
     - 3.522 and 0.269 ns
   * - timed and excepted endpoints
     - 14,574 and 1,188
   * - power at the workload (sign-off)
     - 265.34 mW
   * - filled GDS
     - MD5 ``482e8cca...``

The cross-level scripts were run on this build from their make targets.
Flat timing passed in both modes at both corners: func slow setup +0.246 ns (+0.640 ns across the boundary) and hold +0.151 ns, func fast hold +0.047 ns, shift slow 5.238 and 0.253 ns, shift fast 7.438 and 0.065 ns.
With the filled GDS's fill joined to ground (+4.7% of the top's wire capacitance), func slow setup was +0.083 ns, and every mode and corner passed.
The flat clock tree had 3.920 ns of insertion and 0.438 ns of skew at the slow corner, 1.709 and 0.212 ns at the fast. Utilization was 52.3% with both channels at 29.76 um, and the summed drop 0.269% (VDD) and 0.255% (VSS).
Idle power was 3.0% of full load (5.617 mW idle against 187.966 mW busy, standard cells).
``.ci/run`` in a fresh clone at 0a3e4d2 with an empty HOME, with the lock as the checkout has it, passed its 10 checks.

Not run on this build: the scan shift and four-state simulations of its routed netlists, the hand-off views and the kit's extra DRC rules. It is not one clean ``make signoff``, which the main line still needs.
