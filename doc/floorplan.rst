Malabor-GS floorplan and clocking
=================================

Malabor-GS is laid out as a long 4:1 strip, 432.00 um wide and 108.00 um tall, between the receive pipeline to the north and the transmit engine to the south.
Its twenty SRAM macros stand in one band across the middle of the strip.
From west to east the strip holds the host logic, the sender banks, flow-state banks 0 to 3, the centre logic, flow-state banks 4 to 7, and the class link banks with the list engine.
The header pins enter the centre from the north, and the grant pins leave it to the south.

The layout is built by the scripts in ``flow/``, one for each stage, each ending in a saved database.
Every number in this document is set in ``flow/settings.tcl``, and the scripts find the macros and ports by query.

.. list-table::
   :header-rows: 1

   * - Command
     - Script
     - Result in ``build/pnr/``
   * - ``make floorplan``
     - ``floorplan.tcl``, ``scan_swap.tcl``, ``pdn.tcl``
     - ``1_floorplan.odb``, ``2_pdn.odb``
   * - ``make place``
     - ``place.tcl``, ``place_report.tcl``
     - ``3_place.odb``, ``3_place.def``, ``3_place.v``, ``reports/place.rpt``
   * - ``make check_floorplan``
     - ``scripts/check_floorplan.py``
     - a pass or fail line for each rule below
   * - ``make picture``
     - ``picture.tcl``
     - ``runs/malabor_gs_placed.png``

The flow reads the synthesized netlist ``build/synth/malabor_gs.v`` and the functional constraints ``constraints/malabor_gs_func.sdc``.
You can point it at another netlist or folder with ``PNR_NETLIST`` and ``PNR_DIR``.

.. image:: ../runs/malabor_gs_placed.png
   :width: 100%

Outline
-------

The outline is sized so that cells, taps and macros cover 52% of the core at sign-off, which is the figure that the sign-off command reports.
The macros take a fixed share.

.. list-table::
   :header-rows: 1

   * - Macro
     - Store
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - flow state
     - 8
     - 16.72 x 84.00
     - 11,236
   * - ``fakeram_256x64``
     - sender state
     - 4
     - 16.72 x 42.00
     - 2,809
   * - ``fakeram7_256x32``
     - class links
     - 8
     - 8.36 x 42.00
     - 2,809
   * - total
     -
     - 20
     -
     - 16,854

The outline was fixed at RTL freeze from a routed trial layout of the frozen netlist (35,175 cells, 9,703 of them registers) on the first outline, 440.64 x 110.16 um.
That layout held 45,389 cells in 6,622.1 um2 and 4,238 taps in 123.6 um2.
These 6,745.7 um2 include the scan flops, the port buffers, the clock tree, hold buffers and every repair, so no allowance for later steps is needed.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - cells of the routed trial layout
     - 6,622.1
   * - taps and end caps
     - 123.6
   * - macros
     - 16,853.8
   * - total
     - 23,599.5
   * - core at 52%, total / 0.52
     - 45,383.7

The die keeps a ratio of 4:1 and a margin of 1.08 um (four rows) on each side.
Its height is a multiple of 2.16 um, so that every multiple of 2.16 um from the core's corner lies on both the row grid and the M4 track grid, which the macro band uses below.
The nearest such die is 432.00 x 108.00 um, with a core of 429.84 x 105.84 um (7,960 sites of 0.054 um and 392 rows of 0.27 um) and 45,494.3 um2.
The trial's area fills 51.9% of it.
The next smaller die, 423.36 x 105.84 um, would have given 54.0%.

The routed layout on this outline holds 48,926 cells and taps in 6,695.5 um2, and the sign-off run measures 51.8%.
The outline is set by ``die_height`` in the settings, and the die width, the centre column and the pins follow it.

Columns
-------

The macros form a skeleton of 332.6 um, and the host and centre columns take the rest of the core width.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
     - From (um)
     - To (um)
     - Width (um)
   * - host
     - AXI4-Lite slave, next to its west pins
     - 1.08
     - 21.11
     - 20.03
   * - sender
     - sender banks 0 and 1 in one stack, banks 2 and 3 in the other, facing one channel
     - 21.11
     - 69.69
     - 48.58
   * - flow 0-3
     - flow-state banks 0 to 3 in two facing pairs
     - 69.69
     - 166.89
     - 97.20
   * - centre
     - header ingress, the event pipeline, the bank ports and the grant unit
     - 166.89
     - 244.08
     - 77.19
   * - flow 4-7
     - flow-state banks 4 to 7 in two facing pairs
     - 244.08
     - 341.26
     - 97.18
   * - class
     - class link banks in four stacks of two, as two facing pairs, with the list engine in their channels
     - 341.26
     - 430.92
     - 89.66

A pair starts with its western macro, and its eastern macro stands on the first site at least a channel beyond the western macro's pins.
The next pair starts exactly at the back of the eastern macro, so the backs of neighbouring pairs abut.
A facing pair of flow-state banks is therefore 16.72 + 15.12 + 16.72 um wide plus up to one site, 48.58 or 48.60 um, and a class pair is 44.82 or 44.84 um.
The group east of the centre is placed so that its last class stack ends within one site of the core's east edge.
The host column keeps 20 um, and the centre column is what remains.

The read chain of each flow-state group starts at its outer bank and ends at bank 3 or bank 4, beside the centre.
The pins of bank 0 and bank 7, the farthest, lie about 80 um from the centre column and 119 um from its middle.

The placer keeps the completion queue and the host registers near the pipeline in the centre, which writes them, so only their registered outputs and the register requests cross to the west.
In the placed trial of the first outline the header ingress registers sat on average 19 um below the north edge and 13 um west of the header pins' centre, and the grant unit's registers in the southern half of the centre.

The macro band starts at y = 12.96 um, four rows above the middle of the core, which is the nearest place where the pins of all three macros lie on the M4 tracks.
The band therefore keeps 11.88 um of rows below the macros and 9.84 um above the stacks (9.96 um above the flow-state banks), for the buses that run along the strip on M2 and M4.

Channels and keep-outs
----------------------

Every macro pin is on M4 on the macro's west edge.
Each pair is therefore mirrored so that both members face the shared channel between them.

.. list-table::
   :header-rows: 1

   * - Group
     - Western member
     - Eastern member
     - Channel (um)
   * - sender, stack of two
     - ``MY`` below, ``R180`` above
     - ``R0`` below, ``MX`` above
     - 15.12
   * - flow state
     - ``MY``
     - ``R0``
     - 15.12
   * - class links, stack of two
     - ``MY`` below, ``R180`` above
     - ``R0`` below, ``MX`` above
     - 28.08

The channels are the least widths, and a channel grows by up to one site where its eastern macro is moved onto the site grid.

Rows are cut 0.54 um (two rows, ten sites) away from every macro edge.
Tap cells stand at both ends of every row piece and at steps worked out from a distance of 25 um.
In the routed layout every cell lies within 12.4 um of a tap, where the sign-off rule allows 30 um.
A 15.12 um channel leaves row pieces of 14.04 um after the cut.
The tap step removes row pieces that it finds shorter than its least width of 14 um, because a tap would not reach them, and it removes these 14.04 um pieces too.
The layouts of the strip therefore hold no rows in the flow-state and sender channels, only in the 28.08 um class channels, so the cells that serve those banks stand in the rows above and below the band.
This was found on the 2:1 derivative's first floorplan (section *2:1 outline of the 900 MHz grade*), and the released layouts keep it.
The backs of neighbouring pairs abut exactly, so no such pieces arise along the strip.
A gap of a fraction of a site between two backs leaves the macros' obstructions on M1 to M4 closer than their spacing.
On the first outline the backs stood 0.01 um (class links) and 0.02 um (flow state) apart, and the router ended with 14 violations there.

The upper macro of a stack is mirrored across x.
Its lowest supply stripe is then a VDD stripe that faces the VDD stripe at the top of the macro below.
The upper macro starts 42.12 um above the lower one, the first step at which its edge lies on the row grid and its pins lie on the M4 tracks.
Every macro's bottom edge lies on the row grid, and its west edge lies on the site grid unless it abuts the back of the macro before it.
Every macro is placed ``FIRM``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pitch (um)
     - Place
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, with ``clk`` and ``rst_n`` in their middle
     - north
     - M5
     - 0.192
     - centred on the centre column, x = 205.49 um
   * - ``gnt_valid``, ``gnt_ready``, ``gnt_data``
     - south
     - M5
     - 0.192
     - centred on the centre column, x = 205.49 um
   * - ``axi_*``, ``cpl_*``, ``scan_*``, including ``axi_clk`` and ``axi_rst_n``
     - west
     - M4
     - 0.528
     - spread over the core height, sorted by name and bit

The 132 north pins span 25.2 um and the 98 south pins span 18.6 um, so both groups stay well inside the centre column.
Every pin is a minimum-area shape on a routing track, ending on the die edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - along the rows
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - north to south
     - straps over rows and macros
     - 0.120
     - 5.4
   * - M6
     - east to west
     - straps over rows and macros
     - 0.288
     - 10.8
   * - M8
     - east to west
     - mesh and supply pins
     - 1.600
     - 21.6
   * - M9
     - north to south
     - mesh and supply pins
     - 0.640
     - 10.8

Each pitch holds one VDD and one VSS strap.
The rails join M5 through stacked vias, M5 joins M6, and M6 joins M9 through stacked vias across M7 and M8.
M8 joins M9 where they cross, and the M8 and M9 straps are the block's supply pins.
The macros' supply pins are M4 stripes, and the M5 straps that cross a macro join its stripes.

M6 is the only layer that runs along the strip over the macros, so its straps are kept at twice the M5 pitch.
They take 7% of the M6 tracks at a cut through a macro.
Each M8 strap lies in the middle of a gap between M6 straps.
A stacked via from M6 to M9 can then never meet an M8 strap of the other net, where the grid builder would place no via at all.

The via stacks from M6 to M9 use square cuts at a pitch of 0.114 um, 18 on V6, 18 on V7 and 12 on V8 under each crossing.
The grid builder's wide power via for V6 has cuts 0.288 um long that stand only 34 nm apart along the strip, where the kit wants 45 nm, so that via is not used.
The M7 pad of a stack is as wide as its cut array, 0.602 um, and the kit allows M7 shapes at most 0.64 um wide, so the M9 straps are 0.64 um wide.
With straps of 0.8 um the pads were 0.716 um wide, and the first full sign-off run found both faults in the stacks.
The straps from M8 to M9 also use a cut pitch of 0.114 um, because the default pitch breaks the V8 spacing rule.

The via stacks under an M9 strap block M7 over the strap's width, so M9 costs M7 twice its width over its pitch, 11.9%.
Narrow M9 straps at a short pitch cost the same as wide ones at a long pitch, but they shorten the M6 run from any cell to a feed.

The placement report estimates the static IR drop of each rail, fed along the M9 straps as the sign-off run feeds the block's pins.
It takes the slow corner's cell power at 20% input activity, and the specification's estimates of 3.0, 2.0 and 1.2 mW for the three macros, 82 mW in all.
M8 and M9 have no resistance in the kit's tables, so the extraction rules' values for them (8.4e-3 and 8.9e-3) stand in.
The trial layout on the frozen outline drops 2.58% on VDD and 1.89% on VSS, against the specification's limit of 3% per rail.
The same placement with the straps of 0.8 um and their denser stacks gave 2.51% and 1.82%.
The worst drop lies in the densest part of the centre column.
These figures are estimates, because the activity is assumed.
The sign-off run's power and ir checks measure the routed layout with the workload's activity, and found 103 mW and a drop of 1.34% on VDD and 1.26% on VSS.

Scan
----

After the floorplan every flop is replaced, under the same name, by its scan twin of the same Vt (``DFFHQNx1`` by ``SDFHx1`` and so on).
``SE`` goes to ``scan_en``.
Until the chains are stitched along the leaves of the clock tree, each ``SI`` takes the flop's own ``QN``, so no input floats and no tie cell is added.
Because ``SDFH`` drives only ``QN``, a flop with a ``Q`` output would get an inverter behind its twin, but synthesis uses none of those.
In the trial layout all 9,703 flops are scan flops.

Placement
---------

Placement stops first if the constraints leave an endpoint unconstrained, a register unclocked, or a loop.
Global placement is timing-driven at a target density of 0.6, which the cells reach mainly in the centre and in the class channels.
Every port except the clock inputs and the constant scan outputs then gets a ``BUFx2`` LVT buffer, electrical repair fixes slew, capacitance and fanout, and detailed placement legalizes.
Routability-driven placement is left off, because global routing finds no overflow at any cut without it.
Repair may add none of the 18 gates that the kit offers only in the xp33 drive (``AOI33xp33`` and the like), because it could never upsize one of them.
The report step routes globally with a quarter of each layer held back for pin access, and times the design at the slow corner with the derates and uncertainty of the constraints.

Clock plan
----------

``clk`` enters at the north centre, between the header pins, and ``axi_clk`` enters on the west edge beside the host column, whose registers it clocks.
Clock nets route on M4 to M7.

The tree of ``clk`` is the tree builder's balanced tree from the north-centre pin, and not the spine along the strip's centre line that the plan first asked for.
Its root buffer stands under the pin, and the root net runs down the centre column to a buffer in the rows south of the macros.
From there the tree splits west and east along that band, at x = 96 um and x = 296 um, and again at x = 19, 175, 225 and 358 um, before it turns north into the columns.
Its top levels therefore run along the strip as a spine would, but in the band under the macros, where buffers can stand.

A spine on the centre line was not built, for two reasons.
On the centre line, rows exist only in the macro channels and the centre column, so its taps could stand only there, 17 to 34 um apart and at unequal distances from the pin.
Also, 193 clock gates hang on ``clk``, and the tree builder balances the branches behind them against the ungated ones only when it builds the whole tree from the root.
Given the tap nets of a hand-built trunk, it builds each tap's tree and each gated branch on its own and does not balance them against each other, so their skew would have to be balanced by hand.
The balanced tree meets every clock limit of the sign-off run with margin, as the table shows, so a spine would gain nothing that the block needs.
No spine was built or tried on this block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - mean clock arrival at the registers of ``clk``, SS, TT and FF
     - 266, 204 and 170 ps
     -
   * - arrival at the registers, spread over the whole tree, SS
     - 47.3 ps
     -
   * - skew at the registers on port paths, SS
     - 36.7 ps
     - 60.2 ps
   * - slew at the clock pins
     - 43.0 ps
     - 60 ps
   * - tree builder's estimate of insertion delay and skew, SS
     - 279 to 293 ps, 14.0 ps
     -

The figures are the sign-off run's on the routed layout of the frozen outline, except the last row.
The tree has 182 buffers on ``clk``, 161 of them leaves, and 11 on ``axi_clk``.
The SRAM clock pins are taken off the clock while the tree is built, and each then hangs on a buffer of its own, fed from the input of a leaf buffer that clocks registers of the SRAM's own wrapper.
The record *SRAM clocks and repair margins* gives the reason.
At most two such buffers share a feed, each is the strongest clock buffer (``BUFx16f``), and each stands halfway between the feed's driver and the SRAM's clock pin, so that neither the feed nor the new wire to the pin is long.
The driver of each such feed is sized up to the same buffer.
The SRAM band and its channels hold no rows, so where the halfway point lies over an SRAM, legalization puts the buffer in the nearest row.
On the frozen layout this happened to the buffers of flow-state banks 0 and 1: their feed starts in the south rows, they stand beside its driver, and their output wires cross the band to clock pins at its top edge, while the feed itself crosses the band to two leaves in the north rows.
The frozen layout meets the limit there (76.5 ps at SS), but after the kit update's swaps, on its scaled wires, the SRAM pins read 78.4 and 81.4 ps (record *Kit update ECO*, *Split of the feed across the SRAM band*).
The kit-update ECO therefore splits such a feed: the SRAM buffers move beside their pins, and a new clock buffer of the same cell, among the feed's loads across the band, drives them and the far leaves (``eco/kit_update.tcl``, *Split the feeds that cross the SRAM band*).

Clock transition limit
~~~~~~~~~~~~~~~~~~~~~~

The constraints of both modes limit the slew at every pin of both clock trees to 80 ps (``set_max_transition -clock_path``).
The limit covers the buffer and clock gate pins as well as the register and SRAM clock pins.
It applies at every corner, so the slow corner decides whether the tree meets it.

The value follows from what the pins at the end of the tree need at SS.

* The sign-off command holds the register clock pins to 60 ps at the typical corner. The slowest register clock pin of the routed layout of commit ``0fbfd78`` reads 42.6 ps at TT and 56.5 ps at SS, a ratio of 1.33, so that rule is worth about 80 ps at SS.
* The kit's SS Liberty characterises the clock pins of the scan flops and clock gates from 5 to 320 ps, with points at 40, 80 and 160 ps. The registers are mostly RVT ``SDFHx1``, and the commonest clock gate is SLVT ``ICGx2``. From 40 to 80 ps of clock slew, the flop's clock-to-output delay grows by 11 ps, its hold time by 11 ps and the gate's enable setup time by 5 ps. From 80 to 160 ps they grow by another 15, 13 and 15 ps.
* A clock buffer at SS takes about 1.6 ps more delay for each 10 ps of input slew. A leaf whose input reads 110 ps instead of 60 ps therefore clocks its registers about 7 ps late, half the 14.0 ps skew that sign-off measures at the port registers of that layout.
* The SRAM clock pins are characterised from 9 to 227 ps, and their typical-only view does not change with clock slew, so they set no tighter bound.

80 ps is the sign-off rule carried to SS, and it is a point of the SS tables, so every clock pin is timed between table points at most 40 ps apart.
Above 80 ps the points lie 80 ps apart.
Scan shift keeps the same limit, because both modes run the same tree and its slew does not depend on the period.
The shift's hold checks between neighbouring flops see the same growth of hold time.

``make clock_slew`` measures the limit on the routed netlist and SPEF in both modes at SS, TT and FF.
It walks each tree from its clock port through every cell that carries the clock, reads the slew at every pin with propagated clocks, and fails on a pin over the limit, a clock without a limit, an empty tree, a tree net without parasitics or a slew limit that it cannot read.
In a trial on the frozen layout, OpenSTA's slew report (``report_check_types -max_slew``) counted no pin over a clock-path limit of 60 ps where a leaf input read 83.8 ps, so this check is the one that holds the tree to the limit.

On the routed layout of commit ``0fbfd78``, ``make clock_slew`` at commit ``30dbc82`` finds the limit met with 19 ps to spare, and the figures are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register clock pins (ps)
     - SRAM clock pins (ps)
     - Clock gate pins (ps)
     - Buffer pins (ps)
     - Pins over 80 ps
   * - SS
     - 56.5
     - 40.0
     - 55.9
     - 60.7
     - 0 of 11,192
   * - TT
     - 42.6
     - 33.2
     - 44.6
     - 53.3
     - 0
   * - FF
     - 36.3
     - 29.8
     - 40.9
     - 51.1
     - 0

On that layout the worst pin was the input of an SRAM clock buffer standing beside its pin, because each such buffer added its wire to the feed that it hung on.
The clean sign-off run of commit ``2fb6206`` found one feed that the tree builder had run 90 um across the strip at 93.1 ps, and buffering every clock net over 60 um met the limit but raised the skew at the port registers to 103.8 ps, against sign-off's 60.2 ps.
With the SRAM clock buffers halfway along their feeds, the worst pin of the same placement read 76.5 ps at SS (``signoff_abort_full.rst``).
The tree builder aims at 60 ps on its estimate of M5 wires, and that target alone does not keep the routed tree under 80 ps.
The tree of the frozen layout (commit ``3ad1e84``) missed the limit at 96 pins at SS, up to 115.8 ps where six SRAM copies hung on one feed and up to 85.2 ps on nets of the builder's own.
The record *Clock slew on the routed layout* gives both runs.

Results
-------

The trial layout below was built from the frozen netlist of 35,175 cells on the frozen outline.
Timing figures rest in part on the macros' typical-only view, derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed
     - Target
   * - outline (um)
     - 432.00 x 108.00
     - 432.00 x 108.00
     - 4:1
   * - utilization, cells, taps and macros over the core
     - 51.0%
     - 51.8%
     - 52% at sign-off
   * - standard cells, taps included
     - 45,624
     - 48,926
     - about 48,000 without taps
   * - SLVT share of cells
     - 10.5%
     - 5.1%
     - at most 35%
   * - setup WNS at the slow corner
     - -54.7 ps, ideal clocks
     - +64.4 ps
     - 0
   * - hold WNS at the fast corner
     -
     - +9.6 ps
     - 0
   * - router violations
     -
     - 0
     - 0
   * - static IR drop estimate, VDD and VSS
     - 2.58% and 1.89%
     -
     - at most 3% per rail

Routed slack is the flow's own on extracted wires.
The sign-off run's own figures are in the record *Second full sign-off run*.

Global routing after placement leaves 40 gcell edges one track over the capacity that it may use, 11 in flow 0-3, 6 in the centre, 22 in flow 4-7 and 1 in the class column, all of them horizontal.
Each of them still has free tracks within the quarter held back for pin access.
The report also counts the routed wires that cross each bank group, through its macro nearest the centre, against the free tracks of each layer that runs along the strip.

.. list-table::
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
     - Overflow
   * - sender banks
     - 151 of 417
     - 137 of 455
     - 183 of 1,534
     - 0
   * - flow-state banks 0 to 3
     - 154 of 477
     - 170 of 455
     - 734 of 1,534
     - 0
   * - flow-state banks 4 to 7
     - 226 of 441
     - 194 of 455
     - 792 of 1,534
     - 2
   * - class link banks
     - 48 of 411
     - 40 of 455
     - 65 of 1,534
     - 0

About 1,210 wires cross flow-state banks 4 to 7, the busiest cut, and M6 carries 792 of them at 52% of its free tracks.
Two gcell edges on that cut are one track over in the global route after placement, and detailed routing ends without a violation.

The sign-off command's early run on ``3_place.def`` passed its tap rule (41,470 of 41,470 cells within reach of a tap) and its sdc, constrained and exceptions checks.
The placed netlist was proved equal to the RTL on the first outline, with ``scan_en`` held at 0 and the scan outputs removed, and was not proved again on this one.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF and the settings, and fails unless all of these hold:

* The outline is 4:1 and matches the settings.
* Every component is placed, and utilization lies from 46% to 53%. A placed layout may sit below 52%, since the clock tree and repair still add cells, but never above it.
* The store has 8, 4 and 8 macros of the three kinds, each fixed in the core on the placement grid or abutting the back of another macro, none overlaps another, and no two stand less than a site apart without abutting.
* The pins of every macro face the pins of another macro across a channel of at least 14 um of rows.
* No row is shorter than 14 um, and no cell lies within a macro's halo.
* Every signal pin is on its edge, the header and grant pins are centred on the centre column within 5 um, and ``clk`` and ``rst_n`` are at the north centre.
* Signals and clocks route on M7 and below, signal pins are on M7 or below, supply pins are on M8 and M9, and supply straps use only M1, M2, M5, M6, M8 and M9.
* Every flop is a scan flop with ``SE`` and ``SI`` connected.

It was seen to fail on a copy of the trial DEF with flow-state bank 3 mirrored and one header pin moved to the south edge, on one with a single plain flop, and on one with flow-state bank 2 moved 0.02 um away from the back of bank 1.
The chains themselves are not checked until they are stitched.

On the 2:1 derivative, ``make o21-check-floorplan`` runs the check with ``--outline 2to1`` on the derivative's placement, reads the settings through the grade's and the derivative's settings files, and holds the placed design, taps included, to 52.0% of the core.
In place of the 4:1 rule, the die must have a width over height from 1.96 to 2.04 and an area of at most 46,660 um2, and the core must keep the set margin of 1.08 um.
The eight flow-state banks must stand in one band within nine rows (2.43 um) of the core's north edge, and the sender and class link banks must stand unstacked in one band within nine rows of its south edge.
The channel between the bands must be at least 15.12 um tall and hold a row across the full core width in every row slot clear of the macro halos.
The channel that each macro's pins face must also hold a row of at least 14 um in every row slot beside the macro, because the strip's rule measures a channel from the macros alone, and the strip's 15.12 um flow-state and sender channels hold no rows.
The header pins, ``clk`` and ``rst_n`` must be centred on the north centre column between flow-state banks 3 and 4, the grant pins on the south centre column between the sender and class link groups, both within 5 um, and no completion, AXI4-Lite or scan pin may lie below the north band.
``make o21-check-floorplan-bad`` writes six bad copies of the placement (the die widened to a ratio of 2.06, one flow-state bank mirrored, the grant pins moved 10 um east, a row of 10 um added, one AXI4-Lite pin moved down to 30 um, and the rows of every macro channel removed), and passes only when the check fails each copy on the rule that it breaks.

Level on the updated kit
------------------------

The level ``malabor_gs_kit2`` is the frozen RTL implemented anew on the updated kit, with its stage scripts and settings in ``kit2/``.
On the present sources the same stages and settings build ``malabor_gs_kit2_eco1``, the block with the counter and the scheduling repairs, and its sign-off configuration includes that level's limits, with the lower area and power goals of the counter.
The figures of this section are those of ``malabor_gs_kit2`` at commit ``19f0a19`` unless a sentence names the repaired level.
It reads the updated kit through a platform folder that ``kit2/platform.sh`` lays out in the build.
Its sign-off configuration includes the level's locked limits, which hold every target of the frozen design and the goals for standard-cell area and power.
That folder has the installed kit's structure, but its cell Liberty, cell abstracts and RC files are the updated kit's, so synthesis, the released floorplan and power grid scripts, the level's own stages and its extraction all read the updated kit.

Floorplan
~~~~~~~~~

The outline, every pin's position and layer, and the supply pins on M8 and M9 are release 1.0's, and ``make kit2-lef-check`` compares the level's hand-off LEF with them.
The floorplan and power grid stages are the released scripts, run unchanged on the level's netlist, so the macros stand where they stand in release 1.0.
No macro was moved, because no run of this release placed the block with moved macros, and the repair buffers at the SRAM inputs were taken on by the settings below instead.

Scan enable
~~~~~~~~~~~

Sign-off holds ``scan_en`` at 0 in functional mode and at 1 in shift mode, so no timed path starts at it, and its tree needs to meet only the slew and load limits.
The level plans that tree after global placement (``kit2/scan_enable.tcl``).
The 9,923 enable pins are split along the longer side of their spread, again and again, into the least number of clusters of at most 64 pins, 156 clusters of 63 or 64 pins each.
Each cluster gets a ``BUFx6f`` at its centre, which drives about 100 fF with its wire, within the 184 fF that the kit allows it.
The leaves are grouped the same way, 12 to a ``BUFx8``, and the 13 trunk buffers hang on one ``BUFx12f`` behind the port buffer.
The tree's nets and buffers are marked so that repair leaves them alone, and the repair stages cut the paths that start at ``scan_en`` itself.
The shift paths between chained flops stay timed, since ``scan_en`` is still freed for repair.

Clock
~~~~~

The tree of each clock is the tree builder's, built to 60 ps of slew at the register pins at the slow corner and 30 ps of skew, as in release 1.0.
It may use ``BUFx4``, ``BUFx6f`` and ``BUFx8``, with ``BUFx16f`` at the root, and each leaf is a ``BUFx6f``.
Release 1.0's tree also used ``BUFx12f`` and ``BUFx16f`` within it.
Built on one placement of the level, the released buffer list gave a tree that drew 3.49 mW at the slow corner, and this list one of 3.17 mW, with the same slew and 16 ps of skew.
The smaller buffers add a level to part of the tree, but their internal power is about half that of a ``BUFx12f``.
The SRAM clock pins of ``malabor_gs_kit2`` hang on the register tree as in release 1.0, each on a ``BUFx16f`` of its own fed from a leaf's input.
Those of the repaired level hang one level higher, each on a copy of the buffer above a leaf of its wrapper's registers, with up to four copies on an upper net, as in the 2:1 derivative (section Clock plan of the derivative below). On the first routed layout of the repaired sources the leaves' hang needed 1,755 hold buffers and 6,534.2 um2 of cells, over the area goal of 6,520 um2, and the hang one level up 931 and 6,459.9 um2 (record *Repair of four scheduling faults*).
The project's clock slew check reads every pin of the tree, SRAM clock pins included, in both modes at every corner.

Repair
~~~~~~

* Setup repair aims at 0 ps on estimated wires, and sizing and buffering give slack beyond that back as area. The level's final stage extracts as sign-off does, and on the five layouts built while the level was set up, the estimated wires read 17 to 52 ps less setup slack on the worst path than that extraction. The aim of 0 ps therefore leaves at least 17 ps at sign-off.
* Hold repair keeps its margin of 20 ps at the fast corner, and pads only the ends that miss it. Release 1.0's repair also padded 536 ends that already met the margin.
* The SRAM clock pins keep their 20 ps of extra hold uncertainty during repair, for the reason that the section *Clock plan* gives. On the level's candidate layout, the placement estimate still read more delay than extraction on the SRAM inputs, by up to 42.1 ps on a driver stage at the fast corner, and overstated hold slack by up to 38.6 ps on the tenth of the pins with the least slack (record *Write-bus estimate error on the level on the updated kit*). Those figures give no room to lower the uncertainty.
* The final stage extracts the routed wires with OpenROAD's extractor, as sign-off does.

900 MHz speed grade
-------------------

The level ``malabor_gs_900`` is the counter level's function implemented anew on the updated kit with ``clk`` at 1.1111 ns and ``axi_clk`` at 2.2222 ns.
Its outline, pins, macro positions, power grid and hand-off LEF are the counter level's, since the released floorplan and power grid scripts run unchanged on its netlist, and ``make g900-lef-check`` compares its LEF with release 1.0's pins.
Its settings (``grade900/settings.tcl``) change two things of the updated kit's: leaves of 48 scan enables in place of 64, and BUFx12f and BUFx16f inside the clock trees.
The record *900 MHz speed grade* gives the runs behind both.
The figures below are those of run 3 of that record, signed off by ``make g900-signoff`` at commit ``32e8d53``.

Period budget of the worst path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path at SS runs from the grant unit's ``held_q[4]`` register to a write data pin of flow-state bank 7's SRAM.
It meets the period with 42.1 ps to spare.

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - period of ``clk``
     - 1,111.1
   * - launch clock arrival at the register, late
     - -286.7
   * - capture clock arrival at the SRAM, early, and the credit for the shared part of the tree
     - +253.5 and +12.1
   * - clock uncertainty for setup
     - -36.0
   * - SRAM setup time of the typical view, derated by 10%
     - -50.0
   * - register clock to output
     - -69.9
   * - logic, 21 cells with their wires
     - -666.4
   * - two hold buffers ahead of the SRAM pin, with their wires
     - -225.7
   * - slack
     - +42.1

OCV lies inside these figures.
The 5% late derate adds 45.8 ps to the data path, and the derates of the clock paths add 27.0 ps less the 12.1 ps of credit, 14.9 ps, which is close to what ``grade900/clock_ocv.tcl`` measured on the worst core ends (record *900 MHz speed grade*, *Clock tree*).
The two hold buffers are what limits this path.
Repair pads each SRAM input for the SRAM's 50 ps hold time and 20 ps of extra hold uncertainty (``sram_hold_uncertainty`` of the released settings), and on this path the padding takes 226 ps of the period.
The SRAM read paths, by contrast, read 84.3 ps of slack at worst on the final layout.

Clock pin offset budget
~~~~~~~~~~~~~~~~~~~~~~~

The budget is how late and how early chip integration may deliver ``axi_clk`` at its pin against ``clk``.
The grade's functional constraints add it to the uncertainty between the two clocks, so that synthesis, repair and sign-off hold it directly.

* Setup from ``axi_clk`` to ``clk`` takes 118 ps, the clocks' own 36 ps and 82 ps for ``axi_clk`` late.
* Setup from ``clk`` to ``axi_clk`` takes 60 ps, 36 ps and 24 ps for ``axi_clk`` early.
* Hold from ``axi_clk`` to ``clk`` takes 32 ps, 8 ps and 24 ps for ``axi_clk`` early.
* Hold from ``clk`` to ``axi_clk`` takes 90 ps, 8 ps and 82 ps for ``axi_clk`` late.

``make g900-clock-offset`` measures the budget on the grade's hand-off views as it does on the other levels, with those four lines taken off so that it counts from the clocks' own uncertainty.
On run 3's views it gives 145.4 ps late, bound by hold from ``clk`` to ``axi_clk`` at FF, and 41.2 ps early, bound by hold from ``axi_clk`` to ``clk`` at FF, against 82.0 and 24.0 ps.
The trees reach the registers at a mean of 265.5 ps (``clk``) and 152.8 ps (``axi_clk``) at SS, and 163.3 and 91.0 ps at FF, so ``axi_clk`` arrives about 110 ps before ``clk`` at SS.
The same margin on the counter level's database at 900 MHz reads only 19.4 ps late, so the grade's constraints were needed to keep the budget.
The functional constraints of ``malabor_gs_kit2_eco1`` carry the same four lines since its layout with the 1,024-byte classes read 64.4 ps late without them (record *Classes of at least 1,024 bytes*).

Area and power goals
~~~~~~~~~~~~~~~~~~~~

The core is 45,494.3 um2 and the macros take 16,853.8 um2.
At 52% of the core, cells and taps may take 6,803.2 um2.
The limits allow 110 um2 of taps, which leaves the area goal of 6,690 um2 of cells.
On run 3 the taps take 121 um2, so the floorplan check (``make g900-check-floorplan``) also holds the placed design, taps included, to 52.0% of the core: 51.25% at placement and 51.72% on the final layout.
The power goal is the counter level's 14.11 mW scaled by 900/830 to 15.30 mW, with about 0.7 mW more for faster cells, 16.0 mW in all.

2:1 outline of the 900 MHz grade
--------------------------------

The level ``malabor_gs_900_2to1`` is the 900 MHz grade for a chip whose floorplan leaves the block a slot of about 2:1 in place of the 4:1 strip.
It places the grade's synthesized netlist, under the grade's functional and shift constraints, on a floorplan of its own.
Its scripts and settings are in ``outline2to1/``: ``floorplan.tcl`` is its own, and the released power grid script and the updated kit's stage scripts run under the grade's settings and then ``outline2to1/settings.tcl``.
The figures below come from the derivative's build at commit ``6db8200`` (``make o21-gds``), its placement report (``make o21-place-report``) and its sign-off, unless another run is named.
The record *900 MHz grade in a 2:1 outline* gives every run.

Outline
~~~~~~~

The outline comes from the grade's measured content at 52% of the core.
On the grade's final layout the floorplan check counts 6,675.8 um2 of cells and taps (51.72% of 45,494.3 um2, less 16,853.8 um2 of macros).
With the macros that is 23,529.6 um2, so the core needs at least 45,249 um2.
The 6,675.8 um2 hold 121.1 um2 of taps and row-end caps (4,154 cells of 0.029 um2) and the grade's 6,553.5 um2 of cells, within the rounding of the utilization, so the plan's 122 um2 of taps stands.

The die keeps the strip's margin of 1.08 um, and its height and width are multiples of 2.16 um, so that every multiple of 2.16 um from the core's corner lies on the row grid, the site grid and the M4 track grid.
The die must keep a width over height from 1.96 to 2.04, at most 46,660 um2 and at most 52.0% of the core used.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Ratio
     - Die (um2)
     - Core (um)
     - Core (um2)
     - Grade's content
     - Result
   * - 304.56 x 151.20
     - 2.01
     - 46,049
     - 302.40 x 149.04
     - 45,069.7
     - 52.21%
     - over the cap
   * - 306.72 x 151.20
     - 2.03
     - 46,376
     - 304.56 x 149.04
     - 45,391.6
     - 51.84%
     - taken
   * - 308.88 x 151.20
     - 2.04 (2.043)
     - 46,703
     - 306.72 x 149.04
     - 45,713.5
     - 51.47%
     - over the ratio and the die limit
   * - 302.40 x 153.36
     - 1.97
     - 46,376
     - 300.24 x 151.20
     - 45,396.3
     - 51.83%
     - fits, but the south centre column would be 4.3 um narrower
   * - 310.32 x 149.04
     - 2.08
     - 46,250
     - 308.16 x 146.88
     - 45,262.5
     - 51.99%
     - over the ratio

The derivative takes 306.72 x 151.20 um, whose core has 5,640 sites and 552 rows.
The south band is the tighter one, since its macros and the south centre column fill the core's width, so the wider of the two that fit is taken.
On the final layout the taps and row-end caps are 7,395 cells in 215.6 um2, against 4,154 cells in 121.1 um2 in the strip, because the channels of both bands cut the rows into more pieces and each piece has a cap at either end.
With the grade's 6,553.5 um2 of cells these would fill 52.04% of the core, so the cap of 52.0% leaves 6,534 um2 of cells, less than the area goal's 6,600 um2, and binds first.
The derivative's own cells took 6,418.8 um2 at release 1.4, and take 6,331.1 um2 on the layout with the 1,024-byte classes, where sign-off measures 51.55% of the core with taps and caps (record *Classes of at least 1,024 bytes*).

Bands and channels
~~~~~~~~~~~~~~~~~~

The strip's single band of macros is 332.6 um long and cannot fit a core of 304.56 um, and the core is too short for two bands of 84 um.
The flow-state banks, 84 um tall, therefore stand in a north band, and the sender and class link banks, 42 um tall, stand unstacked in a south band.
Each band lies against its core edge, at the nearest row to that edge where the macros' pins lie on the M4 tracks: the north band from y = 64.80 to 148.80 um, 1.32 um below the core's north edge, and the south band from y = 2.16 to 44.16 um, four rows above the core's south edge.
The channel between them is 20.64 um tall and holds 72 full rows across the core for the buses between the bands.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
     - From x (um)
     - To x (um)
     - Width (um)
   * - host, north band only
     - AXI4-Lite slave and completion queue, beside their west pins
     - 1.08
     - 21.11
     - 20.03
   * - flow 0-3, north band
     - flow-state banks 0 to 3 in two facing pairs
     - 21.11
     - 118.29
     - 97.18
   * - north centre
     - header ingress under the header pins, the event pipeline and the bank ports
     - 118.29
     - 208.44
     - 90.15
   * - flow 4-7, north band
     - flow-state banks 4 to 7 in two facing pairs
     - 208.44
     - 305.64
     - 97.20
   * - sender, south band
     - sender banks unstacked in two facing pairs
     - 1.08
     - 98.26
     - 97.18
   * - south centre
     - grant unit over the grant pins, with the sender and class update logic
     - 98.26
     - 178.20
     - 79.94
   * - class, south band
     - class link banks unstacked in four facing pairs
     - 178.20
     - 305.64
     - 127.44

Pairs are built as in the strip: the western macro is mirrored (``MY``) so that its pins face east, the eastern one stands unmirrored (``R0``) on the first site at least 15.12 um beyond, and the next pair starts at the back of the one before.
The eastern groups end within a site of the core's east edge.
The class link banks are interleaved by the low slot bits, so the list engine reads all eight, and the class pair nearest the centre holds banks 0 and 1.
On the final layout the placer put the list engine's operation queue (558 registers) at the south end of the north centre, around x = 168 and y = 78 um, and its refill search (200 registers) in the channel between the bands around x = 180 um, above that pair.
A second floorplan with the class link banks west and the sender banks east put the south centre under the north centre, but its first placement was worse on every figure (record *900 MHz grade in a 2:1 outline*, run 1), so the sketch's order stands.

Rows are cut 0.54 um from every macro edge, and a 15.12 um channel keeps rows of 14.04 um.
The tap step, given a least width of 14 um, removes pieces of exactly that width, as it does in the strip's layouts.
The derivative therefore gives the tap step a least width of 13.5 um (``row_cut_min_width``), and the floorplan check holds every row to 14 um, so every macro channel holds rows: 311 row slots in the flow-state channels and 155 in the sender and class channels.
No row strips are left above the north band or below the south band.

Region budget
~~~~~~~~~~~~~

The budget of each region's cell area below starts from the grade's placement in the strip, measured by ``make o21-place-report`` with the strip's columns as regions: host 130.5, sender 155.3, flow-state 638.0 and 202.4, centre 3,496.1 and class 1,841.5 um2.
The host, sender and flow-state figures go to the same units' regions.
The class column's cells go to the class channels, as far as their rows take them at about the strip's density, and the rest, with the class heads, tails, counts and occupancy, to the channel between the bands, rather than to the south band as the plan's review asked.
The strip's centre goes to the north centre, less about 800 um2 of grant unit, sender and class update logic in the south centre.
The last columns give the derivative's first placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Budget (um2)
     - Placed (um2)
     - Placed density
   * - host column
     - 1,580
     - 150
     - 78
     - 4.9%
   * - flow-state channels, both groups
     - 3,792
     - 800
     - 754
     - 19.9%
   * - north centre
     - 7,584
     - 2,800
     - 2,147
     - 28.3%
   * - channel between the bands
     - 6,084
     - 1,500
     - 2,170
     - 35.7%
   * - south centre
     - 3,351
     - 800
     - 785
     - 23.4%
   * - sender channels
     - 958
     - 150
     - 198
     - 20.7%
   * - class channels
     - 1,916
     - 260
     - 332
     - 17.3%

The placer pulled about 650 um2 from the north centre into the channel between the bands, where the class flops and the buses between the bands meet, and no region came near the plan's feared 97% in the south band.

Pins
~~~~

The pins keep the strip's edges, names, layers and shapes, and the floorplan script places them over the logic that they serve.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Place
   * - 130 header pins, with ``clk`` and ``rst_n`` in their middle
     - north, M5
     - centred on the north centre column, x = 163.37 um, over the header ingress
   * - 98 grant pins
     - south, M5
     - centred on the south centre column, x = 138.23 um, under the grant unit
   * - 191 completion, AXI4-Lite and scan pins
     - west, M4
     - from y = 148.14 um down at a pitch of 0.384 um to y = 75.18 um, beside the host column

The west pins stay above the north band's bottom edge, because the sender banks fill the west end of the south band.
The header pins span 25.2 um and the grant pins 18.6 um, well inside their columns.
The hand-off LEF is held to the derivative's own pin plan (section *2:1 derivative* of the integration notes).

Power grid
~~~~~~~~~~

The released power grid script runs unchanged on the new floorplan, with the strip's straps, layers and via rules: rails on M1 and M2 along the rows, straps on M5 (5.4 um pitch), M6 (10.8 um), M8 (21.6 um) and M9 (10.8 um), and the macros' M4 supply stripes joined to the M5 straps above them.
The script finds the rows and macros by query, so nothing in it names the outline.
The M6 straps now cross the north band's macros along their 84 um height as well as the south band's.
The sign-off command's static IR drop with the grade's SRAM powers of 3.26, 2.17 and 1.31 mW is 1.49% on VDD and 1.52% on VSS, against 3% (1.46% and 1.37% for the grade in the strip), with the worst points at class link banks 4 and 3 in the south band.

Clock plan
~~~~~~~~~~

``clk`` enters at the north centre, between the header pins, and its tree reaches both bands through the north centre and the channel between them.
The tree is built with the grade's settings (BUFx12f and BUFx16f inside the tree, 60 ps slew at SS).
Its farthest register lies about 300 um from the pin, against about 320 um in the strip, and the tree reaches the registers 224.6 to 241.2 ps after the pin at SS, where the grade's takes 278.4 to 295.8 ps (the tree builder's figures on the placement).
``axi_clk`` reaches its 152 registers in the host column in 129.2 to 130.3 ps, against 162.5 to 169.6 ps in the strip.
On the routed layout the sign-off command reads the registers' mean ``clk`` arrival at SS as 215.0 ps, against 265.4 ps for the grade, and OCV on the tree takes 11.3 ps of the worst 300 ``clk`` ends' margin on average and 22.0 ps at most, against 14.8 and 26.5 ps.
The own clock-path slew check reads 64.6 ps at worst, at flow-state bank 7's SRAM clock pin, against the limit of 80 ps.

Each SRAM clock pin hangs on a copy of the clock buffer one level above a leaf of its wrapper's registers (``sram_clock_feed_levels`` of 2), so the SRAM is clocked one buffer sooner than the registers that write it, and each upper net takes up to four copies.
Hold into an SRAM then needs less padding, and the SRAM read paths gain the same time.
On the first placement this cut hold repair from 1,796 to 1,313 buffers and the cell and tap area after the clock tree from 6,687.0 to 6,633.7 um2, with setup at SS up from +5.6 to +8.1 ps and hold at FF unchanged at +20.0 ps (record *900 MHz grade in a 2:1 outline*, run 2).
The script change that allows it keeps the released hang by default, and the grade's clock tree to final stages rebuilt with it give the grade's released DEF byte for byte.

Scan
~~~~

The scan flops are stitched after the clock tree by the released script, which orders them leaf by leaf along the clock tree's leaves in slices across the core's width.
On the derivative's layout chains 0 to 6 take 1,373 flops each on ``clk`` and chain 7 takes the 152 host flops on ``axi_clk``.
The scan enable tree is the grade's plan of leaves of 48 enable pins, 208 BUFx6f leaves under trunk buffers, 227 buffers in all.
``make o21-limits`` holds every cell pin of the routed layout, the scan enables among them, to its own Liberty slew limit at SS on the extracted wires, and fails on any pin over.
On the grade's first layout, rebuilt, it failed on the same 35 scan enable pins that sign-off failed, and on the released grade it passed (record *Scan enable slew limit*).
