Release 1.2 run
===============

Release 1.2 adds the level ``malabor_gs_kit2_eco1``, the ``UNSCHEDULED`` counter and ``ID`` 0x4D475302 as a functional ECO on a copy of the routed database of ``malabor_gs_kit2``, and keeps the three databases of release 1.1.
This run built and signed off all four levels from a clean clone of commit ``5059b40`` beside the project's lock, with an empty ``build/``:

.. code-block:: text

   git clone <project> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record

``make signoff`` ran from 02:56 to 05:44.
The run added the new level's figures to ``runs/signoff.csv`` and left those of the three released levels as they were.
``make release``, the release bars of all four levels, then ran on the same build.
A first ``make release`` started at 05:44 and passed ``malabor_gs`` and ``malabor_gs_eco``, and it was stopped before the other two had ended.
A second ``make release`` on the same build, from 07:01 to 08:59, passed all four with ``release`` true, so release 1.2 is commit ``5059b40``.
Commits after ``5059b40`` change documents, records, the picture's rule, the script that fills the integration notes and a script that traces the counter level's bounds in OpenSTA, none of which changes a database.

Released databases
------------------

``make release-checksums`` compared the DEF of the three released databases with the SHA-256 sums of the records *Release 1.0.1 run* and *Release 1.1 run*, and all three were the same files, byte for byte:

.. code-block:: text

   release_checksums: Frozen   ./build/pnr/6_final.def 8ee3a20036e7ec42513bce01f40e263fbdafef7b1f964bf400a7c96427742c81 same
   release_checksums: ECO      ./build/eco/7_eco.def 386e63cc661a458d95d2c69474fc7ab4f0844067334323c938adddf19f39b35f same
   release_checksums: Level on the updated kit ./build/kit2/pnr/6_final.def 1b61124e3c82c49c9f8999981e270e51b20870c1145b6cd67a96a4a8edbaeb2a same
   release_checksums: PASS, 3 DEF files equal the release records

The new level
-------------

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 of the DEF
   * - Counter level, ``build/kit2_eco1/pnr/7_eco.def``
     - ``e2b40027da6de72c959d318c9aa26e71a94d48294a532b1158a3cb75acffca99``

This DEF is the same file as that of run 5 of *Functional ECO: the unscheduled-flag counter*, built on another build folder from the same commit.
Its ECO stage added 300 cells, moved 11 start cells by one or two sites and removed or resized none, 311 changes against the limit of 433.

Sign-off
--------

Each level's sign-off and own checks, in the order that ``make signoff`` runs them:

.. code-block:: text

   SIGNOFF PASS malabor_gs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   eco_changes: share of the frozen instances (%)           3.105
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   release_checksums: PASS, 3 DEF files equal the release records
   SIGNOFF PASS malabor_gs_kit2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: 0 failed
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   budget kit2 late 82.7 limited by axi_clk to clk setup at SS (82.782), build/kit2/pnr/6_final.odb at commit 5059b40
   budget kit2 early 24.1 limited by axi_clk to clk hold at FF (24.141), build/kit2/pnr/6_final.odb at commit 5059b40
   eco1: changed in all 311
   count_banned: PASS
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  frozen       6 of 6 items passed, 140 s
           note: clock_tree: frozen.except allows 33 changes
           note: placement: frozen.except allows 11 changes
   PASS  rtl          7 of 7 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS malabor_gs_kit2_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_except: PASS
   scan_shift: phase clk alone, chain 0 on clk, 1401 flops, inverting: 257 bits checked, 0 mismatches
   checks: 4 passed, 0 failed
   check_floorplan: 0 failed
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   budget kit2_eco1 late 113.1 limited by axi_clk to clk setup at SS (113.164), build/kit2_eco1/pnr/7_eco.odb at commit 5059b40
   budget kit2_eco1 early 25.4 limited by axi_clk to clk hold at FF (25.438), build/kit2_eco1/pnr/7_eco.odb at commit 5059b40

The new level's goals read ``cell_area_um2 6500 (at most 6520)`` and ``cell_power_mw 14.114 (at most 14.2)``, and its area is 6,499.95 um2 before rounding.
Its hand-off LEF is that of release 1.1's level, byte for byte, which is release 1.0's.
Mutants are 30 of 30 over all modules and 19 of 20 in control logic on all four levels, and the one survivor is the one that ``make proof-key-high`` covers.
The figures of the three released levels are those of release 1.1, and ``runs/signoff.csv`` kept their rows as they were.

Start and ECO
-------------

The start is ``malabor_gs_kit2`` and the ECO is ``malabor_gs_kit2_eco1``, both from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - ECO
   * - Placed cells (synthesized)
     - 43,390 (34,355)
     - 43,690 (34,516)
   * - Cells by kind, ECO against start
     -
     - 300 added (33 registers, 120 logic from the synthesis, 1 input buffer, 64 read-mux and ``ID`` gates, 6 selects and their buffers, 76 repair buffers, 0 hold buffers), 11 moved, 0 removed, 0 resized
   * - Standard-cell area (um2), goal at most 6,500 and 6,520
     - 6,466.3
     - 6,500.0
   * - Standard-cell power at TT (mW), goal at most 14.2
     - 14.046
     - 14.114
   * - Clock tree power at TT (mW)
     - 3.720
     - 3.730
   * - Setup at SS (ps)
     - +38.2
     - +38.7
   * - Hold at FF (ps), target at least +8.0
     - +8.4
     - +11.6
   * - Port register skew of ``clk`` at SS (ps)
     - 8.9
     - 9.1
   * - Clock pin offset budget (ps), target at least 24.0 early and 82.0 late
     - 24.1 early, 82.7 late
     - 25.4 early, 113.1 late
   * - Static IR drop, VDD and VSS
     - 1.35%, 1.27%
     - 1.35%, 1.27%
   * - Utilization
     - 51.5%
     - 51.6%
   * - SLVT share
     - 11.1%
     - 11.2%
   * - Scan chains 0 to 7 (flops)
     - 1,368, 1,368, 1,368, 1,369, 1,368, 1,367, 1,370, 152
     - 1,401, 1,368, 1,368, 1,369, 1,368, 1,367, 1,370, 152

Release bars
------------

``make release`` runs the sign-off command with ``--release`` on the four levels in turn, each comparing its figures with ``runs/signoff.csv`` as the run above wrote it.
The first, started at 05:44, passed the first two levels and was stopped during the third.
The second, on the same build with nothing rebuilt in between, ran from 07:01 to 08:59 and passed all four, with ``release`` true in each report:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS malabor_gs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 172 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_kit2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 157 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_kit2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first run's two verdicts were the same as the second's.
Release 1.2 is commit ``5059b40``, and chip integration takes the database of ``malabor_gs_kit2_eco1``.
