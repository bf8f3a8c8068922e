Malabor-GS floorplan and clocking
=================================

Malabor-GS is laid out as a long 4:1 strip, 440.64 um wide and 110.16 um tall, between the receive pipeline to the north and the transmit engine to the south.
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

The trial layout of the synthesized netlist at 64 classes (39,578 cells, 9,431 of them registers) has 6,655 um2 of cells and taps after placement.
That figure includes the scan flops, the port buffers, electrical repair and 4,238 tap cells.
The clock tree, the hold buffers and timing repair still add cells after placement.
Hold buffering weighs most, because every one of the 1,736 macro inputs needs 50 ps of hold and may take up to five ``HB1xp67`` buffers of 0.058 um2 (about 510 um2).
The outline leaves 1,116 um2 for these steps, so that the routed design reaches 52%.

The core is therefore (16,854 + 6,655 + 1,116) / 0.52 = 47,356 um2.
At a ratio of 4:1 with a margin of 1.08 um on each side, that is a core of 438.48 x 108.00 um (8,120 sites of 0.054 um and 400 rows of 0.27 um) in a die of 440.64 x 110.16 um.
The margin of four rows keeps the pins clear of the row ends.
It also puts every multiple of 2.16 um on both the row grid and the M4 track grid, which the macro band uses below.

The netlist has since shrunk to 34,774 cells, whose placement has 6,225 um2 of cells and taps and sits at 48.7%.
The outline is fixed at RTL freeze from the trial layout of the frozen netlist, by the same sum.
To resize it you change ``die_height`` in the settings, and the die width, the centre column and the pins follow.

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
     - 69.71
     - 48.60
   * - flow 0-3
     - flow-state banks 0 to 3 in two facing pairs
     - 69.71
     - 166.91
     - 97.20
   * - centre
     - header ingress, the event pipeline, the bank ports and the grant unit
     - 166.91
     - 252.72
     - 85.81
   * - flow 4-7
     - flow-state banks 4 to 7 in two facing pairs
     - 252.72
     - 349.92
     - 97.20
   * - class
     - class link banks in four stacks of two, as two facing pairs, with the list engine in their channels
     - 349.92
     - 439.56
     - 89.64

A facing pair of flow-state banks is 16.72 + 15.12 + 16.72 um wide, rounded to the site grid, which gives 48.60 um.
A group of two pairs is 97.20 um, with the backs of the pairs abutting.
A class pair is 8.36 + 28.08 + 8.36 um, so the two class pairs take 89.64 um, and the last class stack ends on the east edge of the core.
The host column keeps 20 um, and the centre column is what remains, 438.48 - 20.03 - 48.60 - 97.20 - 97.20 - 89.64 = 85.81 um.

The read chain of each flow-state group starts at its outer bank and ends at bank 3 or bank 4, beside the centre.
The pins of bank 0 and bank 7, the farthest, lie about 80 um from the centre column and 123 um from its middle.

The placer keeps the completion queue and the host registers near the pipeline in the centre, which writes them, so only their registered outputs and the register requests cross to the west.
In the trial layout the header ingress registers sit on average 19 um below the north edge and 13 um west of the header pins' centre, and the grant unit's registers in the southern half of the centre.

The macro band is centred on the core and starts at y = 12.96 um.
The band therefore keeps 11.88 um of rows below the macros and 12.00 um above them, for the buses that run along the strip on M2 and M4.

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

Rows are cut 0.54 um (two rows, ten sites) away from every macro edge.
Tap cells stand at both ends of every row piece and at steps worked out from a distance of 25 um.
In the trial layout every cell lies within 25 um of a tap in its own row, where the sign-off rule allows 30 um.
A 15.12 um channel keeps rows of 14.04 um, which take taps.
Row pieces shorter than 14 um would not be reached by a tap, so the tap step removes them, and no cell can be placed there.
The backs of neighbouring pairs abut, so no such pieces arise along the strip.

The upper macro of a stack is mirrored across x.
Its lowest supply stripe is then a VDD stripe that faces the VDD stripe at the top of the macro below.
The upper macro starts 42.12 um above the lower one, the first step at which its edge lies on the row grid and its pins lie on the M4 tracks.
Every macro edge lies on the placement grid, and every macro is placed ``FIRM``.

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
     - centred on the centre column, x = 209.82 um
   * - ``gnt_valid``, ``gnt_ready``, ``gnt_data``
     - south
     - M5
     - 0.192
     - centred on the centre column, x = 209.82 um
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
     - 0.800
     - 10.8

Each pitch holds one VDD and one VSS strap.
The rails join M5 through stacked vias, M5 joins M6, and M6 joins M9 through stacked vias across M7 and M8.
M8 joins M9 where they cross, and the M8 and M9 straps are the block's supply pins.
The macros' supply pins are M4 stripes, and the M5 straps that cross a macro join its stripes.

M6 is the only layer that runs along the strip over the macros, so its straps are kept at twice the M5 pitch.
They take 7% of the M6 tracks at a cut through a macro.
Each M8 strap lies in the middle of a gap between M6 straps.
A stacked via from M6 to M9 can then never meet an M8 strap of the other net, where the grid builder would place no via at all.
The stacked vias from M6 to M9 and from M8 to M9 use a cut pitch of 0.114 um, because the default pitch breaks the kit's spacing rules for V6 and V8.

The via stacks under an M9 strap block M7 over the strap's width, so M9 costs M7 twice its width over its pitch, 14.8%.
Narrow M9 straps at a short pitch cost the same as wide ones at a long pitch, but they shorten the M6 run from any cell to a feed.
With straps of 1.6 um at 21.6 um the estimate below gave 2.34% on VDD, and with 0.8 um at 10.8 um it gives 1.84%.

The placement report estimates the static IR drop of each rail, fed along the M9 straps as the sign-off run feeds the block's pins.
It takes the slow corner's cell power at 20% input activity, and the specification's estimates of 3.0, 2.0 and 1.2 mW for the three macros, 82 mW in all.
M8 and M9 have no resistance in the kit's tables, so the extraction rules' values for them (8.4e-3 and 8.9e-3) stand in.
The trial layout drops 1.84% on VDD and 1.70% on VSS, against the specification's limit of 3% per rail.
The worst drop lies in the densest part of the centre column.
These figures are estimates, because the activity is assumed.
The sign-off run's power and ir checks measure the routed layout with the workload's activity.

Scan
----

After the floorplan every flop is replaced, under the same name, by its LVT scan twin (``DFFHQNx1`` by ``SDFHx1`` and so on).
``SE`` goes to ``scan_en``.
Until the chains are stitched by location after global placement, each ``SI`` takes the flop's own ``QN``, so no input floats and no tie cell is added.
Because ``SDFH`` drives only ``QN``, a flop with a ``Q`` output would get an inverter behind its twin, but synthesis uses none of those.
In the trial layout all 9,431 flops are scan flops.

Placement
---------

Placement stops first if the constraints leave an endpoint unconstrained, a register unclocked, or a loop.
Global placement is timing-driven at a target density of 0.6, which the cells reach mainly in the centre and in the class channels.
Every port except the clock inputs and the constant scan outputs then gets a ``BUFx2`` LVT buffer, electrical repair fixes slew, capacitance and fanout, and detailed placement legalizes.
Routability-driven placement is left off, because global routing finds no overflow at any cut without it.
Repair may add no xp33 gate and no RVT cell, so that the kit update can be taken by one-for-one swaps.
The report step routes globally with a quarter of each layer held back for pin access, and times the design at the slow corner with the derates and uncertainty of the constraints.

Clock plan
----------

``clk`` enters at the north centre and is to run as a spine along the middle of the strip, through the macro band, with the SRAM clock pins on the register tree.
``axi_clk`` enters on the west edge beside the host column, whose registers it clocks.
Clock nets route on M4 to M7.
The clock tree is not built yet, so the placement report times with ideal clocks.

Results
-------

The trial layout below was placed from the synthesized netlist of 34,774 cells.
Timing figures rest in part on the macros' typical-only view, derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed trial
     - Target
   * - outline (um)
     - 440.64 x 110.16
     - 4:1
   * - utilization, cells, taps and macros over the core
     - 48.7%
     - 52% at sign-off
   * - standard cells, taps included
     - 46,019
     - about 48,000 without taps
   * - SLVT share of cells
     - 12.3%
     - at most 35%
   * - setup WNS at the slow corner, ideal clocks
     - -22.2 ps
     - 0
   * - setup TNS at the slow corner, ideal clocks
     - -43.8 ps
     - 0
   * - static IR drop estimate, VDD and VSS
     - 1.84% and 1.70%
     - at most 3% per rail

Global routing after placement leaves 29 gcell edges one track over the capacity that it may use, 21 in flow 0-3, 7 in the centre and 1 in flow 4-7, all of them horizontal.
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
     - 29 of 531
     - 63 of 500
     - 164 of 1,568
     - 0
   * - flow-state banks 0 to 3
     - 231 of 429
     - 255 of 500
     - 794 of 1,568
     - 0
   * - flow-state banks 4 to 7
     - 111 of 537
     - 150 of 500
     - 666 of 1,568
     - 0
   * - class link banks
     - 166 of 495
     - 113 of 500
     - 81 of 1,568
     - 0

About 1,280 wires cross flow-state banks 0 to 3, the busiest cut, and M6 carries 794 of them at 51% of its free tracks.
No cut overflows.

The placed netlist ``3_place.v`` was proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs removed.
The sign-off command's early run on ``3_place.def`` passed its tap rule (41,781 of 41,781 cells within reach of a tap) and its sdc, constrained and exceptions checks.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF and the settings, and fails unless all of these hold:

* The outline is 4:1 and matches the settings.
* Every component is placed, and utilization lies from 46% to 53%. A placed layout may sit below 52%, since the clock tree and repair still add cells, but never above it.
* The store has 8, 4 and 8 macros of the three kinds, each fixed in the core on the placement grid, and none overlaps another.
* The pins of every macro face the pins of another macro across a channel of at least 14 um of rows.
* No row is shorter than 14 um, and no cell lies within a macro's halo.
* Every signal pin is on its edge, the header and grant pins are centred on the centre column within 5 um, and ``clk`` and ``rst_n`` are at the north centre.
* Signals and clocks route on M7 and below, signal pins are on M7 or below, supply pins are on M8 and M9, and supply straps use only M1, M2, M5, M6, M8 and M9.
* Every flop is a scan flop with ``SE`` and ``SI`` connected.

It was seen to fail on a copy of the trial DEF with flow-state bank 3 mirrored and one header pin moved to the south edge, and on one with a single plain flop.
The chains themselves are not checked until they are stitched.
