Release 1.4 run
===============

Release 1.4 adds ``malabor_gs_900_2to1``, the 900 MHz grade's synthesized netlist and constraints laid out anew in a 2:1 outline of 306.72 x 151.20 um, and keeps the five released databases.
This run built and signed off all six levels from a clean clone of commit ``19f0a19`` beside the project's lock, with an empty ``build/``:

.. code-block:: text

   git clone <project> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record

``make signoff`` ran from 20:03 on 12-26 to 00:26 on 12-27 (4 hours 23 minutes).
A CI rehearsal ran on four other cores during its first 17 minutes.
The run added the derivative's figures to ``runs/signoff.csv`` and left those of the five released levels as they were.
``make release`` never ran on this build, because the repair of four scheduling faults came first, so release 1.4 was not cut (record *Repair of four scheduling faults*). The repair's record run wrote the three repaired levels' rows of ``runs/signoff.csv`` over those of this run.

Sign-off
--------

Each level's sign-off and own checks, in the order that ``make signoff`` runs them:

.. code-block:: text

   SIGNOFF PASS malabor_gs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   release_checksums: PASS, 5 DEF files equal the release records
   SIGNOFF PASS malabor_gs_kit2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: 0 failed
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   budget kit2 late 82.7 limited by axi_clk to clk setup at SS (82.782), build/kit2/pnr/6_final.odb at commit 19f0a19
   budget kit2 early 24.1 limited by axi_clk to clk hold at FF (24.141), build/kit2/pnr/6_final.odb at commit 19f0a19
   SIGNOFF PASS malabor_gs_kit2_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_except: PASS
   checks: 4 passed, 0 failed
   check_floorplan: 0 failed
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   budget kit2_eco1 late 113.1 limited by axi_clk to clk setup at SS (113.164), build/kit2_eco1/pnr/7_eco.odb at commit 19f0a19
   budget kit2_eco1 early 25.4 limited by axi_clk to clk hold at FF (25.438), build/kit2_eco1/pnr/7_eco.odb at commit 19f0a19
   SIGNOFF PASS malabor_gs_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: 0 failed
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   budget g900 late 145.4 limited by clk to axi_clk hold at FF (145.444), build/grade900/pnr/6_final.odb at commit 19f0a19
   budget g900 early 41.2 limited by axi_clk to clk hold at FF (41.255), build/grade900/pnr/6_final.odb at commit 19f0a19
   SIGNOFF PASS malabor_gs_900_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: 0 failed
   limits: PASS, 177024 pins within their limit at the slow corner, least margin scan_enable_0_34/A 245.5 ps (at most 320.0)
   lef_pins: PASS, outline 306.720 x 151.200 um and every pin's direction, use, layer and shapes are the pin plan's
   budget o21 late 100.2 limited by clk to axi_clk hold at FF (100.223), build/outline2to1/pnr/6_final.odb at commit 19f0a19
   budget o21 early 48.5 limited by axi_clk to clk hold at FF (48.589), build/outline2to1/pnr/6_final.odb at commit 19f0a19

Released databases
------------------

``make release-checksums`` compared the DEF of the five released databases with the SHA-256 sums of the records *Release 1.0.1 run*, *Release 1.1 run*, *Release 1.2 run* and *Release 1.3 run*, and all five were the same files, byte for byte:

.. code-block:: text

   release_checksums: Frozen   ./build/pnr/6_final.def 8ee3a20036e7ec42513bce01f40e263fbdafef7b1f964bf400a7c96427742c81 same
   release_checksums: ECO      ./build/eco/7_eco.def 386e63cc661a458d95d2c69474fc7ab4f0844067334323c938adddf19f39b35f same
   release_checksums: Level on the updated kit ./build/kit2/pnr/6_final.def 1b61124e3c82c49c9f8999981e270e51b20870c1145b6cd67a96a4a8edbaeb2a same
   release_checksums: Counter level ./build/kit2_eco1/pnr/7_eco.def e2b40027da6de72c959d318c9aa26e71a94d48294a532b1158a3cb75acffca99 same
   release_checksums: 900 MHz speed grade ./build/grade900/pnr/6_final.def 6d8481d01c153b0ae9247f5316b1f933be3052fa1f448476c9c1e07434d5b1bf same
   release_checksums: PASS, 5 DEF files equal the release records

The grade's DEF is the same file although its clock tree script now takes the derivative's settings, whose defaults keep the released hang of the SRAM clocks.

The new level
-------------

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 of the DEF
   * - 2:1 derivative, ``build/outline2to1/pnr/6_final.def``
     - ``57f6eb1957e0cf2efeffdbeccc90982c98f748271893dc7d6aaf4138e6019d8f``

This DEF is the same file as that of run 3 of *900 MHz grade in a 2:1 outline*, built twice on another build folder from the settings of commit ``6db8200``.

The grade and the derivative
----------------------------

Figures of this run's sign-off of the two levels, which have the same synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_900``
     - ``malabor_gs_900_2to1``
   * - outline (um), utilization of the core with taps and caps
     - 432.00 x 108.00, 51.72%
     - 306.72 x 151.20, 51.75%
   * - setup at SS (ps)
     - +42.1
     - +30.1
   * - hold at FF (ps)
     - +15.1
     - +13.4
   * - cell area (um2)
     - 6,553.5
     - 6,418.8
   * - cell power at TT, workload run (mW)
     - 15.26
     - 14.76
   * - IR drop, VDD and VSS
     - 1.46% and 1.37%
     - 1.49% and 1.52%
   * - routed wire length (um)
     - 525,156
     - 466,396
   * - placed cells
     - 44,431
     - 42,596
   * - ``clk`` insertion at SS (ps)
     - 265.4
     - 215.0
   * - port skew (ps)
     - 17.1
     - 15.3
   * - clock pin offset budget, late and early (ps)
     - 145.4 and 41.2
     - 100.2 and 48.5
   * - header rate, idle latency
     - 867.2 Mpps, 6 cycles
     - 867.2 Mpps, 6 cycles
   * - mutants, control mutants, line and branch coverage
     - 100%, 95%, 99.6%, 99.1%
     - 100%, 95%, 99.6%, 99.1%

Release 1.4 will be this commit once ``make release`` has passed the release bars of all six levels on this build.

