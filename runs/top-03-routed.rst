Top clock tree, first route and sign-off
========================================

The placed top of top-02 was taken through the clock tree, global and detailed routing, one repair of the extracted wires, fill and GDS with ``make route-top``, and then through ``signoff run`` without the function checks (``--only logic,layout,timing``, and ``--only gatesim,drc,lvs,levels,goals,faults,rebuilt`` beside it).
The partitions are read through the views of the routed partition of det-10-routed, and its GDS is merged into the top's.
The flow took 45 minutes on four threads from the floorplan to GDS, 27 of them in detailed routing.

Clock tree
----------

The builder's first tree branched at the south pin, where its balancing delay cells could not be legalized in the 10 um of rows that the channel then had (DPL-0036 on seven cells).
The clock port now ends on one buffer at the root in the gap, and the rows are cut 2 um around the macros (see top-02).

With that tree every register and SRAM clock pin lay between 3.2 and 4.96 ns at the slow corner, 1.76 ns apart:

.. code-block:: text

   u_gate_linker.u_cell      2451  3.934 .. 4.955  mean 4.208
   u_gate_detector0.u_cell     38  3.315 .. 3.410  mean 3.336
   u_clock_root               267  4.025 .. 4.206  mean 4.176

The linker's tree alone spread by 1 ns. Its H-tree over the 3.6 mm by 0.2 mm strip joined some leaf clusters to branches a millimetre away, so one path ran from the root 1.4 mm west and back 2 mm east.
Tighter buffer spacing, level balancing and other clustering settings changed the spread by less than 0.1 ns.
The clock tree stage now builds a binary trunk of buffers along the strip that splits the linker's registers into eight equal lengths, and the builder grows and balances a tree from each tap.

The builder balances each partition by the insertion delay in its view, but it left the partitions' registers 0.4 to 0.6 ns ahead of the linker's.
The stage now puts buffers ahead of each detector's clock gate until the middle of the partition's registers reaches the mean of the top's registers at the slow corner, five to seven buffers each.
Each bank's clock pin joins the register tree on a net that leads its capture registers, as in the partition.

Global routing and repair
-------------------------

Synthesis left one tie cell for all the reset pins of the four banks' capture and core registers, 513 pins across the strip, and the SRAMs' mask and test pins shared tie cells the same way, which broke the slew limit on 939 pins. Global placement is now followed by ``repair_tie_fanout`` (see top-02).

In one global route, a clock leaf net that joined four data registers of ``u_pixel3_feed`` to its valid register, 0.8 mm away, was estimated at 0.9 pF, and its register's clock at 6.87 ns.
Hold repair then strung 16 delay cells in front of that register, and after extraction its setup slack was -2.174 ns, the only setup miss of that run.
A stage's valid, user and last registers now go to the middle of their data registers before legalization.

The strip then routed with no overflow only by sending some nets round the south-west partition along the die's edge, where repair put buffers that could not be legalized. The top's layer adjustments were lowered again, to 0.45 on Metal2, 0.2 on Metal3 and 0.05 above.
That made the detailed route slower, 55 minutes against 41, with no marker left.

After detailed routing, a stage of its own reads the extracted wires, splits any clock net over the fanout limit evenly across new buffers, repairs slew and capacitance, and routes the changed nets again.
On the previous layout it found 7 slew, 15 capacitance and 2 fanout misses, one of them a branch buffer of the linker trunk driving 16 loads.

Sign-off
--------

The layout, logic and timing checks passed except ``slack`` and ``electrical``, and the deck run failed ``drc``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.039662 ns (at least 0), u_linker.u_dma.flight_valid[1]$_DFF_PN0_/Q to u_linker.u_banks.g_bank[0].u_sram.u_macro/A_ADDR[0]; 1 of 7024 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.040839 ns (at least 0), u_candidate3_slice.skid_data[14]$_DFF_P_/Q to u_reset_control.detector_rst_n[2]$_DFF_PN0_/SCD; 8 of 7017 endpoints miss
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_linker.u_banks.g_bank[3].u_sram.u_macro/A_DIN[48] 0.6971 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst _23893_/Y 342.4 fF (at most 300)
   fail rule/NBL.c: 8 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (949.76, 1392.49) in sdl_top ...
   fail rule/NBL.d: 8 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' ...
   fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...
   PASS  lvs          11 of 11 items passed, 933 s
   PASS  gatesim      14 of 14 items passed, 590 s

The flow's own final report gave the same setup and hold figures to the picosecond, so the misses come from the layout and not from a difference in analysis.

Diagnosis
---------

The DRC markers lie at x = 949.76 and 2,849.60 um, the two places where banks 0 and 1 and banks 2 and 3 abutted.
The banks' n-buried layer and n-well reach their edges, so two abutted banks leave too little p-well between them.

The four banks share their write data and masks, so each such bit is one net along the whole 3.5 mm row, and the repair stage's buffers left some bank pins at the far end of a chain of small buffers.
Routing the repaired nets again moved neighbouring nets, and a second extraction found new slew misses at other bank pins (38 before a second round of repair, 16 pins up to 1.91 ns).
The setup miss is the DMA unit's write enable and address into bank 0, the bank farthest west, which was clocked 0.28 ns ahead of its capture registers and so took that time from its inputs. Bank 1 was 0.41 ns ahead, and with it the flat clock skew at the slow corner was 0.866 ns (earliest sink bank 1's clock pin at 3.059 ns, latest a register of ``u_detector0`` at 3.925 ns).
The hold misses are scan paths at the fast corner, left by the repair with a margin of 0.03 ns.

Fixes
-----

The banks of each pair are placed 4.8 um apart.
The clock tree stage puts delay buffers in front of a bank's clock pin for as long as it stays 0.05 ns ahead of its capture registers.
The repair on the extracted wires runs twice (stages ``repair`` and ``eco``), with margins of 0.05 ns for setup, 0.06 ns for hold, 20% for slew and 10% for capacitance, and each round gives a buffer of its own to every bank input whose extracted slew is over 0.40 ns.

On the same placed database, the two rounds without the bank input buffers and then one with them (at 0.45 ns) gave:

.. list-table::
   :header-rows: 1

   * - Figure, final extraction
     - First route
     - Two rounds
     - With bank input buffers
   * - setup, slow (ns)
     - -0.040
     - 0.240
     - 0.019
   * - hold, fast (ns)
     - -0.041
     - 0.067
     - 0.041
   * - bank input pins over the slew limit
     - 5
     - 4
     - 1
   * - pins over the capacitance limit
     - 7
     - 1
     - 0

The worst setup path after the bank input buffers is the DMA unit's write enable into bank 1, whose clock was then still 0.37 ns ahead; the delayed bank clocks come with the next full run.
Scan shift through all five chains of the routed top now passes, after the stitch step renames the partition's scan-out net where it kept the port's name, and the four-state simulation of the routed top's netlist passes.
Flat timing on this layout gave the top's own misses and nothing worse inside the partitions (setup across the boundary 1.057 ns at the slow corner, hold 0.248 ns at the fast one), and the summed drop was 0.28% on VDD and 0.30% on VSS.
