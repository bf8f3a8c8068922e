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

Change after freeze: host abort
-------------------------------

A failed sender or a lost packet left its message open with granted bytes that never arrive, so its entry could stay held at ``SENDER_CAP`` and grants to other senders could stop until the core was reset.
This is case SR-4 of *Malabor-GS design review*, and the bench run ``test=failed_senders`` failed on the frozen RTL because none of its four waiting senders was granted.
Commit ``b30c0aa`` adds the host abort as *Malabor-GS interface* specifies it in section Abort.
The register block holds an ``ABORT`` write as an event until the ingress takes it, the abort waits in E1 while an event of its slot is in E2 to E4, and E3 works out the released bytes from the slot's word.
The released bytes are registered at E3 in the register that carries an opening's allowance, so E4 selects nothing new in front of the outstanding-bytes adders.

Lint with ``-Wall`` reports only the latch of the clock gate's cell model.
Eleven of the twelve bench runs pass with the same figures as before (``mpps`` 799.7, ``idle_latency_cycles`` 6).
``test=latency`` fails, because it writes a random value to address 0x024 as an unlisted address, which is now ``ABORT``, and the refused abort's completion is unexpected.
With that address changed to 0x028 in a copy of the bench outside the checkout, the run passes.
Of the abort runs, ``test=failed_senders`` (``failed_senders_grant_cycles`` 2144) and ``test=abort_resets`` pass.
``test=aborts`` fails at cycle 8,452 on the order of completions: after 300 cycles with the completion queue full, the abort entered ahead of two headers held in the ingress skid buffer, as the 16-cycle rule of *Malabor-GS specification*, section Internal events, lets it, while the run expects the headers first.

Both synthesis runs used the present synthesis script, which chooses among all three Vts, with the same constraints, on the RTL before and after ``b30c0aa``.
The first slack is the estimate of the layout, the second is by ideal clocks and fan-out wires before any repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells, macros aside
     - 34,386
     - 34,460
   * - registers
     - 9,703
     - 9,730
   * - cell area (um2)
     - 21,415.7
     - 21,447.1
   * - worst slack, layout estimate (ps)
     - +2.2
     - -2.1
   * - worst slack, before repair (ps)
     - -1,071.6
     - -806.2

In both runs the worst estimated path runs from ``e5_grant`` through the outstanding-bytes delta and the sender's adders to the ``SENDER_CAP`` compare (``s4_hold_high``).
The change leaves that path's logic as it was, except that the top bit of the delta register is no longer constant, and the 4.4 ps between the runs was not traced further.
The worst paths before repair end at the size-class tail registers in both runs, outside the changed logic.
Before repair, the new E3 path into the delta register has 74.9 ps of slack, against -36.5 ps for the existing accepted-bytes path of the same stage.

The layout, the sign-off checks (bench, coverage, mutants), equivalence and the four-state run were not run on the changed RTL, so the outline figures above and the layout results are stale.
