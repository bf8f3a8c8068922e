Kit update ECO
==============

The kit update bans the xp33 drive of every gate in the three Vts and the SLVT flops and latches, and it raises wire capacitance by 10% on M1 to M4 and 6% on M5 to M7.
The design takes it by ECO on the frozen routed database, and the frozen RTL and layout scripts stay as they are.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco``
     - ``build/eco/7_eco.odb``, ``7_eco.def``, ``7_eco.v`` and ``7_eco.spef``, with reports in ``build/eco/reports/``
   * - ``make eco-gds``
     - ``build/eco/7_eco.gds``
   * - ``make eco-signoff``
     - sign-off of the ECO database with ``signoff/malabor_gs_eco.toml``

``make eco`` copies ``build/pnr/6_final.odb``, its DEF and netlist into ``build/eco/``, so that a later layout run leaves the ECO's start alone.
The stage in ``eco/kit_update.tcl`` then works on the copy in these steps:

#. It reads the updated kit's Liberty at both corners, the functional constraints with the scan enable free, and the scaled layer RC from ``make kit-update``.
#. It swaps each banned instance for the twin that ``build/kit_update/banned_cells.txt`` names, legalizes the swapped cells with every other cell locked, and routes again the nets whose pins moved or changed shape. A change of Vt alone keeps every pin, so its wires stay.
#. It extracts the routed wires with the scaled rules and times both corners.
#. It repairs slew and capacitance, then setup by sizing, pin swaps and buffers alone, and hold only where an end misses 3 ps.
#. It legalizes the new and resized cells with the others locked, routes their nets again, fills the rows, writes the database, and extracts and times it once more.

The stage fails if a banned instance has no one-for-one swap or remains at the end, and ``make eco`` runs ``scripts/count_banned.py --none`` on the ECO netlist.
``build/eco/reports/7_eco_summary.rpt`` holds the counts below, and ``7_eco_moved.txt`` names every frozen cell that moved.
Sign-off's frozen placement fails on such a cell until you list it under ``except`` in the ``[frozen]`` table of ``signoff/malabor_gs_eco.toml``.

The sign-off configuration gives the updated cell LEF as ``[platform]`` and the updated Liberty with the scaled extraction rules as its three corners.
It reads the ECO's DEF, because the sign-off command's OpenROAD refused the router's database (schema revision 0.139 against its 0.129).
Its ``[frozen]`` table compares logic, pins, outline and placement with ``build/eco/6_final.def``.

Runs on the frozen database
---------------------------

The layout was rebuilt twice while the stage was written, and ``make eco`` ran on each frozen database that ``make final`` left in ``build/pnr/``.
The first still had one slew miss, which the flow's later repair with a slew margin removed.
On none of them did ``count_banned.py`` find a banned instance, since synthesis and repair already keep clear of the xp33 gates and read no SLVT register library.

.. list-table::
   :header-rows: 1

   * - Frozen database
     - Cells and taps
     - Banned
     - Setup at SS, kit RC (ps)
     - Setup at SS, scaled RC (ps)
     - Hold at FF, scaled RC (ps)
     - ECO changes
   * - first
     - 48,567
     - 0
     - +45.6
     - +31.6
     - +8.4
     - one cell from LVT to SLVT
   * - second, with the flow's slew margin
     - 48,553
     - 0
     - +56.2
     - +41.7
     - +8.5
     - none
   * - third
     - 48,926
     - 0
     - +64.4
     - +51.1
     - +9.8
     - none

Slack in this table is the flow's own on extracted wires.
Where the ECO changes nothing, ``7_eco.def`` equals the frozen DEF byte for byte, and sign-off's frozen check then stops with the line below.
The ECO database is then the frozen one with the updated kit's views, and that check has nothing to compare.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself

First frozen database
---------------------

The first frozen database has 44,413 logic cells.

.. code-block:: text

   count_banned: 44413 cells, 0 banned, 0 without a one-for-one swap

The scaled capacitance took 14 ps of setup at the slow corner and moved hold by under 1 ps.
It also pushed the one slew miss that the frozen layout already had, at ``hold16752/Y``, from 325 ps to 339 ps against the limit of 320 ps.
That ``HB1xp67`` drives 90 um of wire to ``addr_in[2]`` of flow-state bank 6.
Repair changed it from LVT to SLVT at the same size, which keeps its pins, so no wire changed.
No end was under the 5 ps of setup or the 3 ps of hold that repair aims at, so neither repair changed anything.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, kit RC
     - Frozen, scaled RC
     - ECO, scaled RC
     - ECO, sign-off
   * - setup at SS (ps)
     - +45.6
     - +31.6
     - +31.6
     - +58.8
   * - hold at SS (ps)
     - +26.6
     - +27.3
     - +27.3
     - +27.5
   * - hold at TT (ps)
     -
     -
     -
     - +15.3
   * - setup at FF (ps)
     - +323.6
     - +318.8
     - +318.8
     - +329.4
   * - hold at FF (ps)
     - +8.1
     - +8.4
     - +8.4
     - +8.1
   * - pins over the slew limit
     - 1
     - 1
     - 0
     - 0

The first three columns are the flow's own timing on extracted wires, and the last is sign-off's, in which the worst slew is 293 ps at ``hold16752/Y``.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Sign-off's frozen check
   * - banned instances before
     - 0
     -
   * - banned instances after
     - 0
     -
   * - cells added
     - 0
     - 0
   * - cells resized, swaps aside
     - 1
     - 1
   * - frozen cells moved
     - 0
     - 0
   * - nets routed again
     - 0
     - 0
   * - share of the 44,413 cells, swaps aside
     - 0.002%
     -

SLVT cells make up 6.0% of the ECO netlist.
The cell and tap area stays at 6,673.6 um2, and the router's check found no violation.

An earlier version of the stage ran hold repair even though no end missed.
The repair then padded 20 ends that met hold narrowly with 12 buffers, which sign-off counted as 12 cells added and 25 nets routed again, and hold at FF stayed at 8.1 ps.
The stage now runs hold repair only when an end misses its margin.

On the same worst setup path (``u_axi.req_wstrb[1]`` to ``u_regs.cfg_unsched_bytes[7]``), the stage reads an arrival of 1,364.5 ps where sign-off reads 1,343.0 ps.
The stage is the more pessimistic by 27 ps of setup, and the cause was not looked into.
For hold the two agree within 0.3 ps.

Swaps on planted databases
--------------------------

Because the frozen netlist holds no banned cell, the swap steps were run on two copies of the frozen database with banned cells planted in them.
These copies stay out of the repository.

.. list-table::
   :header-rows: 1

   * - Planted
     - Swapped
     - Moved
     - Nets routed again
     - Router's violations
   * - 40 each of ``INVxp33``, ``NAND2xp33``, ``NOR2xp33`` and ``OAI22xp33`` in LVT, ``AOI21xp33`` in SLVT and ``SDFHx1`` in SLVT, each in place of its twin
     - 240
     - 0
     - 488
     - 0
   * - 20 ``NOR2xp33`` in ``NAND2xp5`` sites that abut the next cell
     - 20
     - 20
     - 52
     - 0

In the first copy every swap restored the frozen cell, and timing came within 0.5 ps of the frozen layout's.
The second copy changes the logic on purpose and shows only the mechanics.
Its twin ``NOR2xp67`` is 0.108 um wider, so the placer moved all 20, and ``7_eco_moved.txt`` listed them.

What was checked and what was not
---------------------------------

Sign-off runs with ``--only`` judged the ECO database of the first and of the second frozen database.
On the first, the checks lock, structure, frozen, placement, grid, macros, routing, corners, parasitics, slack, electrical, clocks, sdc, constrained, exceptions, drc and lvs passed, and antenna was not applicable.
The DRC deck ran on 97 of the die's 484 windows, as the command draws them.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 147 s
   PASS  slack        36 of 36 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 305 s
   figures: ... setup_slack_ns=0.058779 hold_slack_ns=0.008116 timed_endpoints=42976

On the second, placement, routing, corners, parasitics, slack, electrical, clocks and sdc passed, with setup +60.3 ps at SS, hold +15.3 ps at TT and +8.2 ps at FF, and frozen failed as shown above.
Nothing of sign-off ran on the ECO database of the third.

The checks design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, power, ir, rebuilt, levels, goals, faults and record were not run on any ECO database.
The hand-off views of the ECO database were not built.
Every timing figure rests on the SRAM macros' typical-only views and is an estimate.

Whole sign-off of the ECO on the signed-off frozen database
-----------------------------------------------------------

``make kit-update eco-gds eco-signoff`` ran on the frozen database of commit ``3ad1e84``, the layout whose whole sign-off passed.
The stage found nothing to change, so the ECO database equals the frozen one.

.. code-block:: text

   banned instances before                 0
   banned instances after                  0
   cells added                             0
   cells resized, swaps aside              0
   frozen cells moved                      0
   nets routed again                       0

The sign-off command passed 28 checks against the updated kit, with the scaled extraction rules at every corner.
Setup slack at SS fell from +80.3 ps on the kit's rules to +74.2 ps, hold at FF was +8.9 ps, clock skew 48.8 ps, IR drop 1.34% and DRC clean.
Two checks did not pass.
The frozen check refused to compare a database with its own copy, which the pending list carries as a row of the command's, with the stage's summary above standing in.
The record check had no row for the ECO configuration in ``runs/signoff.csv``, which a recording run of placement, slack and clocks then added.
The whole run ended ``SIGNOFF FAIL`` on these two checks, and it was not repeated after the pending row and the recorded figures were added.
A run of the frozen check alone then gave ``OPEN``, so a repeated whole run is expected to end ``SIGNOFF OPEN``, which is not a sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design, kit rules
     - ECO, updated kit and scaled rules
   * - setup slack at SS (ps)
     - +80.3
     - +74.2
   * - hold slack at FF (ps)
     - +8.8
     - +8.9
   * - banned instances
     - 0
     - 0
   * - instances changed
     - 
     - 0 of 44,772
