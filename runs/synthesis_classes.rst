Trial synthesis at 32, 64 and 128 classes
=========================================

The class count ``NUM_CLASSES`` is set within 32 to 128 so that the placed design comes nearest 48,000 cells.
Clock, hold and repair buffers add about a fifth to the synthesized count, so the synthesized target is about 40,000 cells.

The run synthesized the whole design of commit ``7d2fe87`` at each count with ``make synth-classes``, in a clean clone.
Synthesis used the slow corner and the functional constraints, and kept every register of the RTL.

.. list-table::
   :header-rows: 1

   * - Classes
     - Cells
     - Without buffers
     - Flops
     - SLVT share
     - Area (um2, with 16,850 of macros)
     - Slack by the layout estimate (ps)
     - Placed estimate (cells)
   * - 32
     - 31,186
     - 31,163
     - 7,825
     - 12.1%
     - 20,733
     - +3
     - 37,400
   * - 64
     - 34,754
     - 34,731
     - 9,431
     - 10.3%
     - 21,383
     - +1
     - 41,700
   * - 128
     - 41,366
     - 41,343
     - 12,617
     - 10.2%
     - 22,632
     - 0
     - 49,600

The cell counts leave out the 20 macros.
The placed estimate adds a fifth to the synthesized count.
Each class adds about 100 cells and 50 flops, mostly for the head and tail registers and their link words.

At this commit, 128 classes come nearest 48,000 cells as placed (49,600), and 64 classes give about 41,700.
The size-class unit was still being changed in the working tree during this run, and a synthesis of that working tree gave 39,558 cells at 64 classes.
The choice of ``NUM_CLASSES`` therefore waits for the RTL to settle, and this run is repeated then.

The slack is synthesis' estimate of the layout, and the layout decides the timing.
The estimate's latest paths run through the flow-state pipeline's E3 to E4 key update and its E5 grant into the sender total.

Each netlist had no instance that the kit update bans without a one-for-one swap.
At 64 classes in the working tree, 22,818 of 39,558 cells were xp33 gates, which the ECO will swap one for one.
About 2,800 of these swaps widen the cell (``NOR2xp33`` to ``NOR2xp67``, ``NAND3xp33`` and ``NOR3xp33`` to ``x1``, ``AOI31xp33`` and ``OAI31xp33`` to ``xp67``, ``O2A1O1Ixp33`` to ``xp5``), and the rest keep their width.
