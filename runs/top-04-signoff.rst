Top sign-off and flat timing
============================

The top was built again from synthesis with the fixes of top-03-routed (bank spacing, delayed bank clocks, two repair rounds with the bank input buffers at 0.40 ns) on the partition of det-11-utilization, with ``make route-top`` on four threads.
Its full sign-off (``signoff run signoff/sdl_top.toml -j 6 --record``, 13 minutes) passed, and the project's cross-level checks then ran on the netlists and parasitics that the two sign-off runs wrote.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 6 min
     -
   * - clock tree, repair
     - 4 min
     - 167 hold buffers
   * - global route, repair, diodes
     - 1 min
     - no overflow, 58 hold buffers
   * - detailed route, diodes
     - 28 min
     - no marker
   * - extraction, repair round 1, reroute
     - 28 min
     - 53 bank inputs buffered, 18 hold buffers, 1,085 nets routed again
   * - extraction, repair round 2, reroute
     - 9 min
     - 3 bank inputs buffered, 3 hold buffers, 111 nets routed again
   * - fill, extraction, figures, GDS
     - 2 min
     -

The first reroute spent 21 of its minutes in the router's fourth pass ("guides tiles iteration") on 40 remaining violations, which it cleared.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 236 s
   PASS  lvs          11 of 11 items passed, 643 s
   PASS  drc          3 of 3 items passed, 659 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sdl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-03-routed
     - This run
   * - setup slack, ``func``, slow (ns)
     - -0.040
     - 0.096
   * - hold slack, fast (ns)
     - -0.041
     - 0.063
   * - pins over the slew or capacitance limit
     - 12
     - 0
   * - DRC markers
     - 20
     - 0
   * - clock latency and skew of the top's registers, slow (ns)
     - 
     - 3.599, 0.276
   * - port register skew (ns)
     -
     - 0.124
   * - cells, fill excluded
     - 22,643
     - 22,829
   * - power at the workload (mW)
     - 264.8
     - 265.2

Cross-level checks
------------------

.. code-block:: text

   PASS clk_core latency: 4.069 ns over 15710 sinks, at most 5.10
   PASS clk_core skew: 0.527 ns over 15710 sinks, at most 0.80
   PASS utilization: 52.2% against 52 +- 1%
   PASS channel u_detector0 u_detector1: vertical, 29.76 um, at most 30
   FAIL setup: wns -0.202 ns, tns -0.696 ns, across the boundary -0.202 ns
   flat timing func slow: FAIL

The flat clock tree now passes: the bank clocks no longer lead by 0.4 ns, and the earliest sink is a register of the top.
Flat timing fails at the slow corner on a path that the top's own timing, with the partition as a timing model, passes:

.. code-block:: text

   u_tile_sequencer.cfg_addr[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)     1.180    4.910
   ...
   _24332_/Y (sg13g2_nand3_1)                     0.109 pF  1.522    1.447   10.449
   u_detector0/hold11576/X (sg13g2_dlygate4sd3_1)                   1.288   11.738
   u_detector0/config_data[8]$_DFF_P_/D                                     11.898
   -0.202   slack (VIOLATED)

The top's net reaches the partition's ``cfg_addr`` pin with a slew of 1.52 ns, and the hold buffer that the partition put behind its pin takes 1.29 ns with that slew.
The partition was closed with every input driven as by a ``sg13g2_buf_4``, and its timing model is read at the top with slews that lie far outside that assumption.
In this layout 132 partition inputs had slews over 0.4 ns, up to 1.85 ns (``u_detector1/cfg_wdata[0]``), most of them on the configuration, pixel and scan nets that run from the west and east edges and along the strip.

Every macro pin, partition inputs and outputs as well as bank inputs, now gets a ``sg13g2_buf_4`` beside it when its slew is over 0.40 ns, at global routing and again in each repair round.
On this layout the rule found 148 pins.
The next run is top-05-signoff.
