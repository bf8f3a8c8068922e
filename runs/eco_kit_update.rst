Kit update ECO
==============

The kit update bans the xp33 drive of every gate in the three Vts and the SLVT flops, latches and clock gates, and it raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7.
The design takes it by ECO on the frozen routed database, and the frozen RTL and layout scripts stay as they are.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make kit-update``
     - ``build/kit_update/``: the updated Liberty and cell LEF, the banned cells' own Liberty in ``banned/``, the scaled RC settings and extraction rules, and ``banned_cells.txt`` with each banned cell's twin
   * - ``make eco``
     - ``build/eco/7_eco.odb``, ``7_eco.def``, ``7_eco.v`` and ``7_eco.spef``, with reports in ``build/eco/reports/``
   * - ``make eco-gds``
     - ``build/eco/7_eco.gds``
   * - ``make eco-signoff``
     - the change count and the sign-off of the ECO database with ``signoff/malabor_gs_eco.toml``

``ECO_DIR`` moves the ECO's folder, ``ECO_CORES`` pins its sessions to cores (``4-6``, say) and ``ECO_THREADS`` sets their threads.
Pass ``ECO_SIGNOFF_FLAGS`` to add options such as ``--only`` or ``--out`` to the sign-off run.

How the stage works
-------------------

``make eco`` copies ``build/pnr/6_final.odb``, its DEF and netlist into the ECO's folder, so that a later layout run leaves the ECO's start alone.
``eco/frozen_timing.tcl`` then times the frozen layout on the kit's wires and on the scaled ones, and ``eco/kit_update.tcl`` works on the copy in these steps:

#. It reads the updated kit's Liberty at both corners, the functional constraints with the scan enable free, and the scaled RC settings.
#. It swaps each banned instance for the twin that ``banned_cells.txt`` names. A register or clock gate takes its LVT copy, and a gate the weakest allowed drive of the same gate and Vt. The twins of NOR2, NAND3, NOR3, AOI31, OAI31 and O2A1O1I are wider than the banned cell.
#. It legalizes the swapped cells with every other cell locked, so that a wider twin with no free site beside it moves to the nearest free sites and no other cell moves.
#. It routes again the nets of moved cells, and the nets on a pin whose old shape does not lie within the twin's, where the wire's via may no longer land. A change of Vt alone keeps every pin, and so does a same-width twin on most pins, so those wires stay.
#. It routes in detail and checks the wires. Nets that a fault names are routed again, and from the second try a changed cell beside a fault moves to sites with a free site on each side.
#. It extracts the wires in OpenROAD with the scaled rules, as sign-off does (``runs/eco_extraction.rst`` gives the reason), and times both corners.
#. It splits each clock feed that crosses the SRAM band to an SRAM clock buffer whose pin reads within 5 ps of the 80 ps clock-path limit: the SRAM buffers move beside their pins, and a new clock buffer across the band drives them and the feed's far leaves. It routes the changed nets, extracts and times again.
#. It repairs slew and capacitance, sizes up clock drivers whose nets break the clock slew limit, repairs setup by sizing, pin swaps and buffers alone, and repairs hold only where an end misses 3 ps.
#. It legalizes and routes the repaired cells in the same way, fills the rows, writes the database and times it once more.

``make eco`` then fails on any banned instance left (``scripts/count_banned.py --none``), and ``scripts/eco_changes.py`` compares ``6_final.def`` with ``7_eco.def``.
It counts cells added, removed, resized other than by a swap, and moved, and fails at 5% of the frozen instances or more, on a moved macro, fixed cell or pin, or on a changed die or core.
Only when it passes does it write ``reports/7_eco_frozen_except.toml``, which names every moved cell for sign-off's frozen check.

Sign-off's frozen check needs two things that the updated kit lacks.
It reads the frozen start, which holds banned cells, so the configuration reads both layouts with the installed kit's cell LEF, whose abstracts equal the updated kit's for every allowed cell.
It also compares the logic, so each corner gets the banned cells' own Liberty as extra Liberty.
Without it, a start with banned cells gave 26,666 logic changes, and with it none.
The configuration's goals hold the moves, additions and removals under 5% of the placed cells, and no cell removed, on the frozen check's figures, while ``eco_changes.py`` counts the resizes that the frozen check lumps with the swaps.

Runs on frozen databases with banned cells
------------------------------------------

Two frozen databases with banned cells were taken through the ECO, each as the layout flow wrote it to ``build/pnr/``: one at 06:28 on 25 December, with the checkout at commit ``0fbfd78``, and one at 07:17, with the checkout at commit ``e6e0df7``.
Each ran with ``make eco ECO_DIR=build/e_eco KIT_UPDATE_DIR=build/e_eco/kit_update ECO_CORES=4-6 ECO_THREADS=3``, the first with the stage of commit ``2767874`` and the second with that of commit ``35cd538``.
Sign-off ran with ``signoff run signoff/malabor_gs_eco.toml --only ... -D eco_dir=build/e_eco -D kit_dir=build/e_eco/kit_update`` and the checks named below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 06:28
     - 07:17
   * - frozen cells, taps and macros
     - 48,621
     - 49,334
   * - banned instances swapped
     - 16,636
     - 16,992
   * - of them with a wider twin
     - 2,428
     - 2,408
   * - frozen cells moved by legalizing the swaps
     - 1,374
     - 1,363
   * - frozen cells moved in all
     - 1,379
     - 1,368
   * - cells resized, swaps aside
     - 18
     - 5
   * - cells added or removed
     - 0
     - 0
   * - changed beyond the swaps (``eco_changes.py``)
     - 2.873%
     - 2.783%
   * - nets routed again (stage, sign-off)
     - 12,583, 12,570
     - 10,861, 11,205
   * - setup at SS, frozen, kit RC (ps)
     - +70.8
     - +68.2
   * - setup at SS, frozen, scaled RC (ps)
     - +61.6
     - +47.4
   * - setup at SS, swapped, scaled RC (ps)
     - -51.8
     - +3.4
   * - setup at SS, ECO, scaled RC (ps)
     - +11.5
     - +5.0
   * - hold at FF, frozen, kit RC (ps)
     - +3.7
     - +15.0
   * - hold at FF, ECO, scaled RC (ps)
     - +3.0
     - +10.2
   * - setup at SS, ECO, sign-off (ps)
     - +12.3
     - +5.5
   * - hold at SS, TT and FF, ECO, sign-off (ps)
     - +28.8, +13.3, +3.8
     - +43.8, +25.2, +11.4
   * - moves, additions and removals, sign-off's goal
     - 3.10% of 44,447
     - 3.03% of 45,160

Slack in the stage's rows is the stage's own, on OpenROAD's extraction of the routed wires, so it reads as sign-off does (``runs/eco_extraction.rst``).
On both databases legalization moved only swapped cells, none further than 3.7 um, and no frozen cell that the ECO did not change.
``reports/7_eco_swaps.rpt`` lists the swaps by Vt, and ``reports/7_eco_moved_cells.txt`` the moved cells.

Swaps on the database of 07:17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Banned gate or register, every Vt
     - Swapped
     - Twin wider
     - Moved
   * - OAI22xp33 to OAI22xp5
     - 9,179
     - no
     - 63
   * - INVxp33 to INVxp67
     - 2,593
     - no
     - 62
   * - NOR2xp33 to NOR2xp67
     - 1,631
     - yes
     - 626
   * - AOI22xp33 to AOI22xp5
     - 980
     - no
     - 10
   * - OAI21xp33 to OAI21xp5
     - 638
     - no
     - 18
   * - NAND2xp33 to NAND2xp5
     - 590
     - no
     - 21
   * - AOI21xp33 to AOI21xp5
     - 399
     - no
     - 20
   * - NAND3xp33 to NAND3x1
     - 232
     - yes
     - 178
   * - O2A1O1Ixp33 to O2A1O1Ixp5
     - 176
     - yes
     - 99
   * - NOR3xp33 to NOR3x1
     - 168
     - yes
     - 115
   * - SLVT ICG to LVT
     - 115
     - no
     - 9
   * - AOI31xp33 to AOI31xp67
     - 103
     - yes
     - 74
   * - OAI31xp33 to OAI31xp67
     - 98
     - yes
     - 73
   * - SLVT SDFH to LVT
     - 90
     - no
     - 0
   * - all
     - 16,992
     - 2,408
     - 1,368

Of the 1,368 moved cells, 1,165 are wider twins and 203 same-width swapped cells that gave way to them.
The scaled wires cost 21 ps of setup at the slow corner, and the swaps with their moves and new wires another 44 ps, which left no end short of zero and one short of the 5 ps margin.
Setup repair resized 5 cells (2 to a larger drive, 1 to a smaller one and 2 to a faster Vt), with no buffer and no change in area to one decimal.
Hold met its margin, so hold repair did not run.

This frozen layout already breaks the clock slew limit of 80 ps at four pins of the net ``clknet_6_4__f_clk`` on the kit's wires (98.6 ps at ``clkbuf_leaf_57_clk/A``), and 102.2 ps on the scaled ones.
The stage sized the net's driver from ``BUFx12f`` to ``BUFx24``, which took the worst pin only to 101.1 ps, since the long wire sets that slew, so it gave the driver its own cell back.
The net is left to the frozen layout's clock tree, and the ECO database keeps the miss.
Sign-off's clocks check passed, since it judges the slew at register clock pins at the typical corner (45.4 ps against 60 ps), and the limit at every pin of the tree at the slow corner is the project's own check, which was not run here.

Sign-off of this ECO database passed frozen, placement, routing, corners, parasitics, slack, electrical, clocks, structure, grid, macros, sdc, constrained, exceptions, drc and lvs.
Its worst setup path at SS, from ``u_grant.held_q[0]`` to the write data of flow-state bank 0, read +5.5 ps, where the stage read +5.0 ps.
Goals passed the ECO's own two and stopped, as on the database of 06:28 below, on the two bench figures of the locked limits.

Faults of the first route
~~~~~~~~~~~~~~~~~~~~~~~~~

On the database of 06:28 the first route left 7 rule violations (``Lef58EolKeepOut`` and ``Lef58SpacingEndOfLine`` on M2) at three ``SDFHx1`` registers of ``u_class.occupied``.
In each case a moved ``OAI31xp67`` twin abutted the register's left edge, and its pin at that edge left the net no legal way in.
Routing the 15 nets of those cells again left the same 7, and so did routing again the 568 nets of every cell within 4 um, in earlier runs of the stage.
The stage now moves such a changed cell to sites with a free site on each side.
It moved 6 cells there and routed 27 nets again, and on the database of 07:17 it moved 13 cells and routed 56 nets again after 8 violations; both next routes were clean.

Sign-off of the ECO on the database of 06:28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the checks run (frozen, placement, routing, corners, parasitics, slack, electrical, clocks, structure, grid, macros, sdc, constrained, exceptions, drc, lvs and goals), all passed but goals, and antenna was not applicable.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 233 s
           note: placement: frozen.except allows 1379 changes
   PASS  slack        36 of 36 items passed, 482 s
   PASS  clocks       16 of 16 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1311 s
   ERROR goals        4 of 6 items passed, 0 s

Setup at SS was +12.3 ps on the stage's worst path, whose slack the stage read as +11.5 ps, and the worst clock slew 43.0 ps with 29.5 ps of skew.
The ECO's own goals passed (moves, additions and removals at 3.10% of the 44,447 placed cells, no cell removed).
Goals stopped on the two bench figures of the locked limits, which only a run with the bench measures.
The frozen check counted 16,653 cells resized, which holds the swaps, and ``eco_changes.py`` counted the resizes apart from them.
Its 48,621 frozen instances include taps and macros and the goal's placed cells do not, so the goal's share is the larger.

Planted databases
-----------------

Before the frozen database with banned cells existed, the stage ran on a copy of the frozen layout with 17,006 cells turned into banned ones, 300 of them ``NAND2xp5`` sites that took a ``NOR2xp33`` so that their twin needed room.
That copy stays out of the repository.
There the stage moved 182 of the 300.
It marked 8,985 nets to route again, but 19,401 came out with new wiring, because the swaps were made inside the incremental global route, which then routed the nets of every swapped cell again.
The swaps now come before that route starts, and only the marked nets join it, which took the count to 9,369 nets with new wiring.
Earlier runs on frozen databases without banned cells changed nothing, and the frozen check then rightly had nothing to compare.

What was checked and what was not
---------------------------------

The change count was seen to fail on bad input: a copy of the frozen DEF with one cell in sixteen moved by one site gave 5.717% and exit 1, and a copy with one SRAM moved and a truncated copy also failed.
``make kit-update`` was seen to fail on a copy of the kit whose RC settings lack M5.

Sign-off ran only the checks named above on the two ECO databases.
Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, power, ir, rebuilt, levels, faults and record were not run on either, and neither was a whole run.
The hand-off views of the ECO database were not built here.
Every timing figure rests on the SRAM macros' typical-only views and is an estimate.

First release run
-----------------

The first release run built the frozen database from a clean clone of commit ``1c09df9`` and ran ``make eco`` on it through ``make signoff``.
The stage swapped all 16,872 banned instances of 46 cell types, among them 115 SLVT clock gates, which took their LVT twins.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Twin
     - Swapped
   * - ``OAI22xp33``, RVT, LVT and SLVT
     - ``OAI22xp5``
     - 9,118
   * - ``INVxp33``, RVT, LVT and SLVT
     - ``INVxp67``
     - 2,575
   * - ``NOR2xp33``, RVT (wider twin)
     - ``NOR2xp67``
     - 996
   * - ``AOI22xp33``, RVT
     - ``AOI22xp5``
     - 730
   * - the 38 other types
     - 
     - 3,453

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - frozen cells moved, of them swapped cells
     - 1,530, 1,529
   * - cells resized beyond the swaps, added, removed
     - 1, 0, 0
   * - changed beyond the swaps (``eco_changes.py``), of the 49,338 frozen instances
     - 3.10%
   * - moves, additions and removals (sign-off's goal), of the 45,164 placed cells
     - 3.39%, goal at most 4.99%
   * - nets routed again
     - 12,187
   * - setup at SS in the stage after the swaps, after repair
     - +20.0 ps, +20.0 ps
   * - sign-off of the ECO database: setup at SS, hold at FF
     - +20.7 ps, +12.4 ps
   * - frozen check: logic, pins, outline, placement beyond the listed moves
     - 0 changes each

The frozen database had +83.4 ps of setup at SS in the same run, so the swaps and the scaled wire capacitance cost 62.7 ps, and repair had nothing to mend.
The sign-off of that first ECO database:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 120 s
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own clock-path slew check then found the clock pin of flow-state bank 1 at 82.3 ps at SS.
The stage of commit ``c3420b2`` answered by moving the two SRAM clock buffers of that feed a third of the way nearer their pins, and ran again in the same checkout on the same frozen database, followed by ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` and ``make eco-checks``.
It moved 1,531 frozen cells (2 of them not swapped cells), kept +20.7 ps of setup and +12.8 ps of hold in sign-off, and left the feed's far leaf at 80.03 ps, 0.03 ps over the limit:

.. code-block:: text

   eco: sram_clock_buffer_8 moved a third of the way to its SRAM pin, which read 78.4 ps
   eco: sram_clock_buffer_9 moved a third of the way to its SRAM pin, which read 78.8 ps
   eco_changes: share of the frozen instances (%)           3.105
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock_slew: func SS over: 80.0 ps at clkbuf_leaf_57_clk/A (buffer, limit 80 ps)
   checks: 3 passed, 1 failed

Split of the feed across the SRAM band
--------------------------------------

The own clock-path slew check read 80.03 ps at ``clkbuf_leaf_57_clk/A`` on the ECO database of the first release run (stage of commit ``c3420b2``).
The stage of commit ``04829eb`` ran on the same frozen database (that run's ``6_final.odb``) in a folder of its own, and these figures come from that run and from OpenSTA with the netlists and SPEF named.

The feed ``clknet_6_4__f_clk`` runs from ``clkbuf_6_4__f_clk`` at (101.9, 11.1) in the south rows to four leaves beside it, to ``clkbuf_leaf_56_clk`` and ``clkbuf_leaf_57_clk`` at y = 99.4 in the north rows, and to ``sram_clock_buffer_8`` and ``_9``.
The flow had meant those two to stand halfway to the clock pins of flow-state banks 0 and 1, at y = 96.5 on the top edge of the SRAM band, but the band and its channels hold no rows, so they stood at y = 12.2 beside the driver.
The stage of ``c3420b2`` moved them a third of the way to their pins, and legalization put them back in the south rows (one of them 33.3 um away), so the move changed nothing but the feed's route.

.. list-table::
   :header-rows: 1

   * - Layout
     - Far leaf input (ps)
     - SRAM pins, banks 0 and 1 (ps)
     - SRAM pin arrival, bank 0 (ps)
   * - frozen, kit's wires (router's SPEF)
     - 66.8
     - 76.5, 76.0
     - 313.7
   * - after the swaps, scaled wires
     - 74.6
     - 78.4, 81.4
     - 325.4
   * - ECO of ``c3420b2``: buffers moved a third of the way, feed routed again
     - 80.03
     - 79.7, 72.8
     - 327.0
   * - trial: buffers beside their pins, on the same feed
     - 90.5
     - 25.9, 25.9
     - 327.9
   * - ECO of ``04829eb``: feed split by ``sram_feed_buffer_0``
     - 22.6
     - 24.0, 27.4
     - 341.0

All at SS, ``func``.
Sizing the feed's driver and both SRAM buffers up to ``BUFx24`` without a move would have left the bank 1 pin at 78.7 ps and the far leaf at 71.4 ps, by OpenSTA on the swapped layout's parasitics with the cells changed in the netlist, with the routes unchanged; a wider cell changes its pins, and the rerouted feed of ``c3420b2`` had cost 5.4 ps at the far leaf.
Moving the SRAM buffers beside their pins on the same feed put two more loads at the far end of the 90 um wire and took the far leaf to 90.5 ps; setup repair then added 249 cells and left -87.9 ps at SS.
Splitting the feed leaves one load at the end of the long wire, 54.5 ps at the new buffer's input.

.. code-block:: text

   eco: sram_feed_buffer_0 (BUFx16f_ASAP7_75t_L) placed at (102.66, 98.02) drives clkbuf_leaf_56_clk/A clkbuf_leaf_57_clk/A sram_clock_buffer_8/A sram_clock_buffer_9/A from clknet_6_4__f_clk
   eco: feeds changed 3 cells, moved 2 of them, and routes 4 nets again
   eco: slow setup worst slack 20.0 ps, TNS 0.0 ps
   eco: fast hold worst slack 11.3 ps, TNS 0.0 ps
   eco_changes: cells added                                     1
   eco_changes: share of the frozen instances (%)           3.105
   clock_slew: func SS worst 62.5 ps at u_class.class_groups[3].u_group.class_entry[1].tail_sender_q[5]$_DFF_P_/CLK, 0 of 10906 tree pins over the limit
   PASS  frozen       5 of 5 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 526 s
   figures: period_ns=1.2048 setup_slack_ns=0.020659 hold_slack_ns=0.012653

The sign-off lines are from ``signoff run signoff/malabor_gs_eco.toml --only frozen,slack,clocks,electrical`` on that database; every clock-tree pin met the limit in both modes at SS, TT and FF.
The SRAM clocks of banks 0 and 1 now arrive 15.6 ps later than after the swaps, and sign-off read +20.7 ps of setup and +12.7 ps of hold, against +20.7 ps and +12.8 ps on the ECO database of ``c3420b2``.
The whole sign-off of this stage is in the release run (*Release 1.0 run*).
