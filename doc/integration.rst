Malabor-GS integration notes
============================

Malabor-GS is a hardened block of 432.00 by 108.00 um that schedules the grants of one 800G port.
The chip places two copies of it, one for each port, each in a strip between its port's receive pipeline to the north and transmit engine to the south.
The two copies share no signal, and each has separate clocks, resets, links, AXI4-Lite slave and scan chains.
Its ports and registers are specified in *Malabor-GS interface*, and its layout is described in *Malabor-GS floorplan and clocking*.
The chip takes one of three databases with the same function, the block with the ``UNSCHEDULED`` counter and the repairs of four scheduling faults, all built anew from the present sources.
``malabor_gs_kit2_eco1`` runs at 830 MHz and the speed grade ``malabor_gs_900`` at 900 MHz, both in the 4:1 outline with release 1.0's pins (sections Level with the unscheduled-flag counter and 900 MHz speed grade).
A chip whose floorplan leaves the block a 2:1 slot can take ``malabor_gs_900_2to1``, the grade's netlist in an outline of 306.72 by 151.20 um (section 900 MHz grade in a 2:1 outline).
The sections before them give the views and figures of the databases of releases 1.0 and 1.1, which build at commit ``19f0a19``.

Views
-----

``make handoff`` writes the views of the frozen database into ``build/handoff/frozen/`` and those of the ECO database into ``build/handoff/eco/``.
``make handoff-frozen`` and ``make handoff-eco`` build one set.
The database files are named by ``HANDOFF_FROZEN`` and ``HANDOFF_ECO`` (``build/pnr/6_final`` and ``build/eco/7_eco`` without their extensions), and the folder by ``HANDOFF_DIR``.
Make rebuilds a database first when any of its sources is newer.
To write the views of a database as it stands, give make ``-o`` for each of its files, or name a copy of it.
Both sets took about ten minutes on two cores.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``malabor_gs.gds``
     - the layout, with the SRAM cells empty
   * - ``malabor_gs.lef``
     - the abstract: outline, pins, supply pins and obstructions
   * - ``malabor_gs.v``
     - the netlist, without taps and fillers
   * - ``malabor_gs_slow.lib``, ``malabor_gs_fast.lib``
     - the timing view at SS, 0.63 V, 100 C and at FF, 0.77 V, 0 C
   * - ``malabor_gs_slow.spef``, ``malabor_gs_fast.spef``
     - the extracted parasitics of the routed wires
   * - ``malabor_gs_func_slow.sdc``, ``malabor_gs_func_fast.sdc``, ``malabor_gs_shift_slow.sdc``, ``malabor_gs_shift_fast.sdc``
     - the constraints of each mode at each corner
   * - ``run.txt``
     - the commit, marked ``with local changes`` when the make file, scripts or constraints of the views differ from it, the database and the time of the run

The ECO's Liberty views come from the cell libraries of the updated kit (``make kit-update``), and its parasitics from the updated kit's extraction rules, whose wire capacitance is 10% higher on M1 to M4 and 6% higher on M5 to M7.
Use the ECO's views for the chip, because the updated kit no longer offers the cells that it bans.
The frozen views show the block before the update.

The kit has no layout for the SRAMs, so their cells are empty in the GDS, and sign-off took them as black boxes with their LEF pins.
Your GDS merge has to supply them or treat them the same way.

Placement and pins
------------------

Place each copy in the R0 orientation, with its north edge towards the receive pipeline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch (um)
   * - north
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, with ``clk`` and ``rst_n`` in their middle, centred on x = 205.49 um
     - M5
     - 0.192
   * - south
     - ``gnt_valid``, ``gnt_ready``, ``gnt_data``, centred on x = 205.49 um
     - M5
     - 0.192
   * - west
     - ``axi_*``, ``cpl_*``, ``scan_*``, with ``axi_clk`` and ``axi_rst_n``
     - M4
     - 0.528
   * - east
     - none
     -
     -

Each pin is a minimum-area shape on a routing track, ending on the die edge.
The abstract blocks M1 to M9 over the whole outline, so no wire of the chip may cross the block, and you reach each pin from outside its edge on the pin's layer.

Power
-----

The supply pins are the block's top straps: M8 straps run east to west, 1.6 um wide at a pitch of 21.6 um, and M9 straps run north to south, 0.64 um wide at a pitch of 10.8 um, each pitch with one VDD and one VSS strap.
Connect the chip's grid to every M9 strap of both nets.

The specification allows a static IR drop of 3% on each rail.
In the chip the drop inside the block adds to that of the chip's grid up to the M9 straps, so the chip's grid may take only what the block leaves.
The figures below are those of the release run of commit ``04829eb`` (*Release 1.0 run* in ``runs/``) on the frozen layout, which fed each rail at all its M9 pin shapes (39 for VDD, 40 for VSS).
The sign-off of the ECO database in the same run read the drop given under `What the ECO changed`_.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Limit
     - Left for the chip's grid
   * - VDD
     - 1.34% (9.41 mV)
     - 3%
     - 1.66%
   * - VSS
     - 1.27% (8.86 mV)
     - 3%
     - 1.73%

The same run measured 103.2 mW at the typical corner on the testbench's sustained workload, 89.0 mW of it in the SRAMs.
The drop takes the specification's SRAM powers of 3.0, 2.0 and 1.2 mW for the three macros, and the total takes the SRAMs' typical-only views, so both are estimates.

Clocks
------

``clk`` enters at the north centre between the header pins, and ``axi_clk`` enters on the west edge beside the host column, whose registers it clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axi_clk``
   * - ``func``
     - 1,204.8 ps (830 MHz)
     - 2,409.6 ps (415 MHz)
   * - ``shift``
     - 10 ns
     - 10 ns

The block was closed with 36 ps of setup and 8 ps of hold uncertainty on both clocks, derates of 5% early and late on cells and nets, and 10% on the SRAMs.

``axi_clk`` is divided by two from the source of ``clk``, and its rising edges fall on every other rising edge of ``clk``.
The block has no synchronizer, and the paths between the two domains are timed in one core period, with the rising edges of both clocks at time zero at their pins.
Deliver the two clocks so that these edges reach the block's pins together, within the budget under `Offset between the clock pins`_.
Sign-off took the offset between the pins as zero, and any offset adds to the skew of those paths.

The release run measured these mean arrivals at the registers of the frozen layout, from the clock pins.
Inside the block the tree of ``clk`` is thus about 160 ps longer than that of ``axi_clk`` at SS, and sign-off has timed the paths between the domains with that difference.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 267.4
     - 200.9
     - 163.2
   * - ``axi_clk``
     - 109.3
     - 78.9
     - 62.0

The registers on port paths of ``clk`` lie within 12.3 ps of the mean at SS, against sign-off's limit of 60.2 ps.
The figures of the views are in the table under `Layout figures`_.

Offset between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``axi_clk`` reaches its pin later than ``clk`` reaches its own, the paths from ``clk`` to ``axi_clk`` gain that offset in setup slack and lose it in hold slack.
The paths from ``axi_clk`` to ``clk`` lose it in setup slack and gain it in hold slack, and an early ``axi_clk`` does the reverse.
The table gives the worst slack of the paths between the domains in ps, and the offset of ``axi_clk`` at its pin that each corner allows.
There are 42 endpoints from ``clk`` to ``axi_clk`` and 379 from ``axi_clk`` to ``clk``, in both databases.

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - ``clk`` to ``axi_clk`` setup
     - ``clk`` to ``axi_clk`` hold
     - ``axi_clk`` to ``clk`` setup
     - ``axi_clk`` to ``clk`` hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - Frozen
     - SS
     - +427.8
     - +221.1
     - +241.4
     - +117.0
     - 221.1
     - 117.0
   * - Frozen
     - FF
     - +745.8
     - +127.2
     - +730.5
     - +28.2
     - 127.1
     - 28.1
   * - ECO
     - SS
     - +403.9
     - +223.2
     - +197.1
     - +99.2
     - 197.1
     - 99.2
   * - ECO
     - FF
     - +721.9
     - +128.6
     - +707.6
     - +15.8
     - 128.6
     - 15.8

The budget of a database is the least offset over both directions and both corners.
Hold at FF bounds it on both sides.

.. list-table::
   :header-rows: 1

   * - Database
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - Frozen
     - 127.1 ps
     - 28.1 ps
   * - ECO
     - 128.6 ps
     - 15.8 ps

Use the ECO's budget for the chip, so that ``axi_clk`` reaches its pin at most 15.8 ps before and at most 128.6 ps after ``clk`` reaches its own, at every corner.
The early side is short because the tree of ``clk`` is about 100 ps longer than that of ``axi_clk`` at FF, and the configuration registers that the host writes sit behind a clock gate at its end.
The slack includes the constraints' uncertainty of 36 ps for setup and 8 ps for hold and their derates.
Port paths are not part of the budget, because each port's delay counts from its own clock pin, and no path between the domains starts or ends at a port.
The ``shift`` mode has at least as much slack between the domains.
No path between the domains passes through an SRAM, so these figures do not rest on the SRAMs' typical views.
The figures come from ``make clock-offset`` (OpenSTA, one corner per session) on the hand-off views of both databases of the release run of commit ``04829eb``, and shifting ``axi_clk`` by each budget left a worst slack of 0.01 to 0.08 ps (record *Offset between the clock pins* in ``runs/``).

Port timing
-----------

Each port is registered in its clock domain, and no path runs from an input to an output.
The block was closed to these budgets in the ``func`` mode, with all ``-min`` delays at 0, a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output.
In the ``shift`` mode all ports have 3,000 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 480
     - 480
   * - ``gnt_valid``, ``gnt_data``, ``gnt_ready``
     - ``clk``
     - 480
     - 480
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - ``clk``
     - 600
     - 600
   * - ``axi_*``, with ``axi_rst_n``
     - ``axi_clk``
     - 1,200
     - 1,200
   * - ``rst_n``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 480
     - 480
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 480
     - 480

A budget counts from the clock's arrival at the block's registers, not from the clock pin.
An input with a budget of 480 ps must therefore settle at most 480 ps after the clock reaches the block's registers.
The hand-off constraints write each budget as a number from the edge at the clock pin: they add the clock's arrival at the register nearest the mean arrival, late for ``-max`` and early for ``-min``, as the sign-off timer does.
Each file's header gives these arrivals, and the table under `Layout figures`_ gives them for both databases.
The numbers thus assume that the registers beyond each port are clocked when the block's registers are, one insertion delay after the edge at the block's clock pin.
Balance the chip's tree so that it reaches the block's clock pins that much earlier than the neighbouring registers.

Resets
------

Each domain has a synchronous, active-low reset, timed like the data of its clock.
The block has no synchronizer, so drive each reset from a register on its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - clears the core, then clears the SRAMs for 256 ``clk`` cycles; ``hdr_ready``, ``gnt_valid`` and ``cpl_valid`` stay low, and AXI accesses complete with SLVERR until the clear is done
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - clears the AXI4-Lite slave; the core keeps scheduling

*Malabor-GS specification*, section Clocks and resets, gives what each reset clears and what the other domain sees.

Registers and the abort command
-------------------------------

Each copy has an AXI4-Lite slave with a 12-bit byte address, so give each copy a 4 KB window.
The registers are listed in *Malabor-GS interface*, section Registers.
These points matter for integration:

* ``ID`` at 0x000 reads the same on both copies, so only the window tells them apart.
* ``STATUS`` bit 0 is set once the SRAM clear after ``rst_n`` is done. ``GRANT_ENABLE`` resets to 1, so the block grants from then on without a register write.
* The block has no interrupt output. Software polls the status and counter registers.

The abort command releases a message whose sender has failed or whose packets are lost.
Software writes the message's slot and sender to the ``ABORT`` register.
The write's response comes once the core has taken the abort, and a completion on the completion link reports whether it took effect.
The receive parser should stop the slot's flow before software aborts it, because a packet that arrives afterwards opens the slot again.
*Malabor-GS specification*, section Abort, gives the details.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``.
In the ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz, and the clock gates pass the clock.
Hold ``scan_en`` low in functional operation.

Timing views
------------

Use the Liberty views for the chip's timing.
Each holds one cell, ``malabor_gs``, with setup and hold checks at the inputs, clock-to-output arcs at the outputs and the insertion delay of each clock, all from the clock pins.
Each corner is written in a separate session, because with both corners loaded the fast view took the slow corner's clock-to-output and would hide hold misses in the chip.
The views are written from the ``func`` constraints without their driving cells, because a driving cell on the clock pin would count into every arc, and with ``scan_en`` free, so that it has arcs too.

The SPEF files hold the flow's extraction of each corner.
The kit has one set of extraction rules, so both files of a database hold the same values.

The constraint files stand alone: they read no other file and need no sign-off helper.
``scripts/handoff_sdc.tcl`` writes them from the project's constraints, and they are not kept in the repository.

The SRAMs have a typical view only, which serves both corners with the 10% derate.
Since each port is registered, no arc at the block's pins passes through an SRAM.
The slack inside the block, the minimum period in the Liberty views, the power and the IR drop rest on the SRAMs' typical-only views or power estimates, and are estimates.

What the ECO changed
--------------------

The ECO takes the kit update on a copy of the frozen database.
It swaps each banned instance for its one-for-one twin, may resize cells and add a few buffers, and leaves the macros, the pins and the outline where they are.
In the release run the frozen layout held 16,872 banned instances, and the ECO swapped every one of them.
Beyond the swaps it moved 1,531 frozen cells, 1,529 of them swapped cells that legalization moved to make room for a wider twin, added one clock buffer and resized and removed none: 3.1% of the frozen layout's 49,338 instances, against the specification's 5%.
The two other moved cells are the clock buffers of the SRAMs of flow-state banks 0 and 1, which now stand beside their clock pins in the north rows. The added buffer, ``sram_feed_buffer_0``, stands beside them and drives them and two leaf buffers of the tree, so that the feed from the south rows crosses the SRAM band once, with one load at its end. After the swaps, on the scaled wires, one of those SRAM clock pins read 81.4 ps at SS, over the 80 ps clock-path limit of the constraints, and the other 78.4 ps (record *Kit update ECO*, *Split of the feed across the SRAM band*).
The 40 clock pins of those two leaves are clocked 34 to 35 ps later at SS than on the frozen layout, while the mean arrival over all registers is only 5.3 ps later; the ECO without the split buffer had them 17 to 20 ps earlier (OpenSTA on the netlists and SPEF of both runs). The skew over all registers that sign-off reports is 52.5 ps, against 30.2 ps on the frozen layout, and the skew at the port registers is 12.1 ps.
It routed 12,190 nets again, and the macros, pins and outline stayed where they were (``runs/eco_kit_update.rst``).
Its sign-off in the release run, with the updated kit and the scaled wire capacitance, gave ``SIGNOFF PASS`` with +20.7 ps of setup at SS, +12.7 ps of hold at FF, a static drop of 1.34% on VDD and 1.26% on VSS, and a utilization of 51.9%.
The frozen database had +83.4 ps of setup in the same run, so the swaps to a stronger drive, whose inputs load their drivers more, and the scaled capacitance took 62.7 ps of it.
Use the ECO's views for the chip, because the updated kit no longer offers the cells that the frozen views hold.

Level on the updated kit
------------------------

The block is also implemented anew on the updated kit, as the sign-off level ``malabor_gs_kit2``.
It is synthesized, placed and routed from the frozen RTL and constraints with the updated kit's cells and scaled wire capacitance, and keeps the floorplan, pins and power grid of release 1.0.
The level is signed off in the release 1.1 run, and chip integration took its database (``build/kit2/pnr/6_final``) in the place of release 1.0's until release 1.2, whose counter level was an ECO on a copy of it.
This section gives that database, which builds at commit ``19f0a19``. On the present sources the same stages and folder build ``malabor_gs_kit2_eco1`` (section Level with the unscheduled-flag counter).

Views of the level
~~~~~~~~~~~~~~~~~~

``make kit2-handoff`` writes the level's views into ``build/handoff/kit2/``, beside those of the two released databases, with the same files, rules, scripts and self-checks.
The database files are named by ``HANDOFF_KIT2`` (``build/kit2/pnr/6_final`` without extension).
The Liberty views and the constraints take the updated kit's cell libraries (``make kit-update``) as the ECO's views do, the parasitics are extracted with the updated kit's rules, and every other kit file is read through the level's platform folder (``build/kit2/platform``).
As with the released views, make rebuilds the database first when one of its sources is newer, so give make ``-o`` for its DEF to write the views of the database as it stands.

Pins and outline of the level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level must fit the chip in the place of release 1.0 without any change to the chip.
``make kit2-lef-check`` compares the level's abstract with release 1.0's outline of 432.00 by 108.00 um, each signal pin's name, direction, layer and shape, and each shape of the supply pins, which must lie on M8 and M9 alone.
It fails on any difference and names it.
Its reference, ``kit2/release_pins.txt``, is written by ``scripts/lef_pins.py`` from the frozen abstract of release 1.0, and its header gives the command.
The ECO's abstract of release 1.0 is byte for byte the same file, so the reference serves both.

In the release 1.1 run the check passed, and the level's abstract was byte for byte release 1.0's, obstructions included.

Figures of the level
~~~~~~~~~~~~~~~~~~~~

``make kit2-handoff-figures`` writes the table below from the level's views, from its sign-off report (``KIT2_SIGNOFF_REPORT``, by default ``build/signoff/malabor_gs_kit2/report.json``) and from its clock offset budget (``make kit2-clock-offset``).
It fails when the sign-off report is of another layout than the views, and when a figure is missing.
Run it again once the level is rebuilt and signed off.
The last column names the run that made each figure, and the second table gives those runs.

The drop in the block adds to that of the chip's grid up to the M9 straps, as under `Power`_, so the chip's grid may take only what the level leaves of the 3% on each rail.
The mean arrivals are sign-off's, over all registers of each clock, from the clock pins.
The port register skew is the largest distance of a port register's clock arrival from the mean at SS, against sign-off's limit, as under `Clocks`_.
The insertion delays and the slack are timed on the views as under `Layout figures`_.
The present table was made on the release 1.1 run's build, whose whole sign-off of the level passed, with ``KIT2_SIGNOFF_DEF`` naming the DEF of that build.
The hold slack on the views (+7.0 ps) is timed with the hand-off constraints, and sign-off read +8.4 ps on the same layout.
The smaller clock buffers of the level put ``clk`` about 40 ps later at SS than on the level's first layout, and the late side of the offset budget falls with it.

.. kit2 figures begin

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_kit2``
     - Run
   * - Outline (um)
     - 432.00 x 108.00
     - views
   * - Signal pins, north, south and west
     - 132, 98, 191
     - views
   * - Supply pin shapes
     - VDD 44 on M8 M9, VSS 45 on M8 M9
     - views
   * - Cells and SRAMs in the netlist
     - 43,390 and 20
     - views
   * - Static IR drop, VDD
     - 1.35% (9.42 mV) of at most 3%, pass, 1.65% left for the chip's grid
     - sign-off
   * - Static IR drop, VSS
     - 1.27% (8.87 mV) of at most 3%, pass, 1.73% left for the chip's grid
     - sign-off
   * - ``clk`` mean arrival, SS, TT and FF (ps)
     - 298.7, 220.4, 176.3
     - sign-off
   * - ``axi_clk`` mean arrival, SS, TT and FF (ps)
     - 105.3, 75.0, 58.2
     - sign-off
   * - ``clk`` port register skew, SS (ps)
     - 8.9 over 1,720 registers, at most 60.2, pass
     - sign-off
   * - ``axi_clk`` port register skew, SS (ps)
     - 0.9 over 106 registers, at most 120.5, pass
     - sign-off
   * - ``clk`` insertion delay, slow (ps)
     - 298.7 (273.7 to 323.7)
     - views
   * - ``clk`` insertion delay, fast (ps)
     - 176.3 (162.2 to 190.4)
     - views
   * - ``axi_clk`` insertion delay, slow (ps)
     - 105.3 (96.9 to 113.7)
     - views
   * - ``axi_clk`` insertion delay, fast (ps)
     - 58.2 (53.9 to 62.5)
     - views
   * - Worst setup slack, ``func``, slow (ps)
     - +38.2
     - views
   * - Worst hold slack, ``func``, fast (ps)
     - +7.0
     - views
   * - ``axi_clk`` late by at most (ps)
     - 82.7, bounded by axi_clk to clk setup at SS (82.782)
     - offset
   * - ``axi_clk`` early by at most (ps)
     - 24.1, bounded by axi_clk to clk hold at FF (24.141)
     - offset

.. list-table::
   :header-rows: 1

   * - Run
     - Made by
   * - views
     - ``make kit2-handoff`` on ``build/kit2/pnr/6_final.odb`` of 2026-12-25 22:04, views of 2026-12-25 22:41 at commit ``61f2a3f``
   * - sign-off
     - ``signoff`` 1.6d on ``build/kit2/pnr/6_final.def``, ``/var/cache/malabor_gs/release5/build/signoff/malabor_gs_kit2/report.json`` of 2026-12-25 22:33, verdict PASS
   * - offset
     - ``make kit2-clock-offset`` on the views above, ``/var/cache/malabor_gs/release5/build/clock_offset/kit2`` of 2026-12-25 22:42, cross-check passed

.. kit2 figures end

Offset between the clock pins of the level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit2-clock-offset`` gives the level's budget for the offset between the two clock pins from its views, as under `Offset between the clock pins`_, and writes it into ``build/clock_offset/kit2/``.
It times the paths between the domains with the updated kit's cell libraries, and then checks the budget by shifting ``axi_clk`` at its pin.
The budget of the released databases stays as given there.

.. kit2 offset begin

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - ``clk`` to ``axi_clk`` setup
     - ``clk`` to ``axi_clk`` hold
     - ``axi_clk`` to ``clk`` setup
     - ``axi_clk`` to ``clk`` hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - ``malabor_gs_kit2``
     - SS
     - +437.3
     - +286.0
     - +82.8
     - +106.8
     - 82.7
     - 106.8
   * - ``malabor_gs_kit2``
     - FF
     - +767.5
     - +159.7
     - +680.5
     - +24.1
     - 159.7
     - 24.1

.. kit2 offset end

Level with the unscheduled-flag counter
---------------------------------------

The register ``UNSCHEDULED`` at byte address 0x060 counts the header events with flags bit 0 set, and ``ID`` reads 0x4D475302 (*Malabor-GS interface*, *Registers*).
Release 1.2 added them as a functional ECO on a copy of the routed database of ``malabor_gs_kit2``.
The present sources hold the counter, the repairs of four scheduling faults, the listed mark and the size classes of at least 1,024 bytes (*Malabor-GS specification*, sections Active set and re-rank, Size-class lists, List engine and Refill search), which do not fit an ECO on that database, so the level is implemented anew from synthesis on by the stages of ``malabor_gs_kit2``, and chip integration takes its database (``build/kit2/pnr/6_final``).
Its ports, pins, outline, abstract and power grid are those of release 1.0, so the database drops into the same place in the chip.
The repairs, the listed mark and the class rule change no port or register, and ``ID`` stays 0x4D475302, so a host driver cannot tell the repaired databases from release 1.2's by ``ID``.
The level's functional constraints, and so its constraint views, add the clock pin offset budget to the uncertainty between the clocks, as the grade's do (section `Offset between the clock pins of the grade`_).

What the new layout changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell is placed and routed anew, so no cell keeps its place from release 1.2, and the scan chains are stitched anew: seven ``clk`` chains of 1,324 to 1,325 flops and one ``axi_clk`` chain of 152.
The SRAMs are clocked one level of the register tree above their wrappers' registers, as those of the 2:1 derivative are, which took 824 hold buffers and 74.3 um2 off (record *Repair of four scheduling faults*).
The counter's ECO scripts and patches stay in the tree and run at commit ``19f0a19``.

Views and figures of the level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit2-eco1-handoff`` writes the level's views into ``build/handoff/kit2_eco1/``, with the same files, rules and self-checks as those of ``malabor_gs_kit2``, and ``make kit2-eco1-lef-check`` compares its abstract with release 1.0's.
``make kit2-eco1-handoff-figures`` writes the tables below from the views, the level's sign-off report and its clock offset budget (``make kit2-eco1-clock-offset``), which must be at least 24.0 ps early and 82.0 ps late.
The tables below were written by that target on the build of the record run of the rate runs, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``3f5c746`` with an empty ``build/``, which rebuilt the layout of commit ``b062dda`` byte for byte and gave ``SIGNOFF OPEN`` (record *Last-grant and crossing rate runs*).
The budget of 49.2 ps early and 133.2 ps late meets the level's 24.0 and 82.0 ps, against 25.4 and 113.1 ps on the database of release 1.2.

.. kit2_eco1 figures begin

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_kit2_eco1``
     - Run
   * - Outline (um)
     - 432.00 x 108.00
     - views
   * - Signal pins, north, south and west
     - 132, 98, 191
     - views
   * - Supply pin shapes
     - VDD 44 on M8 M9, VSS 45 on M8 M9
     - views
   * - Cells and SRAMs in the netlist
     - 43,147 and 20
     - views
   * - Static IR drop, VDD
     - 1.34% (9.41 mV) of at most 3%, pass, 1.66% left for the chip's grid
     - sign-off
   * - Static IR drop, VSS
     - 1.26% (8.81 mV) of at most 3%, pass, 1.74% left for the chip's grid
     - sign-off
   * - ``clk`` mean arrival, SS, TT and FF (ps)
     - 287.5, 214.1, 172.1
     - sign-off
   * - ``axi_clk`` mean arrival, SS, TT and FF (ps)
     - 149.6, 108.2, 84.8
     - sign-off
   * - ``clk`` port register skew, SS (ps)
     - 11.4 over 1,750 registers, at most 60.2, pass
     - sign-off
   * - ``axi_clk`` port register skew, SS (ps)
     - 6.2 over 105 registers, at most 120.5, pass
     - sign-off
   * - ``clk`` insertion delay, slow (ps)
     - 287.5 (262.4 to 312.6)
     - views
   * - ``clk`` insertion delay, fast (ps)
     - 172.1 (159.5 to 184.8)
     - views
   * - ``axi_clk`` insertion delay, slow (ps)
     - 149.6 (137.5 to 161.7)
     - views
   * - ``axi_clk`` insertion delay, fast (ps)
     - 84.8 (78.6 to 90.9)
     - views
   * - Worst setup slack, ``func``, slow (ps)
     - +47.8
     - views
   * - Worst hold slack, ``func``, fast (ps)
     - +10.0
     - views
   * - ``axi_clk`` late by at most (ps)
     - 133.2, bounded by clk to axi_clk hold at FF (133.215)
     - offset
   * - ``axi_clk`` early by at most (ps)
     - 49.2, bounded by axi_clk to clk hold at FF (49.267)
     - offset

.. list-table::
   :header-rows: 1

   * - Run
     - Made by
   * - views
     - ``make kit2-eco1-handoff`` on ``build/kit2/pnr/6_final.odb`` of 2026-12-28 07:32, views of 2026-12-28 08:31 at commit ``3f5c746``
   * - sign-off
     - ``signoff`` 1.6d on ``build/kit2/pnr/6_final.def``, ``build/signoff/malabor_gs_kit2_eco1/report.json`` of 2026-12-28 08:19, verdict OPEN
   * - offset
     - ``make kit2-eco1-clock-offset`` on the views above, ``build/clock_offset/kit2_eco1`` of 2026-12-28 09:33, cross-check passed

.. kit2_eco1 figures end

.. kit2_eco1 offset begin

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - ``clk`` to ``axi_clk`` setup
     - ``clk`` to ``axi_clk`` hold
     - ``axi_clk`` to ``clk`` setup
     - ``axi_clk`` to ``clk`` hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - ``malabor_gs_kit2_eco1``
     - SS
     - +411.1
     - +245.8
     - +219.7
     - +157.1
     - 219.7
     - 157.0
   * - ``malabor_gs_kit2_eco1``
     - FF
     - +774.8
     - +133.2
     - +729.2
     - +49.3
     - 133.2
     - 49.2

.. kit2_eco1 offset end

900 MHz speed grade
-------------------

Release 1.3 adds the speed grade ``malabor_gs_900``, which has the function of ``malabor_gs_kit2_eco1`` (the ``UNSCHEDULED`` counter, ``ID`` 0x4D475302, and now the scheduling repairs) and is implemented anew on the updated kit with faster clocks.
Its outline, pins and abstract are those of the counter level, so it drops into the same place in the chip, and ``make g900-lef-check`` compares its abstract with release 1.0's as under `Pins and outline of the level`_.
Port budgets, edges, the uncertainty of each clock (36 ps setup and 8 ps hold) and the derates are also the counter level's.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axi_clk``
   * - ``func``
     - 1,111.1 ps (900 MHz)
     - 2,222.2 ps (450 MHz)
   * - ``shift``
     - 10 ns
     - 10 ns

The static IR drop of the grade is computed with the specification's SRAM powers scaled by 900/830: 3.26 mW per 256x128, 2.17 mW per 256x64 and 1.31 mW per 256x32.
These are estimates, as are those of the other levels, and the chip's grid may take what the grade leaves of the 3% on each rail, as under `Power`_.

Offset between the clock pins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin offset budget is that of the counter level: deliver ``axi_clk`` at most 24.0 ps before and at most 82.0 ps after ``clk``, at every corner.
The chip's clock distribution does not shrink with the period, so the grade's ``func`` constraints add the budget to the uncertainty between the two clocks: 118 ps of setup from ``axi_clk`` to ``clk`` and 60 ps from ``clk`` to ``axi_clk``, and 32 ps of hold from ``axi_clk`` to ``clk`` and 90 ps from ``clk`` to ``axi_clk``.
The grade's constraint views keep these lines.

``make g900-clock-offset`` measures the budget on the grade's views as under `Offset between the clock pins`_, and fails below 82.0 ps late or 24.0 ps early.
Before it times the paths, it takes the uncertainty between the clocks off the views' constraints and checks that the paths are timed with the clocks' own 36 ps and 8 ps, so the budget means what it means for the other levels.
Its log, its results and ``budget.txt`` name the uncertainty that it took off.

Views and figures of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g900-handoff`` writes the grade's views into ``build/handoff/g900/`` from ``build/grade900/pnr/6_final`` (``HANDOFF_G900``), with the same files, rules and self-checks as those of the counter level, and ``make handoff`` builds them with the others.
The constraint views are written from the grade's own ``func`` and ``shift`` constraints in ``grade900/``, which read the released common constraints.
``make g900-handoff-figures`` writes the tables below from the views, the grade's sign-off report (``G900_SIGNOFF_REPORT``, by default ``build/signoff/malabor_gs_900/report.json``) and its clock offset budget.
The tables below were written by that target on the build of the record run of the rate runs from a clean clone of commit ``3f5c746``, whose ``make signoff`` rebuilt the grade of commit ``b062dda`` byte for byte and gave ``SIGNOFF OPEN`` (record *Last-grant and crossing rate runs*).

.. g900 figures begin

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_900``
     - Run
   * - Outline (um)
     - 432.00 x 108.00
     - views
   * - Signal pins, north, south and west
     - 132, 98, 191
     - views
   * - Supply pin shapes
     - VDD 44 on M8 M9, VSS 45 on M8 M9
     - views
   * - Cells and SRAMs in the netlist
     - 44,340 and 20
     - views
   * - Static IR drop, VDD
     - 1.46% (10.20 mV) of at most 3%, pass, 1.54% left for the chip's grid
     - sign-off
   * - Static IR drop, VSS
     - 1.36% (9.54 mV) of at most 3%, pass, 1.64% left for the chip's grid
     - sign-off
   * - ``clk`` mean arrival, SS, TT and FF (ps)
     - 285.9, 216.3, 177.2
     - sign-off
   * - ``axi_clk`` mean arrival, SS, TT and FF (ps)
     - 97.1, 69.9, 55.1
     - sign-off
   * - ``clk`` port register skew, SS (ps)
     - 12.5 over 1,751 registers, at most 55.6, pass
     - sign-off
   * - ``axi_clk`` port register skew, SS (ps)
     - 1.2 over 106 registers, at most 111.1, pass
     - sign-off
   * - ``clk`` insertion delay, slow (ps)
     - 285.9 (262.8 to 309.0)
     - views
   * - ``clk`` insertion delay, fast (ps)
     - 177.2 (162.9 to 191.5)
     - views
   * - ``axi_clk`` insertion delay, slow (ps)
     - 97.1 (88.7 to 105.5)
     - views
   * - ``axi_clk`` insertion delay, fast (ps)
     - 55.1 (50.6 to 59.5)
     - views
   * - Worst setup slack, ``func``, slow (ps)
     - +33.0
     - views
   * - Worst hold slack, ``func``, fast (ps)
     - +14.9
     - views
   * - ``axi_clk`` late by at most (ps)
     - 118.9, bounded by axi_clk to clk setup at SS (118.970)
     - offset
   * - ``axi_clk`` early by at most (ps)
     - 46.0, bounded by axi_clk to clk hold at FF (46.034)
     - offset

.. list-table::
   :header-rows: 1

   * - Run
     - Made by
   * - views
     - ``make g900-handoff`` on ``build/grade900/pnr/6_final.odb`` of 2026-12-28 08:36, views of 2026-12-28 09:41 at commit ``3f5c746``
   * - sign-off
     - ``signoff`` 1.6d on ``build/grade900/pnr/6_final.def``, ``build/signoff/malabor_gs_900/report.json`` of 2026-12-28 09:28, verdict OPEN
   * - offset
     - ``make g900-clock-offset`` on the views above, ``build/clock_offset/g900`` of 2026-12-28 10:56, cross-check passed

.. g900 figures end

.. g900 offset begin

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - ``clk`` to ``axi_clk`` setup
     - ``clk`` to ``axi_clk`` hold
     - ``axi_clk`` to ``clk`` setup
     - ``axi_clk`` to ``clk`` hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - ``malabor_gs_900``
     - SS
     - +298.0
     - +263.0
     - +119.0
     - +153.0
     - 118.9
     - 153.0
   * - ``malabor_gs_900``
     - FF
     - +646.5
     - +147.9
     - +644.1
     - +46.0
     - 147.8
     - 46.0

.. g900 offset end

900 MHz grade in a 2:1 outline
------------------------------

The level ``malabor_gs_900_2to1``, planned for release 1.4, serves a chip whose floorplan leaves the block a slot of 2:1 instead of the 4:1 strip.
It is the synthesized netlist of ``malabor_gs_900`` under the grade's constraints, laid out anew from the floorplan on in a die of 306.72 by 151.20 um with a core margin of 1.08 um.
Its function, registers, clocks, port budgets, uncertainty and derates are therefore the grade's, as given under `900 MHz speed grade`_, and its outline, pins, layout and views are its own.

Pins and outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Place each copy in the R0 orientation, with its north edge towards the receive pipeline.
The pins keep the grade's edges on the new outline.
The header pins lie on the north edge over the centre column between the flow-state banks, with ``clk`` and ``rst_n`` in their middle, and the grant pins lie on the south edge over the south centre column.
The completion, AXI4-Lite and scan pins lie on the west edge beside the host column, which fills the west end of the north band only, so these pins use the upper part of that edge.
The pin table under `Views and figures of the derivative`_ gives the edge, layer and span of each group, read from the hand-off abstract.
As for the other levels, each pin is a minimum-area shape on a routing track that ends on the die edge, and the abstract blocks M1 to M9 over the whole outline.

The abstract cannot be compared with release 1.0's, so ``make o21-lef-check`` compares it with the derivative's own pin plan, ``outline2to1/pin_plan.txt``.
It compares the outline, each signal pin's name, direction, layer and shapes, and each shape of the supply pins, which must lie on M8 and M9 alone, and it fails on any difference and names it.
The floorplan stage places every pin, so ``make o21-pin-plan`` writes the plan from the abstract of the floorplan database (``O21_PLAN_DB``, by default ``build/outline2to1/pnr/2_pdn.odb``), and the plan's header names that database and the commit of the floorplan.
The plan changes only when you run that target, so a pin that moves later fails the check until the plan is written again on purpose.
``make o21-lef-check-moved`` moves ``clk`` by 0.192 um along its edge in a copy of the hand-off abstract, and passes only when the abstract itself matches the plan and the check fails the copy on ``clk`` alone.

Clocks and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks and modes are the grade's.
``clk`` enters on the north edge in the middle of the header pins, and ``axi_clk`` enters on the west edge among the AXI4-Lite pins.
Deliver both as under `Clocks`_, within the budget under `Offset between the clock pins of the derivative`_.

The supply pins are the top straps of the power grid, with the widths and pitches of the strip: M8 straps run east to west, 1.6 um wide at a pitch of 21.6 um, and M9 straps run north to south, 0.64 um wide at a pitch of 10.8 um.
Connect the chip's grid to every M9 strap of both nets.
The static IR drop is computed with the grade's SRAM powers of 3.26, 2.17 and 1.31 mW, which are estimates, and the chip's grid may take what the derivative leaves of the 3% on each rail.

Offset between the clock pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the grade's constraints, so they hold the budget as uncertainty between the clocks, as under `Offset between the clock pins of the grade`_.
``make o21-clock-offset`` measures the budget on the derivative's own views in the same way, with that uncertainty taken off, and fails below 82.0 ps late or 24.0 ps early.
It writes its results into ``build/clock_offset/o21/``.

Views and figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make o21-handoff`` writes the derivative's views into ``build/handoff/o21/`` from ``build/outline2to1/pnr/6_final`` (``HANDOFF_O21``), with the same files, rules and self-checks as the grade's, and ``make handoff`` builds them with the others.
The constraint views are written from the grade's ``func`` and ``shift`` constraints.
``make o21-handoff-figures`` writes the tables below from the views, the derivative's sign-off report (``O21_SIGNOFF_REPORT``, by default ``build/signoff/malabor_gs_900_2to1/report.json``) and its clock offset budget.
The tables below were written by that target on the build of the record run of the rate runs from a clean clone of commit ``3f5c746``, which rebuilt the layout of commit ``b062dda`` byte for byte (record *Last-grant and crossing rate runs*).

.. o21 figures begin

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_900_2to1``
     - Run
   * - Outline (um)
     - 306.72 x 151.20
     - views
   * - Signal pins, north, south and west
     - 132, 98, 191
     - views
   * - Supply pin shapes
     - VDD 35 on M8 M9, VSS 35 on M8 M9
     - views
   * - Cells and SRAMs in the netlist
     - 42,748 and 20
     - views
   * - Static IR drop, VDD
     - 1.50% (10.50 mV) of at most 3%, pass, 1.50% left for the chip's grid
     - sign-off
   * - Static IR drop, VSS
     - 1.52% (10.60 mV) of at most 3%, pass, 1.48% left for the chip's grid
     - sign-off
   * - ``clk`` mean arrival, SS, TT and FF (ps)
     - 212.5, 158.8, 129.1
     - sign-off
   * - ``axi_clk`` mean arrival, SS, TT and FF (ps)
     - 97.2, 69.9, 55.1
     - sign-off
   * - ``clk`` port register skew, SS (ps)
     - 18.5 over 1,752 registers, at most 55.6, pass
     - sign-off
   * - ``axi_clk`` port register skew, SS (ps)
     - 2.3 over 105 registers, at most 111.1, pass
     - sign-off
   * - ``clk`` insertion delay, slow (ps)
     - 212.5 (193.1 to 231.9)
     - views
   * - ``clk`` insertion delay, fast (ps)
     - 129.0 (116.9 to 141.2)
     - views
   * - ``axi_clk`` insertion delay, slow (ps)
     - 97.2 (89.0 to 105.4)
     - views
   * - ``axi_clk`` insertion delay, fast (ps)
     - 55.1 (50.8 to 59.5)
     - views
   * - Worst setup slack, ``func``, slow (ps)
     - +32.1
     - views
   * - Worst hold slack, ``func``, fast (ps)
     - +8.8
     - views
   * - ``axi_clk`` late by at most (ps)
     - 116.6, bounded by clk to axi_clk hold at FF (116.649)
     - offset
   * - ``axi_clk`` early by at most (ps)
     - 48.0, bounded by axi_clk to clk hold at FF (48.027)
     - offset

.. list-table::
   :header-rows: 1

   * - Run
     - Made by
   * - views
     - ``make o21-handoff`` on ``build/outline2to1/pnr/6_final.odb`` of 2026-12-28 09:44, views of 2026-12-28 10:35 at commit ``3f5c746``
   * - sign-off
     - ``signoff`` 1.6d on ``build/outline2to1/pnr/6_final.def``, ``build/signoff/malabor_gs_900_2to1/report.json`` of 2026-12-28 10:25, verdict OPEN
   * - offset
     - ``make o21-clock-offset`` on the views above, ``build/clock_offset/o21`` of 2026-12-28 10:56, cross-check passed

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
     - Layers
     - Along the edge (um)
   * - ``clk``
     - north
     - 1
     - M5
     - 163.260
   * - ``rst_n``
     - north
     - 1
     - M5
     - 163.452
   * - ``axi_clk``
     - west
     - 1
     - M4
     - 135.852
   * - ``axi_rst_n``
     - west
     - 1
     - M4
     - 122.028
   * - ``hdr_*``
     - north
     - 130
     - M5
     - 150.780 to 175.932
   * - ``gnt_*``
     - south
     - 98
     - M5
     - 128.940 to 147.564
   * - ``cpl_*``
     - west
     - 66
     - M4
     - 81.708 to 106.668
   * - ``axi_*``
     - west
     - 106
     - M4
     - 107.052 to 148.140
   * - ``scan_*``
     - west
     - 17
     - M4
     - 75.180 to 81.324

.. o21 figures end

.. o21 offset begin

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - ``clk`` to ``axi_clk`` setup
     - ``clk`` to ``axi_clk`` hold
     - ``axi_clk`` to ``clk`` setup
     - ``axi_clk`` to ``clk`` hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - ``malabor_gs_900_2to1``
     - SS
     - +373.8
     - +211.6
     - +183.5
     - +143.1
     - 183.4
     - 143.1
   * - ``malabor_gs_900_2to1``
     - FF
     - +705.9
     - +116.6
     - +663.4
     - +48.0
     - 116.6
     - 48.0

.. o21 offset end

Layout figures
--------------

``scripts/handoff_figures.py`` writes the table below from the views (``make handoff-figures``), and each column names the database and the run that made its views.
The present table was made on the two databases of the release run.
An insertion delay is the mean clock arrival at the block's registers, with the arrival of the register nearest that mean, early to late, in parentheses.
The hand-off constraints include that register's arrival.
The slack is timed on the views with the hand-off constraints and parasitics extracted in OpenROAD, as sign-off extracts them.

.. handoff figures begin

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Run
     - ``build/pnr/6_final.odb`` of 2026-12-25 12:03, views of 2026-12-25 13:32 at commit ``04829eb``
     - ``build/eco/7_eco.odb`` of 2026-12-25 12:44, views of 2026-12-25 13:38 at commit ``04829eb``
   * - Outline (um)
     - 432.00 x 108.00
     - 432.00 x 108.00
   * - Signal pins, north, south and west
     - 132, 98, 191
     - 132, 98, 191
   * - Supply pin shapes
     - VDD 44 on M8 M9, VSS 45 on M8 M9
     - VDD 44 on M8 M9, VSS 45 on M8 M9
   * - Cells and SRAMs in the netlist
     - 45,164 and 20
     - 45,165 and 20
   * - Cells against the frozen netlist
     - -
     - 16,872 changed, 1 added, 0 removed
   * - ``clk`` insertion delay, slow (ps)
     - 267.4 (246.8 to 287.9)
     - 272.7 (251.7 to 293.8)
   * - ``clk`` insertion delay, fast (ps)
     - 163.3 (151.5 to 175.0)
     - 166.1 (153.4 to 178.7)
   * - ``axi_clk`` insertion delay, slow (ps)
     - 109.3 (100.0 to 118.6)
     - 111.4 (102.0 to 120.8)
   * - ``axi_clk`` insertion delay, fast (ps)
     - 62.0 (57.2 to 66.7)
     - 63.0 (58.2 to 67.7)
   * - Worst setup slack, ``func``, slow (ps)
     - +83.4
     - +20.7
   * - Worst hold slack, ``func``, fast (ps)
     - +12.4
     - +12.8

.. handoff figures end

Checks of the views
-------------------

Each view is checked as it is written, and the make target fails and deletes the view when a check fails:

* The GDS has the top cell ``malabor_gs`` within the die, and a label for each pin of the DEF.
* The netlist, the LEF and the SPEF have all ports of the DEF, and the LEF has the outline of the DEF, the same directions and uses, a shape on each pin and obstructions.
* Each Liberty view has all ports with their directions, the clock pins that the constraints clock, and a nonzero clock-to-output arc from each clock. Every output of the fast view is faster than at the slow corner.
* Each constraint file is read in OpenSTA alone, and a file outside its folder is refused. It must leave the same endpoints unconstrained as the project's constraints with the sign-off helper, and give each port the same setup and hold slack within 0.01 ps.

The record of the run, ``run.txt``, fails when a view is older than a file of its database, as happens when a layout run rewrites the database during the views' run.

Each check was seen to fail on a bad copy: a GDS with its top cell renamed, a netlist without ``scan_en``, a SPEF without ``hdr_valid`` among its ports, a LEF 0.54 um too low and one without ``gnt_valid``, a Liberty view without its clock on ``clk``, the slow view checked against the fast one, a constraint file that sources the sign-off helper, one with the ``rst_n`` input delay changed, and a set of views whose database was rewritten during their run.
The writer of the constraints stops on a line of the project's constraints that it cannot turn into numbers.
