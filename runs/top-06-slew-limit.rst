Transition limit and held placement in the repair rounds
=======================================================

.. image:: top-06-slew-limit.png
   :width: 700

This run follows top-05-signoff in the same clone, with the top's flow rerun from scan insertion at commit b3c65a2 and from the first repair round at commit 2e52a5b, on four threads.
The partition is the one of top-05-signoff.

Cause
-----

Under the kit's transition limit of 2.5 ns, the top of top-05-signoff had 344 drivers over 1.0 ns at the slow corner, up to 1.98 ns.
Three of them lay on the path that failed flat timing (``cfg_addr[0]`` driving 0.228 pF at 1.17 ns, then a ``nand2_1`` and a ``nand3_1`` at 1.30 and 1.32 ns), and the register that missed the capacitance limit drove its net at 1.91 ns.
The flow now holds every top net to 1.0 ns (``flow/top/design_rules.tcl``, read with the SDC by every stage). Sign-off still judges the kit's limits.

The first build with the limit inserted 174 buffers at the resize stage and reached global routing with +0.085 ns setup, but came out of the repair rounds at -0.327 ns.
Legalizing around the first round's 21 buffers and 43 resized cells had moved their neighbours, so 2,441 nets lost their wires. The incremental global route found the linker strip full beside the gap and sent 19 of them around the partitions.

.. code-block:: text

   net       wire (um)   pins' half perimeter (um)
   net6619     9,800       663
   net7224     9,620       681
   net8464     5,647       917

``net7224`` carried 1.48 pF where the routed design had 0.17 pF, and slews reached 10.25 ns.
Smaller global-route reserves in the rounds (Metal2 0.3, Metal3 and Metal5 near 0) made it worse, with 68 nets detoured, and that run was stopped.

Fix
---

In the top's repair rounds, every cell that kept its place and master is locked during legalization, apart from cells within 10 um of a changed cell in its row (``eco_hold_placement``, ``eco_hold_reach``).
The first try locked every unchanged cell and stopped at DPL-0033: a port register, which the flow places FIRM, was resized in place and grew into a locked tie cell.
Nets of resized cells are now rerouted as well as those of moved and new ones.
Each round reports nets whose guides span more than twice their pins plus 100 um. Applied to the detoured round's database it counts 19, and on the first global route 0.
The partition's rounds are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-05-signoff
     - This run
   * - nets rerouted, first and second round
     - not recorded
     - 675 and 140
   * - detoured nets
     - not counted
     - 0 and 0
   * - setup, sign-off, slow
     - +0.090 ns
     - +0.186 ns
   * - hold, sign-off, fast
     - +0.046 ns
     - +0.064 ns
   * - pins over capacitance
     - 1 (303.3 fF)
     - 0
   * - flat setup, func slow
     - -0.045 ns
     - +0.010 ns
   * - flat setup across the boundary, func slow
     - -0.045 ns
     - +0.879 ns
   * - flat clock, slow
     - 4.098 ns, skew 0.530 ns
     - 4.098 ns, skew 0.553 ns
   * - cell area
     - 405,836 um2
     - 414,824 um2
   * - wire length
     - 1.837 m
     - 1.913 m

Sign-off of the top (``signoff run signoff/sdl_top.toml --record``, own output folder) passed every check but ``electrical``, whose only failure was the pending row for the capacitance miss, which nothing failed any more. The record was written from this build.
Flat timing passes in both modes at both corners. Its worst path at the slow corner is the port path from ``dma_load_tvalid`` to ``u_dma_load_port.s_ready`` (+0.010 ns), 0.176 ns worse than at the top alone, because the port delays are referred to the mean clock arrival, which flat timing takes over the partitions' registers as well.
The configuration paths into the partitions now have 0.879 ns or more.

After the rounds, 22 pins are still over the flow's 1.0 ns (the worst is 1.61 ns), at buffers and diodes beside the partitions' pins and at the partitions' ``det_error[0]`` outputs, whose drivers are inside the partition.
Scan shift, four-state and the other cross-level checks were not run on this build. They are part of the next clean ``make signoff``.
