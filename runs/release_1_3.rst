Release 1.3 run
===============

Release 1.3 adds the 900 MHz speed grade ``malabor_gs_900``, the counter level's function implemented anew on the updated kit with ``clk`` at 1.1111 ns and ``axi_clk`` at 2.2222 ns, and keeps the four released databases.
This run built and signed off all five levels from a clean clone of commit ``bb727dd`` beside the project's lock, with an empty ``build/``:

.. code-block:: text

   git clone <project> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record

``make signoff`` ran from 10:37 to 14:18.
The run added the grade's figures to ``runs/signoff.csv`` and left those of the four released levels as they were.
The release bars of the grade alone then ran on the same build from 14:22 to 14:56, with the command that ``make release`` runs for it, and passed with ``release`` true.

``make release`` then ran on the same build, on a fresh clone of ``bb727dd`` with the ``runs/signoff.csv`` that the record run wrote, from 15:18 to 17:59 (2 hours 41 minutes).
It ran the release bars of all five levels in turn, and each passed with ``release`` true in its report:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS malabor_gs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_kit2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_kit2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So release 1.3 is commit ``bb727dd``.
Commits after it change documents, records, ``runs/signoff.csv`` and the mark of local changes in the hand-off record of the grade's views, none of which changes a database.

Released databases
------------------

``make release-checksums`` compared the DEF of the four released databases with the SHA-256 sums of the records *Release 1.0.1 run*, *Release 1.1 run* and *Release 1.2 run*, and all four were the same files, byte for byte:

.. code-block:: text

   release_checksums: Frozen   ./build/pnr/6_final.def 8ee3a20036e7ec42513bce01f40e263fbdafef7b1f964bf400a7c96427742c81 same
   release_checksums: ECO      ./build/eco/7_eco.def 386e63cc661a458d95d2c69474fc7ab4f0844067334323c938adddf19f39b35f same
   release_checksums: Level on the updated kit ./build/kit2/pnr/6_final.def 1b61124e3c82c49c9f8999981e270e51b20870c1145b6cd67a96a4a8edbaeb2a same
   release_checksums: Counter level ./build/kit2_eco1/pnr/7_eco.def e2b40027da6de72c959d318c9aa26e71a94d48294a532b1158a3cb75acffca99 same
   release_checksums: PASS, 4 DEF files equal the release records

The new level
-------------

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 of the DEF
   * - 900 MHz speed grade, ``build/grade900/pnr/6_final.def``
     - ``6d8481d01c153b0ae9247f5316b1f933be3052fa1f448476c9c1e07434d5b1bf``

This DEF is the same file as that of run 3 of *900 MHz speed grade*, built on another build folder from the settings of commit ``0e2f9af``.

Sign-off
--------

Each level's sign-off and the project's checks, in the order that ``make signoff`` runs them:

.. code-block:: text

   SIGNOFF PASS malabor_gs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   release_checksums: PASS, 4 DEF files equal the release records
   SIGNOFF PASS malabor_gs_kit2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   budget kit2 late 82.7 limited by axi_clk to clk setup at SS (82.782), build/kit2/pnr/6_final.odb at commit bb727dd
   budget kit2 early 24.1 limited by axi_clk to clk hold at FF (24.141), build/kit2/pnr/6_final.odb at commit bb727dd
   SIGNOFF PASS malabor_gs_kit2_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_except: PASS
   checks: 4 passed, 0 failed
   budget kit2_eco1 late 113.1 limited by axi_clk to clk setup at SS (113.164), build/kit2_eco1/pnr/7_eco.odb at commit bb727dd
   budget kit2_eco1 early 25.4 limited by axi_clk to clk hold at FF (25.438), build/kit2_eco1/pnr/7_eco.odb at commit bb727dd
   SIGNOFF PASS malabor_gs_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: pass utilization 51.72% of the core, taps included, is at most 52.0%
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   budget g900 late 145.4 limited by clk to axi_clk hold at FF (145.444), build/grade900/pnr/6_final.odb at commit bb727dd
   budget g900 early 41.2 limited by axi_clk to clk hold at FF (41.255), build/grade900/pnr/6_final.odb at commit bb727dd

The floorplan check passed on all five layouts, and the LEF check on the three updated-kit levels.
The grade's goals read ``hold_slack_ns 0.0151 (at least 0.008)``, ``cell_area_um2 6553.5 (at most 6690)`` and ``cell_power_mw 15.265 (at most 16.0)``.
Its mutants are 30 of 30 over all modules and 19 of 20 in control logic, and the one survivor is the one that ``make proof-key-high`` covers, as on the other levels.
Its coverage is 99.6% of lines and 99.1% of branches.
The bench ran at 1.1111 ns, the grade's period, in every run.
The grade patches no RTL beyond the counter's, so its sources are the counter level's and need no architecture change.
Its worst path at SS is limited by the hold padding at an SRAM write data pin (*Malabor-GS floorplan and clocking*, section Period budget of the worst path).

The counter level and the grade
-------------------------------

Both columns come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_kit2_eco1``
     - ``malabor_gs_900``
   * - ``clk`` period (ps)
     - 1,204.8
     - 1,111.1
   * - Setup at SS (ps)
     - +38.7
     - +42.1
   * - Hold at FF (ps), at least +8.0
     - +11.6
     - +15.1
   * - Clock pin offset budget (ps), at least 24.0 early and 82.0 late
     - 25.4 early, 113.1 late
     - 41.2 early, 145.4 late
   * - Standard-cell area (um2)
     - 6,500.0 (at most 6,520)
     - 6,553.5 (at most 6,690)
   * - Standard-cell power at TT, workload run (mW)
     - 14.11 (at most 14.2)
     - 15.26 (at most 16.0)
   * - Static IR drop, VDD
     - 1.35%
     - 1.46%
   * - SLVT share
     - 11.2%
     - 15.6%
   * - Cells placed (synthesized)
     - 43,690 (34,516)
     - 44,431 (34,654)
   * - Utilization of the core, taps included
     - 51.6%
     - 51.7%
   * - ``clk`` insertion delay at SS, mean over the registers (ps)
     - 298.9
     - 265.4
   * - Clock skew at SS, sign-off's figure (ps)
     - 19.9
     - 29.6
   * - Port register skew at SS (ps)
     - 9.1
     - 17.1
   * - Worst clock-path slew at SS, every tree pin (ps), at most 80
     - 60.1
     - 65.1
   * - Header rate on the workload run (Mpps), at least 676
     - 799.7
     - 867.2
   * - Header to grant without contention (cycles), at most 8
     - 6
     - 6
   * - Scan chains
     - chain 0 1,401 flops, the others up to 1,370
     - chains 0 to 6 1,372 to 1,374 flops, chain 7 152

The grade takes 53.6 um2 and 1.15 mW more than the counter level.
Its repair met the shorter period mostly by swapping cells to SLVT, whose footprint is that of their LVT twins, and its stronger clock buffers reach the registers 33.5 ps sooner.
The header rate scales with the clock, 867.2 against 799.7 Mpps, while the idle latency stays 6 cycles.
