Trial synthesis at 32, 64 and 128 classes
=========================================

The class count ``NUM_CLASSES`` is set within 32 to 128 so that the placed design comes nearest 48,000 cells.

The run synthesized the whole design at each count with ``make synth-classes``, in a clean clone, first at commit ``7d2fe87`` and again at commit ``c8485c3``.
Synthesis used the slow corner and the functional constraints, and kept every register of the RTL.
The cell counts leave out the 20 macros, and the area includes their 16,850 um2.

.. list-table:: Commit ``c8485c3``
   :header-rows: 1

   * - Classes
     - Cells
     - Without buffers
     - Flops
     - SLVT share
     - Area (um2)
     - Slack by the layout estimate (ps)
     - Routed estimate (cells)
   * - 32
     - 31,478
     - 31,455
     - 7,946
     - 15.1%
     - 20,761
     - +5
     - 41,900
   * - 64
     - 34,565
     - 34,542
     - 9,552
     - 11.5%
     - 21,380
     - +3
     - 46,000
   * - 128
     - 41,394
     - 41,371
     - 12,738
     - 8.6%
     - 22,634
     - +6
     - 55,100

.. list-table:: Commit ``7d2fe87``
   :header-rows: 1

   * - Classes
     - Cells
     - Without buffers
     - Flops
     - SLVT share
     - Area (um2)
     - Slack by the layout estimate (ps)
   * - 32
     - 31,186
     - 31,163
     - 7,825
     - 12.1%
     - 20,733
     - +3
   * - 64
     - 34,754
     - 34,731
     - 9,431
     - 10.3%
     - 21,383
     - +1
   * - 128
     - 41,366
     - 41,343
     - 12,617
     - 10.2%
     - 22,632
     - 0

Each class adds about 100 cells and 50 flops, mostly for the head and tail registers and their link words.

At the first commit the choice was estimated with a fifth added for clock, hold and repair buffers, which put 128 classes nearest 48,000 (49,600) and 64 classes at about 41,700.
The routed trial layout at 64 classes then gave the real growth.
Its netlist of about 34,600 cells ended with 46,019 standard cells and 47,961 cells and taps, after the scan swap, 2,201 hold buffers, 249 clock buffers and timing repair.
That is 1.33 times the synthesized count, not 1.2.
The routed estimates in the first table use this factor, and 64 classes, the RTL's own count, come nearest 48,000 (46,000).
The routed figure of 128 classes (55,100) lies 15% over the target, and that of 32 classes (41,900) 13% under it.

The slack is synthesis' estimate of the layout, and the layout decides the timing.
The estimate's latest paths run through the flow-state pipeline's E3 to E4 key update and its E5 grant into the sender total.

Each netlist had no instance that the kit update bans without a one-for-one swap.
At 64 classes, in a working tree of commit ``ec6bb1f`` with size-class changes that were later reworked, 22,818 of 39,558 cells were xp33 gates, which the ECO will swap one for one.
About 2,800 of these swaps widen the cell (``NOR2xp33`` to ``NOR2xp67``, ``NAND3xp33`` and ``NOR3xp33`` to ``x1``, ``AOI31xp33`` and ``OAI31xp33`` to ``xp67``, ``O2A1O1Ixp33`` to ``xp5``), and the rest keep their width.
