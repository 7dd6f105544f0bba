Diodes at the blocks' pins: clean make signoff
==============================================

This run is ``make signoff`` in a fresh clone at commit 1a997b3, with an empty build folder and the whole locked set copied beside the clone, started at 05:09 (flow on four threads, both sign-off runs at the release bars).
Against release 1.2 its flow gives every input pin of a partition or an SRAM, and every gate that one drives, a diode of its own or one of its net within reach, before the first global route, after the global route's repair and in each repair round, and ``make signoff`` runs the strict antenna check of the top's GDS.
The partition's filled GDS is byte for byte that of releases 1.0 to 1.2 (MD5 ``3d7e0673...``). The top's filled GDS has MD5 ``fa3aec5f...``.

.. image:: top-22-block-diodes.png
   :width: 700

Diodes
------

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Diodes at the blocks' pins
     - Macro pin buffers
   * - global route, before the first route
     - 906 (360 in release 1.2, at the partitions alone)
     - 
   * - global route, after repair
     - 385, one for each new macro pin buffer
     - 385
   * - first repair round
     - 42
     - 42
   * - second repair round
     - 16
     - 16

The final layout holds 1,587 ``sg13g2_antennanp``, against 582 in release 1.2, and 421,489 um2 of standard cells against 416,183.
Legalization put the diodes of 683 places beyond reach of them (10 um of a gate's outline, 20 um of a pin), every one of which has a diode of its own (``build/sdl_top/reports/eco.macro_pins.txt``): a place gets one diode only, since a second lands no nearer in rows that are full.
The first detailed route left one antenna violation for ``repair_antennas``, against 20 in release 1.2's build (run top-21-strict-antenna).

The first global route took the 1.37 mm wire from the ``clk_core`` pin to the clock root on Metal2 in place of Metal4, which put 0.31 ns more insertion delay on every register in the global route's estimate (4.003 against 3.685 ns at the slow corner). Once extracted the flat insertion delay at the slow corner is 3.961 ns, against 3.920 ns in release 1.2. The cause of the layer change was not traced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off, release bars
     - SIGNOFF PASS, 30 checks, ``record`` 23 of 23
   * - top, flow's final report
     - setup +0.260 ns (slow), hold +0.062 ns (fast); 16 pins over the flow's 1.0 ns transition limit, up to 2.37 ns at ``wire14039/X``
   * - strict antenna check of the top's filled GDS
     - pass: no marker (1,190 s on four threads, run beside the top's sign-off on the same GDS)
   * - top sign-off, release bars
     - SIGNOFF FAIL: 30 checks passed, ``record`` 24 of 24 and DRC with density (2,350 s) among them; ``electrical`` fails, since ``wire14039/X`` drives 366.9 fF at the slow corner and 328.7 fF at the typical one, against 300 fF
   * - scan shift and four-state of the routed netlists
     - pass: four partition chains (802, 802, 802, 799 registers) and five top chains (3,925, 3,925, 3,925, 3,910, 402), no unknown output after reset at RTL, synthesized and routed level; the top's scan shift took 2,647 s of simulation beside the top's sign-off
   * - cross-level checks and the strict antenna check in ``make signoff``
     - flat timing passed in both modes at both corners: func slow setup +0.270 ns (+0.566 ns across the boundary) and hold +0.151 ns, func fast hold +0.047 ns; with the judged GDS's fill joined to ground, func slow setup +0.135 ns. The flat clock tree (3.961 ns of insertion and 0.455 ns of skew at the slow corner, 1.733 and 0.225 at the fast), utilization (52.3%), both channels (29.76 um) and the summed drop (VDD 0.269%, VSS 0.257%) passed, and the strict antenna check again gave no marker (1,146 s). Idle power passed: 3.0% of full load in standard cells (5.608 mW idle against 187.948 mW busy); its netlist simulation took 2,455 s.

``wire14039`` is a ``sg13g2_buf_1`` that the second repair round's ``repair_design`` put on ``pixel0_feed_data[11]``, between the pixel feed register and the partition's input. Repair in the rounds sizes and buffers from the wire-load model, since it has no wire estimate there (EST-0027), so it chose the smallest buffer for a wire that the reroute then made long. The rounds run no check after their own repair, and the final stage repairs nothing, so the miss reached sign-off.
The fix is a last stage on the routed top that resizes drivers on the extracted wires (run top-23-driver-sizing).

``make signoff`` ended at 10:54 with exit status 2 and ``make signoff: failed: signoff-top scan-shift four-state``, the step whose one failed target was the top's sign-off. Every other step, ``crosslevel antenna-strict-top`` among them, passed.
