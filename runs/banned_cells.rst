Cells that the kit update bans
==============================

The kit update bans the xp33 drive of every gate in the three Vts, and the SLVT flops and latches.
``make kit-update`` derives the updated kit from the installed one into ``build/kit_update/``.
Of the 636 cells of the three Vts it bans 123: 30 xp33 cells in each Vt, and the 33 SLVT sequential cells, clock gates included because each holds a latch.
Eighteen gates exist only in the xp33 drive, so 54 banned cells have no one-for-one swap: ``A2O1A1I``, ``AOI222``, ``AOI311``, ``AOI321``, ``AOI32``, ``AOI331``, ``AOI332``, ``AOI333``, ``AOI33``, ``OAI222``, ``OAI311``, ``OAI321``, ``OAI322``, ``OAI32``, ``OAI331``, ``OAI332``, ``OAI333`` and ``OAI33``.
Synthesis bars exactly these 18 gates in every Vt.

On the synthesized netlist of commit ``1c06856`` at 64 classes, ``scripts/count_banned.py`` found this:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - cells, macros aside
     - 34,704
   * - banned instances
     - 18,354
   * - banned instances without a one-for-one swap
     - 0
   * - SLVT cells
     - 3,490 (10.1%)

Nearly all banned instances are xp33 inverters, NAND, NOR, AOI and OAI gates, which synthesis takes for their small input load.
Each has a larger drive of the same gate and Vt as its swap, mostly of the same width.

Both checks were seen to fail on bad input:

* One ``INVxp33`` of the netlist changed to an ``AOI33xp33`` made ``count_banned.py`` report one instance without a swap and exit with 1.
* A missing netlist made it exit with 1.
* Every LVT cell of the netlist changed to SLVT made ``cell_counts.py`` report 99.4% SLVT against the limit of 35% and exit with 1.

With ``--none`` the script fails on any banned instance, as the ECO database needs, and the synthesized netlist fails so for its 18,354.

The derived kit's capacitance was not yet used for timing, and its Liberty and LEF copies were read only to check that they parse.
