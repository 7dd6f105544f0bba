Interface
=========

Ischia-SDL is seen from outside as four pixel streams, two DMA streams, an APB slave and a scan port.
This page gives what is observed at those ports and in the registers, with enough detail to verify the design against it.
Internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 115 MHz (period 8.695 ns). Clocks the pixel, DMA and scan ports.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer.
   * - ``apb_pclk``
     - in
     - APB clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``apb_presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-stage synchronizer.

``apb_pclk`` may run at any frequency from 1 to 50 MHz.
Both clocks must run while either reset is asserted, and ``apb_pclk`` also from a ``START`` write until ``STATUS.BUSY`` falls.
``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and 4 ``apb_pclk`` cycles, whichever is longer (80 ns at the nominal clocks).
``apb_presetn`` must stay low for at least 4 ``apb_pclk`` cycles and 8 ``clk_core`` cycles (80 ns).
When both are asserted together they must overlap for at least 4 ``apb_pclk`` and 8 ``clk_core`` cycles (80 ns at the nominal clocks).
These lengths cover the reset synchronizers, the two-register reset pipeline to the detectors, the detectors' own synchronous reset and one round trip of the start handshake.

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - APB side
   * - ``rst_core_n`` alone
     - A tile in progress is aborted. A core reset that begins before ``DONE`` is set aborts the tile, also after its last drain beat. Detectors, linker and counters return to idle. ``dma_load_tready`` and ``dma_drain_tvalid`` are low, pixel beats are ignored. The table contents are undefined afterwards.
     - Registers keep their values. ``STATUS.CORE_IN_RESET`` reads 1 while the core is in reset, ``STATUS.CORE_RESET_SEEN`` is set, ``STATUS.BUSY`` falls, and ``STATUS.DONE`` is not set. A ``START`` write ends with ``apb_pslverr``.
   * - ``apb_presetn`` alone
     - A tile already started runs to completion with the configuration it copied. A start whose configuration copy overlapped the APB reset is discarded, and a ``START`` written just before the reset may be lost.
     - Registers return to their reset values, ``apb_pready`` is low, ``apb_irq`` is low. ``STATUS.BUSY`` reads 1 while a tile is still running in the core, and ``STATUS.DONE`` is set when its end reaches the APB side, three or four ``apb_pclk`` cycles later, after the APB reset has been released. A tile whose end arrives earlier sets no ``DONE``.
   * - both
     - As for ``rst_core_n`` alone.
     - As for ``apb_presetn`` alone. No tile starts after the resets end until a ``START`` is written.

A reset of one domain alone never creates a start or a done in the other domain.

Pixel streams
-------------

There is one stream for each dye channel, ``pix0_`` to ``pix3_``. Each is AXI4-Stream without ``tready``, sampled on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pixN_tvalid``
     - 1
     - Beat present. May be low between any two beats.
   * - ``pixN_tdata``
     - 16
     - Sample, unsigned.
   * - ``pixN_tuser``
     - 1
     - First beat of a tile.
   * - ``pixN_tlast``
     - 1
     - Last beat of a line.

A tile is 256 lines of 256 columns, three focal planes interleaved by pixel.
Beat ``n`` of a tile carries plane ``p = n mod 3``, column ``x = (n div 3) mod 256`` and line ``y = n div 768``, so a tile is 196,608 beats.
``tuser`` is set on beat 0 only, ``tlast`` on each beat with ``x = 255`` and ``p = 2``.

Beats are taken only in the pixel phase of a tile (see Tile sequence).
Beats outside it, and beats while the core is in reset, are ignored.
The four streams may be skewed against each other by up to 768 beats (one line): no stream is ever more than 768 beats ahead of another.
Within that skew, and with at most 2,048 candidates a tile and at most two candidates, over all channels, in any cell of the table (positions after the round's offset), no candidate is dropped.

Stream errors
~~~~~~~~~~~~~

Each channel counts its beats itself. The first beat with ``tuser`` in the pixel phase starts the channel's tile.
The errors below are reported per channel in ``STATUS.DET_ERROR`` after the tile, and never change the beat count.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``LAST``
     - ``tlast`` is set on a beat other than ``x = 255, p = 2``, or clear on such a beat.
   * - 1
     - ``FRAME``
     - a beat arrives before the channel's first ``tuser`` beat (the beat is dropped), ``tuser`` is set on a beat other than beat 0 (the beat counts as an ordinary beat), or a beat arrives after beat 196,607 (the beat is dropped). A dropped beat sets ``FRAME`` only.
   * - 2
     - ``OVERFLOW``
     - a candidate was dropped because the channel's candidate queue (32 entries) was full.

Detection
---------

Each channel finds spots in its own stream with the same kernel coefficients and its own threshold.
With ``s(x, y, p)`` the sample, the two separable filters ``f = A, B`` are

* ``V_f(x,y,p) = a_f0*s(x,y,p) + a_f1*(s(x,y-1,p) + s(x,y+1,p)) + a_f2*(s(x,y-2,p) + s(x,y+2,p))``
* ``W_f(x,y,p) = sat16(V_f(x,y,p) >>> VSHIFT)``
* ``H_f(x,y,p) = b_f0*W_f(x,y,p) + b_f1*(W_f(x-1,y,p) + W_f(x+1,y,p)) + b_f2*(W_f(x-2,y,p) + W_f(x+2,y,p))``
* ``R(x,y,p) = sat16((-(H_A(x,y,p) + H_B(x,y,p))) >>> OSHIFT)``

The coefficients are 10-bit signed, ``>>>`` is an arithmetic right shift (rounding towards minus infinity) and ``sat16`` clamps to the signed 16-bit range.
All intermediate sums are exact. ``R`` is defined for ``2 <= x <= 253`` and ``2 <= y <= 253``.

A sample is a local maximum when its ``R`` is greater than that of each neighbour that comes earlier in the stream and at least that of each neighbour that comes later.
The neighbours of ``(x, y, p)`` are the positions ``(x+i, y+j, q)`` with ``i, j`` in -1 to 1 and ``q`` in ``p-1`` to ``p+1`` that are planes 0 to 2, itself excluded.
Stream order is the beat order above (line, then column, then plane), so a plateau gives one maximum, its first sample.

A local maximum at ``3 <= x <= 252`` and ``3 <= y <= 252`` with ``R > THRESHOLDc`` is a candidate with score ``min(R, 16383)``.
A channel emits its candidates in stream order.

Linking
-------

The linker holds a table of 1,024 cells of 8x8 pixels, cell ``(cx, cy) = (x div 8, y div 8)``, with two entry slots each.
For each candidate of channel ``c`` in round ``r``:

1. The round's offset is added: ``x' = x + DX[r]``, ``y' = y + DY[r]``. A candidate with ``x'`` or ``y'`` outside 0 to 255 is dropped and counted in ``COUNT_DROPPED``.
2. The score is reduced to 6 bits, ``score6 = min(63, score >> SCORE_SHIFT)``.
3. The 2x2 block of cells around the position is searched. Its origin is ``bx = x' div 8 - 1`` when ``x' mod 8 < 4``, else ``x' div 8`` (and ``by`` likewise). Block cells with a coordinate outside 0 to 31 are empty.
4. Among the valid entries of the block, the nearest one with ``(ex - x')^2 + (ey - y')^2 <= RADIUS^2`` is taken, where ``(ex, ey)`` is the entry's position in the tile. Ties go to the first in the order ``(bx, by)``, ``(bx+1, by)``, ``(bx, by+1)``, ``(bx+1, by+1)``, slot 0 before slot 1.
5. If an entry was found, its round ``r`` field is updated: it is written when not present; when present it is replaced if ``score6`` is higher, or equal with a lower channel number. The count ``COUNT_MATCHED`` rises.
6. Otherwise a new entry is written in the first free slot of the candidate's own cell ``(x' div 8, y' div 8)``, with position ``x' mod 8, y' mod 8``, the plane and round ``r``'s field. ``COUNT_INSERTED`` rises. With both slots valid the candidate is dropped and ``COUNT_OVERFLOW`` rises.

Table entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 3:1
     - x within the cell
   * - 6:4
     - y within the cell
   * - 8:7
     - plane
   * - 9+9r
     - round ``r`` present (r = 0 to 5)
   * - 10+9r to 11+9r
     - round ``r`` channel (dye)
   * - 12+9r to 17+9r
     - round ``r`` score6
   * - 63
     - spare. Cleared on insert, kept on update.

An inserted entry has every other round field zero.

Order between channels
~~~~~~~~~~~~~~~~~~~~~~

The four channels reach the linker through a round-robin arbiter, so the order of candidates from different channels is not defined.
Within one channel it is stream order.
The outcome does not depend on the order between channels, except in these cases, where each order gives a correct result:

* A candidate is inserted within ``RADIUS`` of a candidate of another channel of the same round. The second may match the new entry, or match or insert on its own as if the first came later. The testbench accepts exactly the outcomes of the two orders.
* Two candidates of different channels are inserted in the same cell. Which takes slot 0 is free, so a cell's two entries are compared as a set.
* A third insert into a cell from a different channel. Which candidate overflows is free.

Candidate rate
~~~~~~~~~~~~~~

The linker accepts one candidate every three cycles while consecutive candidates' 2x2 blocks share no cell. Gaps between accepted candidates are 3, 6, or 8 cycles and more.
A candidate whose block shares a cell with that of a candidate still in the linker pipeline waits until that candidate's entry is written, at most eight cycles.

DMA streams
-----------

Both are AXI4-Stream with 64-bit data on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dma_load_tvalid``, ``dma_load_tready``
     - in, out
     - Handshake. ``tready`` is high only in the load phase of a tile and never while the core is in reset.
   * - ``dma_load_tdata``
     - in, 64
     - Table entry.
   * - ``dma_load_tlast``
     - in
     - Expected on beat 2,047.
   * - ``dma_drain_tvalid``, ``dma_drain_tready``
     - out, in
     - Handshake. ``tvalid`` is high only in the drain phase. Data and ``tlast`` hold while ``tvalid`` is high and ``tready`` low.
   * - ``dma_drain_tdata``
     - out, 64
     - Table entry.
   * - ``dma_drain_tlast``
     - out
     - Set on beat 2,047.

Both streams carry the 2,048 entries in cell order ``cy*32 + cx``, slot 0 before slot 1, invalid entries included.
A load beat is written into the table as it is. ``tlast`` on a load beat other than 2,047, or missing on it, sets ``STATUS.DMA_ERROR``, and the load still takes exactly 2,048 beats.

Tile sequence
-------------

A tile is one round of one 256x256 field.

1. The host writes the configuration and then ``CTRL.START``. ``STATUS.BUSY`` rises at once.
2. The core copies the configuration and writes it into the four detectors (about 20 cycles).
3. In round 0 the table is cleared (512 cycles). In rounds 1 to 5 the table is loaded from ``dma_load_`` (2,048 beats).
4. Pixel phase. The four pixel streams are taken. Beats are taken from the ``clk_core`` edge after the last load beat in rounds 1 to 5, and in round 0 from the 535th or 536th ``clk_core`` edge after the ``apb_pclk`` edge that ends the ``START`` write. It ends when every channel has received its 196,608 beats and all candidates are linked.
5. The table is sent on ``dma_drain_`` (2,048 beats).
6. The core's busy flag falls at the ``clk_core`` edge after the last drain beat, and ``STATUS.BUSY`` falls and ``STATUS.DONE`` is set three or four ``apb_pclk`` cycles later, with the tile's counts and errors in their registers.

With every stream at one beat a cycle and the pixel streams starting when the load ends, a tile takes at most 205,000 cycles from the first load beat to the last drain beat.
A tile that never receives its pixels does not end. It is ended by ``rst_core_n``.

APB registers
-------------

APB3 slave on ``apb_pclk`` with 8-bit byte addresses, 32-bit data and no wait states.
``apb_prdata`` and ``apb_pslverr`` are valid in the access phase. ``apb_pready`` is high whenever the APB side is out of reset.
The APB side leaves reset on the third ``apb_pclk`` edge after ``apb_presetn`` rises, where ``apb_pready`` rises. An access whose setup phase is sampled on the first or second of those edges is held with ``apb_pready`` low and ends with ``apb_pslverr``, changing nothing.
``apb_paddr[1:0]`` is ignored. An address not listed ends with ``apb_pslverr`` and reads 0.
A write that ends with ``apb_pslverr`` changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - W, R
     - 0
     - [0] ``START`` (write 1 to start a tile, reads 0). [8] ``IRQ_ENABLE``.
   * - 0x04
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``BUSY``. [1] ``DONE`` (W1C). [2] ``CORE_RESET_SEEN`` (W1C). [3] ``CORE_IN_RESET``. [4] ``DMA_ERROR``. [19:8] ``DET_ERROR``, three bits per channel, channel 0 lowest.
   * - 0x08
     - ``ROUND``
     - RW
     - 0
     - [2:0] round, 0 to 5.
   * - 0x0C
     - ``RADIUS``
     - RW
     - 0
     - [2:0] radius in pixels, 0 to 4.
   * - 0x10
     - ``SCORE_SHIFT``
     - RW
     - 0
     - [3:0]
   * - 0x14
     - ``FILTER_SHIFT``
     - RW
     - 0
     - [3:0] ``VSHIFT``. [11:8] ``OSHIFT``.
   * - 0x20 + 4c
     - ``THRESHOLDc``
     - RW
     - 0
     - [13:0] threshold of channel ``c`` (0 to 3).
   * - 0x40 + 4i
     - ``COEFi``
     - RW
     - 0
     - [9:0] signed coefficient ``i`` (0 to 11): ``a_A0, a_A1, a_A2, b_A0, b_A1, b_A2, a_B0, a_B1, a_B2, b_B0, b_B1, b_B2``.
   * - 0x80 + 4r
     - ``OFFSETr``
     - RW
     - 0
     - [7:0] ``DX[r]``, [15:8] ``DY[r]``, signed, for round ``r`` (0 to 5).
   * - 0xA0
     - ``COUNT_MATCHED``
     - R
     - 0
     - [15:0]
   * - 0xA4
     - ``COUNT_INSERTED``
     - R
     - 0
     - [15:0]
   * - 0xA8
     - ``COUNT_DROPPED``
     - R
     - 0
     - [15:0]
   * - 0xAC
     - ``COUNT_OVERFLOW``
     - R
     - 0
     - [15:0]
   * - 0xFC
     - ``ID``
     - R
     - 0x53444C01
     - Fixed.

Unused bits read 0 and are ignored on write.
The counts saturate at 65,535. They, ``DMA_ERROR`` and ``DET_ERROR`` are those of the last completed tile. They are taken over when ``DONE`` is set, and read 0 after an APB reset until the next ``DONE``.
``DONE`` is cleared only by its W1C and by the APB reset.
``CORE_RESET_SEEN`` is set in every ``apb_pclk`` cycle in which the APB side is out of reset and ``CORE_IN_RESET`` is 1, and a W1C in such a cycle leaves it set.
Writes to the read-only registers are ignored without an error.

Meeting points
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Write to ``ROUND`` through ``OFFSET5`` while ``BUSY``
     - ``apb_pslverr``, no change. The tile uses the values copied at its start.
   * - ``START`` while ``BUSY`` or ``CORE_IN_RESET``
     - ``apb_pslverr``, no change (``IRQ_ENABLE`` included). Both are sampled in the setup phase, so a ``START`` whose access phase meets the start of a core reset ends without an error and is lost, as if the reset had followed it.
   * - ``ROUND`` above 5 or ``RADIUS`` above 4
     - ``apb_pslverr``, no change.
   * - W1C of ``DONE`` in the cycle that sets it
     - ``DONE`` stays set.
   * - ``IRQ_ENABLE`` write while ``BUSY``
     - Taken.

``apb_irq`` is a register of ``DONE`` and ``IRQ_ENABLE``, so it follows them one ``apb_pclk`` cycle later.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_mode``
     - 1
     - Test mode: bypasses the reset synchronizers, opens every clock gate and blocks SRAM writes.
   * - ``scan_en``
     - 1
     - Shift enable.
   * - ``scan_in``, ``scan_out``
     - 5
     - Chains 0 to 3 on ``clk_core`` run through each detector's chain of the same number and then through the top's own ``clk_core`` registers. Chain 4 holds the ``apb_pclk`` registers.

In shift both clocks run at 40 ns, and ``scan_mode`` and ``scan_en`` are 1. ``scan_mode`` is 0 in functional operation.
