Release 1.0 run
===============

The release run rebuilt both databases from a clean clone of commit ``1c09df9``, beside the project's lock, with an empty ``build/``:

.. code-block:: text

   git clone <project> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record

It ran synthesis, the layout flow to GDS, the sign-off command on the frozen database, the own checks on it, the kit-update ECO on a copy of it, the sign-off command on the ECO database and the own checks on that.
Commits after ``1c09df9`` that were pulled into the clone during the run changed only documents, records and the hand-off views' make file, none of them an input of either database.
The figures were written to ``runs/signoff.csv``.

Frozen database
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  clocks       16 of 16 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 1587 s
           note: survivor 99 (control): rtl/flow_state.v:543: u_flow.key_high_open stuck at 1
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS malabor_gs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` on the same layout:

.. code-block:: text

   scan_shift: shift PASS
   four_state: PASS
   cell_counts: 6661 SLVT cells, 14.7% of all, limit 35%
   count_banned: 45164 cells, 16872 banned, 0 without a one-for-one swap
   clock_slew: func SS worst 76.5 ps at u_flow.banks[0].u_port.wide.u_sram.u_macro/clk, 0 of 10904 tree pins over the limit
   checks: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, ``func``
     - +83.4 ps
   * - setup slack at SS, ``shift``
     - +6,361.7 ps
   * - hold slack at FF
     - +12.4 ps
   * - static IR drop
     - 9.4 mV, 1.34%
   * - utilization
     - 51.7%, against the 52% from which the outline was derived
   * - cells synthesized, placed (sign-off's count), cells and taps (flow's count)
     - 34,427, 45,164, 49,318
   * - registers
     - 9,730
   * - hold buffers, clock tree buffers
     - 2,357, 364
   * - SLVT share
     - 14.7%
   * - banned instances of the frozen layout, all with a one-for-one twin
     - 16,872
   * - clock-pin slew at TT, worst tree pin at SS
     - 37.3 ps, 76.5 ps
   * - skew at the port registers
     - 12.3 ps
   * - power at TT, of which the SRAMs' estimate
     - 103.2 mW, 89.0 mW
   * - mutants caught, all and control
     - 100%, 95% (the survivor has a proof that the ports cannot see it)
   * - coverage, lines and branches
     - 99.6%, 99.1%

ECO database
------------

The first ECO in the run (stage of commit ``1c09df9``) gave ``SIGNOFF PASS`` on ``malabor_gs_eco``, but the own clock-path slew check found the clock pin of flow-state bank 1 at 82.3 ps at SS, against the limit of 80 ps.
The ECO stage of commit ``c3420b2`` then moves an SRAM clock buffer a third of the way nearer its pin where that pin reads within 5 ps of the limit, and ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` and ``make eco-checks`` ran again in the same checkout, on the same frozen database.

.. code-block:: text

   eco: sram_clock_buffer_8 moved a third of the way to its SRAM pin, which read 78.4 ps
   eco: sram_clock_buffer_9 moved a third of the way to its SRAM pin, which read 78.8 ps
   eco_changes: frozen cells moved                           1531
   eco_changes:   of them other cells                           2
   eco_changes: share of the frozen instances (%)           3.105
   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock_slew: func SS over: 80.0 ps at clkbuf_leaf_57_clk/A (buffer, limit 80 ps)
   checks: 3 passed, 1 failed

The moved buffers lengthened their feed, whose far leaf now reads 80.03 ps, so the miss moved from the SRAM pin to the leaf and shrank from 2.3 ps to 0.03 ps.
It stands in ``signoff/pending`` as ``clock_slew_eco``.
The scan shift, four-state and figures checks passed on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Figure of the ECO database
     - Value
   * - setup slack at SS, hold slack at FF
     - +20.7 ps, +12.8 ps
   * - static IR drop, utilization
     - 1.34%, 51.9%
   * - banned instances
     - 0 (16,872 swapped one for one)
   * - changed beyond the swaps
     - 1,531 moved, 1 resized, 0 added or removed: 3.1% of 49,338 instances (``eco_changes.py``), 3.39% of 45,164 placed cells (sign-off's goal, at most 4.99%)
   * - SLVT share
     - 14.3%
   * - worst clock tree pin at SS
     - 80.03 ps, one pin over the limit

Not run
-------

The release bars (``make release``, the sign-off command with ``--release`` on both databases) were not run, because each takes about half an hour and the run above ended too late for them.
