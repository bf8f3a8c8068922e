Release 1.0 run
===============

The release run rebuilt both databases from a clean clone of commit ``04829eb``, beside the project's lock, with an empty ``build/``, and then ran the sign-off command's release bars on both:

.. code-block:: text

   git clone <project> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record
   make release

``make signoff`` ran synthesis, the layout flow to GDS, the sign-off command on the frozen database, the own checks on it, the kit-update ECO on a copy of it, the sign-off command on the ECO database and the own checks on that, from 12:01 to 13:19.
The figures were written to ``runs/signoff.csv``.
``make release`` then ran the sign-off command with ``--release`` on both databases, which compares the figures with that file.
Commits after ``04829eb`` change only documents and records, none of them an input of either database.
The frozen database is the same as in the run of commit ``1c09df9`` before it (the same DEF, SHA-256 ``8ee3a200...``), and so are its figures.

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

The ECO stage split the one clock feed that crosses the SRAM band to SRAM clock buffers whose pins read within 5 ps of the 80 ps limit after the swaps (record *Kit update ECO*, *Split of the feed across the SRAM band*).
Repair then found nothing to mend.

.. code-block:: text

   eco: 16872 banned instances swapped, listed in build/eco/reports/7_eco_swaps.rpt
   eco: sram_feed_buffer_0 (BUFx16f_ASAP7_75t_L) placed at (102.66, 98.02) drives clkbuf_leaf_56_clk/A clkbuf_leaf_57_clk/A sram_clock_buffer_8/A sram_clock_buffer_9/A from clknet_6_4__f_clk
   eco: repair changed 0 cells, moved 0 of them, and routes 0 nets again
   eco_changes: cells added                                     1
   eco_changes: frozen cells moved                           1531
   eco_changes:   of them other cells                           2
   eco_changes: share of the frozen instances (%)           3.105
   PASS  frozen       5 of 5 items passed, 169 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  clocks       16 of 16 items passed, 859 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-checks`` on the same layout:

.. code-block:: text

   scan_shift: shift PASS
   four_state: PASS
   cell_counts: 6450 SLVT cells, 14.3% of all, limit 35%
   count_banned: 45165 cells, 0 banned, 0 without a one-for-one swap
   clock_slew: func SS worst 62.5 ps at u_class.class_groups[3].u_group.class_entry[1].tail_sender_q[5]$_DFF_P_/CLK, 0 of 10906 tree pins over the limit
   checks: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure of the ECO database
     - Value
   * - setup slack at SS, hold slack at FF
     - +20.7 ps, +12.7 ps
   * - static IR drop, utilization
     - 1.34%, 51.9%
   * - banned instances
     - 0 (16,872 swapped one for one)
   * - changed beyond the swaps
     - 1,531 moved, 1 added, 0 resized or removed: 3.1% of 49,338 instances (``eco_changes.py``), 3.39% of 45,164 placed cells (sign-off's goal, at most 4.99%)
   * - SLVT share
     - 14.3%
   * - worst clock tree pin at SS, clock-pin slew at TT
     - 62.5 ps, 42.9 ps
   * - skew at the port registers, skew over all registers
     - 12.1 ps, 52.5 ps

The new clock buffer delays the registers of the two far leaves by its own delay, and the skew over all registers that sign-off reports rose from 33.7 ps on the ECO database of the stage of ``c3420b2`` to 52.5 ps; setup and hold slack changed by less than 0.2 ps, and the skew at the port registers fell from 13.4 ps to 12.1 ps.

Release bars
------------

``make release`` ran from 13:19 to 14:18 on the same build, with the sign-off command's ``--release`` on both databases, and each run compared its figures with ``runs/signoff.csv`` as the recorded run had just written it.
Nothing was listed as pending.

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS malabor_gs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 175 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release`` as true and the verdict as ``PASS``.

Hand-off views
--------------

``make handoff handoff-figures`` then built the views of both databases from the same build and wrote the table of figures in the integration notes (*Malabor-GS integration notes*, *Layout figures*); all 22 of its self-checks of the views passed (GDS, LEF, netlist, Liberty and SPEF of each corner, and the constraints of each mode and corner).
It ran with make's ``-o`` on the databases, the netlists, the GDS and the synthesized netlist, so that it read them as the run had left them and rebuilt nothing.
