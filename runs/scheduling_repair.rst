Repair of four scheduling faults
================================

This record gives how four scheduling faults seen at the ports were found in the RTL, mended, tested and carried into the three databases that chip integration can take.
The faults were seen on the function of release 1.2 on, the RTL with the counter patch (``ID`` 0x4D475302), at 64 and at 128 classes.
Commit ``8e03d40`` folds the counter patch into ``rtl/``, the bench, the model and ``design.json``, so that the repairs and their tests go on that function directly, and commits ``4d21a7e``, ``c01d0a3`` and ``98ccfc9`` mend the RTL.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Fault
     - Cause
     - Mend
     - Test
   * - A second refill of a message that its first refill has just put in the set re-ranks it and grants again
     - A set change restarted the search while it held the taken slot, and the search, which sees the set a cycle late, offered the message again. The grant unit took a confirmed refill of a member as a member event, so rule 1 took the message out, inserted it again as the youngest of its key and granted at the new ``GRANT_WINDOW``.
     - A confirmed refill whose slot is in the set is stale: it changes nothing, and ``e4_refill_stale`` starts the search again as a dropped refill does.
     - ``test=refill_member``: 13 of 77 timings gave a second grant before the mend, none after
   * - Two messages that displace each other at rank 7 hold ``hdr_ready`` low, 0.438 events a cycle (0.334 at a list's tail)
     - The list engine runs one operation at a time, an eviction queues an unlink and an insert, and E1 waits while fewer than 12 queue places are free.
     - An unlink whose slot is that of the newest queued entry, an insert that the engine does not take in that cycle, takes it back, and neither reaches the engine.
     - ``test=rank7_churn``: 1.000 events a cycle in both cases after the mend
   * - A needed refill walk never reaches a pending message while an active sender keeps listing messages in a smaller class
     - An insert into a class below the walk's position restarted the walk also while a refill was needed.
     - While a refill is needed such an insert marks the walk to start again at its end, as a set change already did.
     - ``test=refill_walk_inserts``: B refilled 23,619 cycles after the abort before the mend, 1,170 after, against a bound of 2,092
   * - Entries held behind one whose sender stays at ``SENDER_CAP`` never get their regrant under a header in every cycle
     - The grant unit always showed the held entry nearest rank 0, and that entry's regrant marked it held again at the cap, so the others were shown only in the three cycles of its regrant in flight.
     - Held entries are served in turn: a served mark, which moves with its entry and only a new round or the entry's leaving clears, skips an entry until every held entry has had its regrant.
     - ``test=regrant_cap``: no regrant of B during the stream before the mend, 36 cycles after the enabling write after it, against 42

Each test was written from the fault's description, apart from the mend, run on the RTL of ``8e03d40``, where it failed for the described reason, and run again on the mended RTL, where it passed.
The reference model follows the repaired rules, and the size-class and grant unit benches of ``tb/unit/`` check the take-back, the needed walk, the stale refill and the served marks.

Review and the list engine's rate
---------------------------------

A reviewer who had no part in the repair worked the four rule changes through cases (*Malabor-GS design review*, section Scheduling repair review).
The first form of the take-back, the newest-entry compare, was already in the RTL then.
The reviewer showed that the regrant rule as first written still let an entry that its own regrant marked held again come back unserved (DR-33), and the RTL took the served mark that stays with the entry before any layout was signed off.
The reviewer also showed that the newest-entry compare misses two interleaved pairs (DR-31) and three or more messages in turn (DR-32).

The compare with every queued insert was built at commit ``87b9d61`` and measured before it was taken out again at ``37b6de6``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Newest-entry compare
     - Compare with every queued insert
   * - list queue alone, area-driven synthesis (um2; 266.3 before the take-back)
     - 295.4
     - 339.5, and 311.8 without the write pointer's step back
   * - ``malabor_gs_kit2_eco1``, cells after routing with the SRAM clocks one level up (um2, goal at most 6,520)
     - 6,459.9
     - 6,520.8
   * - ``malabor_gs_900_2to1``, cells and taps of the core (%, cap 52.0)
     - 51.8
     - 52.0
   * - two interleaved pairs, events a cycle (``test=rank7_pairs``)
     - 0.438
     - 0.584
   * - three, four and five messages in turn (``test=rank7_rotation``)
     - 0.438, 0.334, 0.334
     - 0.584, 0.501, 0.438

Neither reaches the 0.815 events a cycle that 676 Mpps needs.
With room kept for six events in flight, the queue holds four waiting entries, so most partner inserts reach the engine before their unlink comes, and a dead entry costs a cycle at the head.
A cycle model of the queue and engine with inserts held back behind unlinks sustained one event a cycle only with a deeper queue, about 32 entries for 17 messages in turn, whose storage and compares come to more than 100 um2, which none of the three area goals can carry.
The newest-entry compare stays, ``test=rank7_pairs`` is a known miss outside the sign-off runs, and both findings are open points.

Layout
------

The three levels were built anew from the repaired sources with the stage scripts and settings that made their release layouts, in ``build/kit2/``, ``build/grade900/`` and ``build/outline2to1/``, first at commit ``98ccfc9`` with the newest-entry compare, then at ``87b9d61`` with the compare over every queued insert, and last at ``37b6de6`` and ``ff91f4f``, which took the newest-entry compare back and moved the SRAM clocks of ``malabor_gs_kit2_eco1``.
A level whose inputs did not change between those commits gave the same files again, since every stage runs on a fixed thread count.
The figures below are the flows' own, from the final stage, which extracts as sign-off does, and the cell area is the sum over the final DEF without taps and fillers, which equalled sign-off's ``cell_area_um2`` on the runs that sign-off read.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Cells (um2)
     - Cells and taps, share of core
   * - ``malabor_gs_kit2_eco1``, SRAM clocks on the leaves, newest-entry compare
     - +36.9
     - +15.3
     - 1,755
     - 6,534.2 (sign-off: 6,534.2 and 14.21 mW, both over the goals)
     - 51.7%
   * - the same, SRAM clocks one level up
     - +38.2
     - +14.2
     - 931
     - 6,459.9
     - 51.5%
   * - the same, with the compare with every queued insert
     - +19.9
     - +11.9
     - 1,232
     - 6,520.8
     - 51.6%
   * - ``malabor_gs_900``, SRAM clocks on the leaves
     - +29.3
     - +13.4
     - 2,200
     - 6,605.2 (sign-off: 6,605.2 and 15.26 mW)
     - 51.8%
   * - the same, SRAM clocks one level up
     - +32.3
     - +9.0
     - 1,636
     - 6,555.2
     - 51.7%
   * - ``malabor_gs_900_2to1``, its released settings
     - +33.8
     - +10.7
     - 1,309
     - 6,447.0
     - 51.8%
   * - ``malabor_gs_900``, compare with every queued insert, SRAM clocks on the leaves
     - +24.0
     - +6.0
     - 1,989
     - 6,632.9
     - 51.9%
   * - ``malabor_gs_900_2to1``, compare with every queued insert
     - +37.3
     - +10.2
     - 1,863
     - 6,519.8
     - 52.0%

The SRAM clocks of ``malabor_gs_kit2_eco1`` now hang one tree level above their wrappers' registers, as the derivative's do, which took 824 hold buffers and 74.3 um2 off and brought the level under its area goal.
The grade keeps the leaves, since one level up left hold at FF at +9.0 ps in the flow against its goal of +8.0 ps, and it meets its goals without the change.
Each layout rebuilt from a clean clone gave the same DEF file, byte for byte (section Sign-off).

Sign-off
--------

The record run was one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``0389e43`` beside the project's lock, with an empty ``build/``, from 09:26 to 12:17 on 12-27 (2 hours 51 minutes).
It rebuilt the three levels from synthesis and wrote their rows of ``runs/signoff.csv``.
Each DEF file equalled, byte for byte, the one that an earlier clean clone of ``17761f6`` built, whose layout inputs are the same:

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of the DEF file
   * - ``malabor_gs_kit2_eco1``
     - ``00cbe1db1399fe32f6c7fd179a399eddaf91dc8ba5667ad3e86f96b07208ce27``
   * - ``malabor_gs_900``
     - ``007b2e9908e884e289a15875765094f02069cc64f3b60905c8f7667ecc328f77``
   * - ``malabor_gs_900_2to1``
     - ``df5cd27808e656e8908134f47f5961261430a6847b8af5ee25235d6e89d76341``

.. code-block:: text

   SIGNOFF PASS malabor_gs_kit2_eco1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   bound kit2_eco1 axi_clk late by 185.0 ps, at least 82.0 ps, PASS
   bound kit2_eco1 axi_clk early by 26.6 ps, at least 24.0 ps, PASS
   SIGNOFF PASS malabor_gs_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: pass utilization 51.83% of the core, taps included, is at most 52.0%
   bound g900 axi_clk late by 132.7 ps, at least 82.0 ps, PASS
   bound g900 axi_clk early by 48.3 ps, at least 24.0 ps, PASS
   SIGNOFF PASS malabor_gs_900_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: pass utilization 51.81% of the core, taps included, is at most 52.0%
   limits: PASS, 177893 pins within their limit at the slow corner, least margin rebuffer5581/Y 215.8 ps (at most 320.0)
   lef_pins: PASS, outline 306.720 x 151.200 um and every pin's direction, use, layer and shapes are the pin plan's
   bound o21 axi_clk late by 105.4 ps, at least 82.0 ps, PASS
   bound o21 axi_clk early by 50.0 ps, at least 24.0 ps, PASS

The floorplan and scan check passed on each level, and the LEF check on each against release 1.0's pins or, for the derivative, its own pin plan.
``record`` is not applicable in a run that writes the rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_kit2_eco1``
     - ``malabor_gs_900``
     - ``malabor_gs_900_2to1``
   * - Setup at SS (ps)
     - +38.5 (+38.7)
     - +29.4 (+42.1)
     - +35.0 (+30.1)
   * - Hold at FF (ps)
     - +15.2 (+11.6)
     - +11.8 (+15.1)
     - +10.8 (+13.4)
   * - Standard-cell area (um2)
     - 6,459.9 (6,500.0)
     - 6,605.2 (6,553.5)
     - 6,447.0 (6,418.8)
   * - Standard-cell power at TT (mW)
     - 14.14 (14.11)
     - 15.26 (15.26)
     - 14.95 (14.76)
   * - Static IR drop, VDD and VSS
     - 1.34%, 1.27%
     - 1.46%, 1.37%
     - 1.49%, 1.52%
   * - Cells placed
     - 43,184
     - 45,152
     - 42,839
   * - ``clk`` insertion at SS (ps)
     - 331.0
     - 319.3
     - 209.3
   * - Clock pin offset budget, early and late (ps)
     - 26.6, 185.0 (25.4, 113.1)
     - 48.3, 132.7 (41.2, 145.4)
     - 50.0, 105.4 (48.5, 100.2)
   * - Worst clock-path slew (ps)
     - 62.5
     - 76.0
     - 57.7
   * - Mutants caught, over all modules and in control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup paths at SS run from ``u_flow.e5_grant`` to ``u_sender.over_limit`` (``malabor_gs_kit2_eco1``), from ``u_flow.e4_accepted[0]`` to ``u_sender.s4_hold_high`` (the grade) and from ``u_flow.e4_near1`` to ``u_flow.e4_bytes_high_new[23]`` (the derivative), none of them through the repaired logic.
The grade lost 12.7 ps of setup and gained 51.7 um2 against release 1.3 on the same flow and settings, and its worst path moved to the sender's cap test.

The figure in brackets is that of the level's database before the repair, from the record runs of releases 1.2 and 1.3 and of release 1.4's record run.
The sign-off runs judged the bench, coverage and mutants on the repaired sources, at the grade's period for the grade and the derivative.
Both mutant survivors of each run are described in *Malabor-GS verification*, section Results: ``key_high_open``, which ``make proof-key-high`` shows changes nothing at the ports, and ``e4_refill_ok`` held at 1 in ``e4_refill_stale``, which by argument changes nothing either.

What was not run
----------------

* ``make release``, so no release is cut from these databases.
* The Murphi models, which do not model the repaired rules and which this machine cannot run, since it has no ``rumur``.
* ``test=rank7_pairs`` in the sign-off runs, where it would fail (a known miss).
