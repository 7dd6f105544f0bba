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
When this record was written, the top's sign-off of this build was running, and its record renewal and the cross-level checks were still to come.
