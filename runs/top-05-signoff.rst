Clean make signoff with buffered macro pins
===========================================

.. image:: top-05-signoff.png
   :width: 700

This run is ``make signoff`` in a fresh clone at commit f8aeb70, with an empty build folder, from 09:18 to 11:20 (flow on four threads, each sign-off run on six cores).
It follows top-04-signoff with a ``sg13g2_buf_4`` beside every macro pin whose slew is over 0.40 ns, at global routing and in both repair rounds.
A build of the top at the same commit in the working checkout gave the same ``final.def`` byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - partition, synthesis to GDS and views
     - 23 min
     -
   * - partition sign-off
     - 20 min
     - SIGNOFF PASS, 29 checks, ``record`` 23 of 23 against det-11-utilization
   * - top, synthesis to GDS
     - 61 min
     - 253 macro pins buffered (165, 66 and 22 in the three stages), 244 hold buffers
   * - top sign-off
     - 13 min
     - SIGNOFF FAIL on ``electrical`` and ``record``
   * - scan shift and four-state, routed netlists
     - 19 min
     - pass
   * - cross-level checks
     - 
     - flat timing fails at the slow corner

The cross-level step stopped at the first failing flat timing run, so its other checks were run afterwards in the same clone (``make -k crosslevel``); ``make signoff`` now keeps going within a step.

Top sign-off
------------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 94 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pixel2_feed.out_data[4]$_DFF_P_/Q 303.3 fF (at most 300)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sdl_top: run once with --record, and commit it
   SIGNOFF FAIL sdl_top (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

Every other check passed: setup +0.090 ns at the slow corner, hold +0.046 ns at the fast one, DRC and LVS clean, coverage 99.6% of lines and 99.2% of branches, mutants 100% and 95% in control logic.
The capacitance miss is a register of the pixel stage of ``u_detector2`` driving its stream 1 mm along the south channel. The second repair round saw it under its 10% margin, and its reroute took it 1% over the limit.
The record was then written from this build (``signoff run signoff/sdl_top.toml --record``) and committed.

Cross-level checks
------------------

.. code-block:: text

   FAIL setup: wns -0.045 ns, tns -0.057 ns, across the boundary -0.045 ns
   flat timing func slow: FAIL
   PASS clk_core latency: 4.098 ns over 15710 sinks, at most 5.10
   PASS clk_core skew: 0.530 ns over 15710 sinks, at most 0.80
   PASS utilization: 52.2% against 52 +- 1%
   PASS VDD sum: 0.226%, at most 3.0
   PASS VSS sum: 0.250%, at most 3.0

Flat timing passes at the fast corner and in ``shift``, and misses by 45 ps at the slow corner on two paths, both from the tile sequencer's ``cfg_addr[0]`` into ``u_detector0``'s configuration registers.
The pin buffer took the partition's hold buffer behind ``cfg_addr`` from 1.29 to 0.77 ns, which recovered 0.16 ns.
The rest is on the top's side: the path reaches the partition's pin 7.08 ns after its launch clock, through a ``nand2_1`` and a ``nand3_1`` each driving about 0.1 pF, where the partition's budget leaves 30% of the period (2.61 ns) outside it.
The top's own timing, with the partition as a timing model, passes this path, so the top's repair never sees it.

The next changes are a third repair round for the capacitance miss, and a top-side constraint that holds paths into the partitions' pins to their budgets, so that repair works on them.
