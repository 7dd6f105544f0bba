Fill margin: the top's repair rounds to 0.25 ns, with fill timing in make signoff
==================================================================================

This run is ``make signoff`` in a fresh clone at commit 67b93e7, with an empty build folder, started at 10:53 beside run top-12-release and ended at 13:43.
Its one change to the flow is a setup margin of 0.25 ns in place of 0.05 in the top's repair rounds, against the fill's upper-bound setup loss of 0.168 ns (run top-11-fill-timing). It also runs ``make fill-timing`` in ``make crosslevel``.

.. image:: top-13-fill-margin.png
   :width: 700

.. code-block:: text

   SIGNOFF PASS sdl_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       23 of 24 items passed, 0 s
   SIGNOFF FAIL sdl_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   make signoff: failed: signoff-top scan-shift four-state

The partition is byte for byte that of top-12-release. The top's sign-off failed only on its record: setup slack 0.41401 ns against 0.18604 recorded, which the margin moved by more than 2% of the period.
That was foreseeable and should have been renewed before the run. It was renewed from this build (``--record --only slack``, setup 0.414005 and hold 0.069257 ns), and the top's full sign-off of this layout was run again at the release bars from 14:51 to 15:39. It gave ``SIGNOFF PASS sdl_top: 31 passed`` with ``record`` 24 of 24. This run is still not a clean pass as a whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12-release
     - This run
   * - top setup, slow corner (sign-off)
     - +0.152 ns
     - +0.414 ns
   * - top hold, fast corner (sign-off)
     - +0.068 ns
     - +0.069 ns
   * - top standard cell area
     - 415,187 um2
     - 415,160 um2
   * - nets rerouted in the repair rounds, detours
     - 724 and 125, none
     - 728 and 114, none
   * - flat func slow setup, without fill
     - +0.152 ns
     - +0.414 ns
   * - flat func slow setup, fill joined to ground
     - -0.016 ns
     - **+0.273 ns**
   * - flat func fast hold, fill joined to ground
     - +0.062 ns
     - +0.063 ns

Every cross-level step passed: flat timing in both modes at both corners with and without the fill, the flat clock tree (3.909 and 0.536 ns slow, 1.688 and 0.278 ns fast), utilization 52.3%, both channels 29.76 um, the summed drop (VDD 0.219%, VSS 0.266%) and idle power (3.1%).
The fill added 11.7% of wire capacitance in the partition and 4.6% in the top, as on the release layout.
The scan shift and four-state simulations of the routed netlists passed.
