RTL freeze
==========

The RTL was frozen at commit ``dec5365``, the last change to ``rtl/``.
From then on an RTL change needs a reason from a report, a review or a failing test, and it makes the layout and the outline figures below stale.

At the freeze, the testbench passed all twelve runs on the RTL and covered 99.6% of the lines and 98.9% of the branches, and the sign-off command's mutant check caught 30 of 30 mutants over all modules and 19 of 20 in control logic.
Coverage has run in CI since the freeze.

The outline was fixed from the routed trial layout of the frozen netlist, as *Malabor-GS floorplan and clocking* derives in section Outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - synthesized cells, macros aside
     - 35,175 (9,703 registers)
   * - cells and taps of the routed trial layout
     - 6,745.7 um2
   * - macros
     - 16,853.8 um2
   * - core at 52%
     - 45,383.7 um2
   * - die chosen, 4:1
     - 432.00 x 108.00 um
   * - core
     - 429.84 x 105.84 um, 45,494.3 um2
   * - utilization of the routed layout on it
     - 51.7% (sign-off figure)

``NUM_CLASSES`` stays at 64, the class count whose trial synthesis comes nearest the planned 48,000 cells as placed (``synthesis_classes.rst``).
