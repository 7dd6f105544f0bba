Clean make signoff with the transition limit
============================================

.. image:: top-07-signoff.png
   :width: 700

This run is ``make signoff`` in a fresh clone at commit 1d71070, with an empty build folder, started at 15:51 (flow on four threads, each sign-off run on six cores).
It carries the top's 1.0 ns transition limit and the held placement of the repair rounds from top-06-slew-limit.
The top's ``final.def`` is byte for byte that of top-06-slew-limit, so the figures of that run's flat timing stand for this build as well.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - partition, synthesis to GDS and views
     - 16:20
     -
   * - partition sign-off
     - 16:39
     - SIGNOFF PASS, 29 checks, ``record`` 23 of 23
   * - top, synthesis to GDS
     - 17:24
     - 675 and 140 nets rerouted in the repair rounds, no detour
   * - top sign-off
     - 17:37
     - SIGNOFF PASS, 31 checks, ``record`` 24 of 24
   * - scan shift and four-state, routed netlists
     - 18:22
     - pass: four partition chains (802, 802, 802, 799 registers) and five top chains (3,925, 3,925, 3,925, 3,911, 402), no unknown control output after reset
   * - cross-level checks
     - not finished
     - flat timing, flat clock tree, floorplan figures and summed drop passed, and the idle-power simulation was cut off when the machine stopped

Top sign-off
------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  gatesim      14 of 14 items passed, 444 s
   PASS  lvs          11 of 11 items passed, 657 s
   PASS  drc          3 of 3 items passed, 680 s
   PASS  mutants      2 of 2 items passed, 772 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sdl_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func, slow
     - +0.425 ns
     - +0.186 ns
   * - hold, func, fast
     - +0.053 ns
     - +0.064 ns
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all and control
     - 100% and 90%
     - 100% and 100%

Gate-level simulation now includes the saturation and scan-mode tiles that the bench gained after top-05-signoff, and passes at both levels.

Cross-level checks
------------------

.. code-block:: text

   PASS setup: wns 0.010 ns, tns 0.000 ns, across the boundary 0.879 ns
   PASS hold: wns 0.197 ns, tns 0.000 ns, across the boundary 0.744 ns
   flat timing func slow: PASS
   PASS clk_core latency: 4.098 ns over 15710 sinks, at most 5.10
   PASS clk_core skew: 0.553 ns over 15710 sinks, at most 0.80
   PASS utilization: 52.2% against 52 +- 1%
   PASS channel u_detector0 u_detector1: vertical, 29.76 um, at most 30
   PASS VDD sum: 0.259%, at most 3.0
   PASS VSS sum: 0.251%, at most 3.0

Flat timing passes in both modes at both corners, with hold at +0.053 ns at the fast corner in ``func``.
The worst flat setup path is the port path from ``dma_load_tvalid`` (+0.010 ns), whose input delay is referred to the mean clock arrival over the partitions' registers as well. The configuration paths that failed in top-05-signoff have +0.879 ns or more.
Idle power has no figure from this run, because the machine stopped during its netlist simulation. A repeat of this run at commit e864127, which changed only records, gave the same top ``final.def`` and SIGNOFF PASS at both levels, and was stopped during its scan shift step in favour of top-08-port-diodes. Its idle-power step was then run alone on that build (``make CHECK_STAGE=final idle-power``, 23:00 to 23:44):

.. code-block:: text

   idle: cells 5.886 mW, srams 0.012 mW, total 5.898 mW
   busy: cells 188.127 mW, srams 85.298 mW, total 273.425 mW
   PASS idle power: 3.1% of full load in standard cells, at most 15

The kit's density deck and the stricter antenna deck were not run on this build. The stricter deck was run on the GDS of top-06-slew-limit, whose DEF is the same (README, Open items).
