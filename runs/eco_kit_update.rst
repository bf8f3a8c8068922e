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

Run on the frozen database with banned cells
--------------------------------------------

The frozen database that the layout flow wrote to ``build/pnr/`` at 06:28 on 25 December, with the checkout at commit ``0fbfd78``, is the first to hold banned cells.
The stage of commit ``2767874`` ran on it with ``make eco ECO_DIR=build/e_eco KIT_UPDATE_DIR=build/e_eco/kit_update ECO_CORES=4-6 ECO_THREADS=3``.

.. list-table::
   :header-rows: 1

   * - Banned gate or register
     - Swapped
     - Twin wider
     - Moved
   * - OAI22xp33 to OAI22xp5
     - 9,011
     - no
     - 57
   * - INVxp33 to INVxp67
     - 2,573
     - no
     - 48
   * - NOR2xp33 to NOR2xp67
     - 1,574
     - yes
     - 627
   * - AOI22xp33 to AOI22xp5
     - 896
     - no
     - 8
   * - NAND2xp33 to NAND2xp5
     - 579
     - no
     - 31
   * - OAI21xp33 to OAI21xp5
     - 569
     - no
     - 21
   * - AOI21xp33 to AOI21xp5
     - 345
     - no
     - 14
   * - NAND3xp33 to NAND3x1
     - 248
     - yes
     - 177
   * - O2A1O1Ixp33 to O2A1O1Ixp5
     - 197
     - yes
     - 107
   * - NOR3xp33 to NOR3x1
     - 196
     - yes
     - 130
   * - SLVT ICG to LVT
     - 167
     - no
     - 5
   * - AOI31xp33 to AOI31xp67
     - 127
     - yes
     - 91
   * - OAI31xp33 to OAI31xp67
     - 86
     - yes
     - 59
   * - SLVT SDFH to LVT
     - 68
     - no
     - 0
   * - all
     - 16,636
     - 2,428
     - 1,375

Legalization of the swaps moved 1,374 frozen cells: 1,190 of the 2,428 wider twins and 184 same-width swapped cells that gave way to them.
It moved no other cell, and the largest move was 3.7 um.
``reports/7_eco_swaps.rpt`` lists the swaps by Vt.

The first route left 7 rule violations (``Lef58EolKeepOut`` and ``Lef58SpacingEndOfLine`` on M2) at three ``SDFHx1`` registers of ``u_class.occupied``.
In each case a moved ``OAI31xp67`` twin abutted the register's left edge, and its pin at that edge left the net no legal way in.
Routing the 15 nets of those cells again left the same 7, and so did routing again the 568 nets of every cell within 4 um, in two earlier runs of the stage.
The stage now moves such a changed cell to sites with a free site on each side; it moved 6 cells, routed 27 nets again, and the next route was clean.

Timing
~~~~~~

Every figure in this table comes from the stage's sessions, on OpenROAD's extraction of the routed wires.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Frozen, kit RC
     - Frozen, scaled RC
     - Swapped, scaled RC
     - ECO, scaled RC
   * - setup at SS
     - +70.8
     - +61.6
     - -51.8 (TNS -868.8)
     - +11.5
   * - hold at SS
     - +26.1
     - +26.0
     - +28.5
     - +28.5
   * - setup at FF
     - +342.8
     - +337.8
     - +332.7
     - +332.7
   * - hold at FF
     - +3.7
     - +4.3
     - +3.0
     - +3.0

The scaled wires cost 9 ps of setup.
The swaps, with their moves and new wires, cost another 113 ps and left 78 ends that missed setup, the worst at ``u_flow.e4_key_new[23]``.
No pin broke a slew, capacitance or fanout limit, the clock slew limit of 80 ps included, before or after repair.
Setup repair resized 18 cells, 7 to a larger drive and 11 to a faster Vt, with no buffer and no change in area to one decimal, and 4 of them moved.
Hold met its 3 ps margin at both corners, so hold repair did not run.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - ``eco_changes.py``
     - Sign-off's frozen check
   * - banned instances swapped one for one
     - 16,636
     - 16,635
     - 16,653 resized, swaps included
   * - cells added
     - 0
     - 0
     - 0
   * - cells removed
     - 0
     - 0
     - 0
   * - cells resized, swaps aside
     - 18
     - 18
     -
   * - frozen cells moved
     - 1,379
     - 1,379
     - 1,379
   * - nets routed again
     - 12,583 marked
     - 13,678 with new wiring
     - 12,570
   * - share of the frozen instances
     - 2.873% of 48,621
     - 2.873% of 48,621
     - 3.10% of 44,447 placed cells (goal)

One swapped cell was resized again by repair, so the script counts 16,635 swaps and 18 resizes.
Its 48,621 frozen instances include taps and macros, and the goal's 44,447 placed cells do not, so the goal's share is the larger.
The router also moved wires of nets that the stage did not mark, to make way.
The banned count of the ECO netlist is 0, and SLVT cells make up 9.6% of it.

Sign-off
~~~~~~~~

``signoff run signoff/malabor_gs_eco.toml --only frozen,placement,routing,corners,parasitics,slack,electrical,clocks,goals -D eco_dir=build/e_eco -D kit_dir=build/e_eco/kit_update`` passed every check it ran but goals.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 233 s
           note: placement: frozen.except allows 1379 changes
   PASS  slack        36 of 36 items passed, 482 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  clocks       16 of 16 items passed, 1079 s
   ERROR goals        4 of 6 items passed, 0 s

Setup at SS was +12.3 ps on the same path as the stage's +11.5 ps, hold +28.8 ps at SS, +13.3 ps at TT and +3.8 ps at FF, clock skew 29.5 ps and the worst clock slew 43.0 ps.
The ECO's own goals passed (moves, additions and removals at 3.10%, no cell removed).
Goals stopped on the two bench figures of the locked limits, which only a run with the bench measures.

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

Sign-off ran only the checks named above on the ECO database; the others, and a whole run, were not run on it.
The hand-off views of the ECO database were not built here.
Every timing figure rests on the SRAM macros' typical-only views and is an estimate.
