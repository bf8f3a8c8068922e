Layout census of release 1.0
============================

Release 1.0 places 45,164 standard cells, of which 33,675 come from synthesis and 11,489 were added by the layout flow.
This run counts the added cells on the frozen and on the ECO database, finds the net or endpoint that each one serves and the flow step that added it, and splits the sign-off power among them.
It measures only: no setting, script or database of the flow was changed.

How it was run
--------------

The census read the release build of commit ``04829eb`` (the *Release 1.0 run*) and wrote into a folder of its own:

.. code-block:: text

   make census CENSUS_BUILD=/var/cache/malabor_gs/release3/build CENSUS_DIR=<own folder>/census

The census scripts are those of commit ``ba05614``.
The target takes 50 seconds on four threads (cores 4 to 7) and does the following:

* It dumps the cells and nets of the stage databases ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and of the ECO's ``7_eco.odb`` in the router (``scripts/census_dump.tcl``).
* It replays the clock tree stage from ``3_place.odb`` and the routing stage from ``4_cts.odb`` with the flow's own scripts, cut after their last hold repair and set to four threads, and measures hold before each ``repair_timing`` call (``scripts/census_replay.tcl``).
* It classifies every added cell and groups the per-cell power table of each sign-off run (``scripts/census.py``).

Both replays reproduce their stage database: every cell of ``4_cts.odb`` (48,755) and of ``5_route.odb`` (49,338, fillers aside) has the same name and master in the replay.
The replay log repeats the release log's counts (229, 1,580, 122, 393 and 39 hold buffers).
The hold slack before each repair is therefore what that repair saw, and each hold buffer is tied to the repair call that added it.

By default the target reads ``build/`` and writes ``build/census/``.
``CENSUS_FROZEN_SIGNOFF`` and ``CENSUS_ECO_SIGNOFF`` name the sign-off folders whose ``power/instances.tsv`` and ``report.json`` it reads.

Where the added cells come from
-------------------------------

A cell counts as synthesized when the synthesized netlist has its name.
Every other cell is named by the step that added it, and the script fails on a name that it does not know.
The stage is the first saved database that holds the cell.
Cells that a later step removed are not counted.

.. list-table:: Cells of the frozen database
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Placement
     - Clock tree
     - Routing
   * - synthesized
     - 33,675
     - 5,650.9
     - 33,675
     - 
     - 
   * - repair buffers (``rebuffer*``)
     - 7,508
     - 545.7
     - 6,293
     - 1,215
     - 0
   * - hold buffers (``hold*``)
     - 2,357
     - 160.8
     - 
     - 1,803
     - 554
   * - remap cells (``remap*``)
     - 683
     - 61.2
     - 
     - 507
     - 176
   * - clock tree buffers (``clkbuf*``)
     - 364
     - 67.8
     - 
     - 364
     - 
   * - port buffers (``input*``, ``output*``)
     - 340
     - 20.2
     - 340
     - 
     - 
   * - slew buffers (``load_slew*``)
     - 162
     - 15.2
     - 104
     - 56
     - 2
   * - tie cells
     - 44
     - 1.9
     - 44
     - 
     - 
   * - SRAM clock buffers
     - 20
     - 6.4
     - 
     - 20
     - 
   * - scan buffers
     - 11
     - 0.8
     - 
     - 11
     - 
   * - tap cells
     - 4,154
     - 121.1
     - 4,154
     - 
     - 
   * - SRAM macros
     - 20
     - 16,853.8
     - 20
     - 
     - 

The ECO database has the same cells and one more SRAM clock buffer (``sram_feed_buffer_0``).
Its one-for-one swaps raise the area of the synthesized cells to 5,752.2 um2 and of the remap cells to 66.1 um2, and leave the repair and hold buffers at the same area.
Synthesis gave 34,427 standard cells, and 752 of them were removed or rebuilt by the layout's repairs.

Repair buffers
--------------

Each repair buffer belongs to a buffered tree.
The tree runs from the first driver that is not a layout buffer (a cell pin or an input port) through layout buffers to its sinks, and the fanout of the tree is its number of sinks.
The span is the half perimeter of the box around the driver and all sinks.
The script gives each buffer the first kind whose rule holds:

#. *scan*: the tree is driven by ``scan_en`` or a ``scan_in`` port, or every sink of the buffer is a scan input or scan enable pin or a ``scan_out`` port.
#. *port*: the tree is driven by a port, or a sink of the buffer is an output port.
#. *SRAM inputs*: a sink of the buffer is an SRAM pin. *SRAM read data*: the tree is driven by an SRAM output.
#. *high fanout*: the tree has more than 16 sinks. The kind is *register net* when a register drives the tree, and *select or logic net* otherwise.
#. *long wire*: the tree spans more than 100 um, a quarter of the strip.
#. *other*: none of these.

``CENSUS_FANOUT`` and ``CENSUS_SPAN`` set the two limits.

.. list-table:: Repair buffers of the frozen database, fanout limit 16, span limit 100 um
   :header-rows: 1

   * - Kind
     - Buffers
     - Area (um2)
     - Placement
     - Clock tree
     - Power, frozen (mW)
     - Power, ECO (mW)
   * - scan
     - 900
     - 96.1
     - 588
     - 312
     - 0.023
     - 0.023
   * - port
     - 140
     - 10.1
     - 125
     - 15
     - 0.080
     - 0.084
   * - SRAM inputs
     - 1,474
     - 100.9
     - 1,454
     - 20
     - 0.660
     - 0.691
   * - SRAM read data
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - high-fanout register net
     - 696
     - 47.9
     - 642
     - 54
     - 0.258
     - 0.289
   * - high-fanout select or logic net
     - 1,293
     - 107.9
     - 1,032
     - 261
     - 0.419
     - 0.485
   * - long wire
     - 643
     - 45.7
     - 531
     - 112
     - 0.077
     - 0.082
   * - other
     - 2,362
     - 137.0
     - 1,921
     - 441
     - 0.230
     - 0.252
   * - all
     - 7,508
     - 545.6
     - 6,293
     - 1,215
     - 1.745
     - 1.905

No repair buffer was added by routing, and the ECO added none.
The placement log shows where the 6,293 placement buffers come from.
Timing-driven global placement added them (``GPL-1013``, +9.8% area) for the slew, load and fanout limits.
The electrical repair after it added only the 140 ``load_slew`` buffers.
In the clock tree stage, the setup repair removed 1,833 buffers and inserted 1,515, of which 1,215 remain.

These groups are the largest:

* *SRAM inputs*: 1,471 of the 1,474 trees have one sink, an SRAM write data or address pin. Their drivers are OAI22 multiplexer gates in 1,345 cases, and of the xp33 or xp5 drive in 1,402. The median span is 63 um. Each buffer lets a small gate drive the SRAM pin's load and its wire.
* *scan*: 859 of the 900 buffers form the tree of ``scan_en``, which reaches 9,923 scan enable pins of registers and clock gates. The tree holds still in functional mode, so it draws 0.02 mW.
* *high fanout*: the 1,293 select and logic buffers sit in 512 trees with a median of 48 sinks. The largest trees come from OR2, AO21 and inverter gates and drive 230 to 275 select inputs of OAI22 multiplexer gates. The register trees come from registers such as ``read_taken`` of each flow bank (107 to 109 sinks) and ``e3_near2`` (187 sinks).
* *other*: 962 of these trees have one sink, the median span is 37 um, and 990 of the drivers are xp33 gates. These are weak drivers on short nets, and 441 of the buffers were added by the clock tree stage's setup repair.

Hold buffers
------------

The endpoint of a hold buffer is found in the stage database that first holds it.
The script follows the buffer through any hold buffers after it to the pins that it drives.
The replay measures the worst hold path to each such pin (or through it, where the pin is a gate input) at both corners, just before the repair that added the buffer.
The pin with the least slack gives the buffer's endpoint, startpoint and slack.
The flow repairs hold to a 20 ps margin (``hold_margin``).
During repair it also sets 20 ps of hold uncertainty at the SRAM clock pins in place of the constraints' 8 ps (``sram_hold_uncertainty``, in the clock tree and routing scripts).
Each pin is therefore measured twice, once as repair sees it and once with the SRAM pins at the constraints' uncertainty.
At the SRAM pins the two differ by 12 ps, and elsewhere they are equal.
Every worst hold path was at the fast corner.

The bands are judged on the constraints' slack *s* and the slack *r* that repair saw:

* *negative*: *s* < 0, a violation of the constraints themselves.
* *0 to margin*: 0 ≤ *s* < 20 ps.
* *SRAM uncertainty only*: *s* ≥ 20 ps and *r* < 20 ps.
* *met the margin*: *r* ≥ 20 ps before the repair.
* *pin made by the same repair*: the buffer drives a cell that the same setup repair created, which the timer could not see before it.

.. list-table:: Hold buffers of the frozen database by endpoint kind and slack before repair
   :header-rows: 1

   * - Endpoint kind
     - Buffers
     - Endpoints
     - Area (um2)
     - Negative
     - 0 to margin
     - SRAM uncertainty only
     - Met the margin
     - Pin made by the repair
     - Worst slack (ps)
     - Power (mW)
   * - SRAM inputs
     - 1,662
     - 1,331
     - 117.9
     - 318
     - 481
     - 534
     - 329
     - 0
     - -47.4
     - 0.327
   * - scan
     - 357
     - 346
     - 21.0
     - 3
     - 303
     - 0
     - 51
     - 0
     - -13.3
     - 0.007
   * - port inputs
     - 191
     - 126
     - 12.2
     - 31
     - 80
     - 0
     - 80
     - 0
     - -7.4
     - 0.007
   * - register to register, between clk and axi_clk
     - 79
     - 31
     - 5.6
     - 10
     - 32
     - 0
     - 37
     - 0
     - -29.3
     - 0.001
   * - register to register, across clock leaves
     - 61
     - 43
     - 3.6
     - 0
     - 25
     - 0
     - 36
     - 0
     - +10.8
     - 0.005
   * - register to register, same clock leaf
     - 3
     - 2
     - 0.2
     - 0
     - 0
     - 0
     - 3
     - 0
     - +42.8
     - 0.000
   * - other
     - 4
     - 3
     - 0.3
     - 0
     - 0
     - 0
     - 0
     - 4
     - 
     - 0.000
   * - all
     - 2,357
     - 1,881
     - 160.8
     - 362
     - 921
     - 534
     - 536
     - 4
     - 
     - 0.347

No hold buffer serves an output port or a register pair across a clock gate.
The ECO database has the same hold buffers, which draw 0.355 mW there.

.. list-table:: Hold buffers of the frozen database by the repair that added them
   :header-rows: 1

   * - Repair
     - Buffers
     - Negative
     - 0 to margin
     - SRAM uncertainty only
     - Met the margin
     - Pin made by the repair
   * - clock tree, within the setup repair
     - 229
     - 49
     - 147
     - 13
     - 16
     - 4
   * - clock tree, hold repair
     - 1,574
     - 313
     - 659
     - 482
     - 120
     - 0
   * - routing, within the setup repair
     - 122
     - 0
     - 23
     - 27
     - 72
     - 0
   * - routing, first hold repair
     - 393
     - 0
     - 92
     - 12
     - 289
     - 0
   * - routing, second hold repair
     - 39
     - 0
     - 0
     - 0
     - 39
     - 0

Only 362 of the 2,357 hold buffers (15%) serve an endpoint that missed hold under the constraints before repair.
The 20 ps margin accounts for 921 and the SRAM uncertainty alone for 534.
A further 536 were added at endpoints that already met the margin, with a median slack of 24.7 ps, and 491 of them below 30 ps.
The repair pads ends that meet the margin narrowly, which the ECO script's hold step also notes.
All 39 buffers of the second routing hold repair went to endpoints with 28.4 to 30.0 ps.

The SRAM inputs take 1,662 buffers, 1,554 of them on write data pins (``wd_in``).
Their startpoints are the write registers of the same bank wrapper (``entry_data`` of the flow and sender banks, 1,459 buffers), one multiplexer gate before the pin.
The scan buffers pad the shift paths from a flop's output to the next flop's scan input.
The port inputs are mostly ``hdr_data`` (131 buffers), whose minimum input delay is 0.
The paths between clocks run from the AXI4-Lite request registers (``u_axi.req_wdata`` and ``req_addr``) into the core.

Power at TT
-----------

The sign-off's per-cell table (``power/instances.tsv``) was grouped by the same rules.
The clock tree is found by walking from the clock ports through buffers, inverters and clock gates, and it holds the 364 clock tree buffers and the 20 SRAM clock buffers (21 on the ECO).
Sign-off adds the specification's SRAM estimates (41.6 mW for the 20 SRAMs) to the Liberty power of the macros, so the SRAM row adds them too.
The script checks that the groups add up to the sign-off total and fails otherwise:

.. code-block:: text

   census: power check: groups add up to 103.2012 mW, sign-off total 103.2012 mW, difference -0.000000 mW
   census: power check: groups add up to 103.5234 mW, sign-off total 103.5234 mW, difference -0.000000 mW

.. list-table:: Power at TT on the sign-off workload, in mW
   :header-rows: 1

   * - Group
     - Cells
     - Frozen
     - ECO
   * - clock tree buffers and inverters
     - 384 (385)
     - 3.887
     - 3.934
   * - clock gates
     - 193
     - 0.108
     - 0.078
   * - registers
     - 9,730
     - 7.011
     - 7.013
   * - repair buffers
     - 7,508
     - 1.745
     - 1.905
   * - hold buffers
     - 2,357
     - 0.347
     - 0.355
   * - remap cells
     - 683
     - 0.053
     - 0.059
   * - port, slew and scan buffers
     - 513
     - 0.086
     - 0.089
   * - other logic
     - 23,796
     - 0.991
     - 1.114
   * - SRAM macros, with the estimates
     - 20
     - 88.973
     - 88.975
   * - all
     - 
     - 103.201
     - 103.523

The clock tree and gates add up to the sign-off's clock power (3.995 mW), and the registers to its sequential power (7.011 mW).
The other five logic groups add up to its combinational power (3.222 mW frozen, 3.522 mW ECO).
The repair and hold buffers draw 2.09 mW of the 3.22 mW combinational power on the frozen database, twice the 0.99 mW of the synthesized logic.
Most of it is switching power on the wires that they drive, so it would in part move to the driving gates without them.
Of the 2.66 mW of leakage, 2.58 mW is the SRAMs' Liberty leakage.
The swaps to stronger twins and the scaled wire capacitance raise the repair buffers' power by 0.16 mW on the ECO database.

What was not measured
---------------------

* The power comes from the release run's sign-off tables and was not run again. ``--only power`` was not run, so the census takes the activity, the SRAM estimates and the typical SRAM views from that run, and every power figure is an estimate.
* The 229 and 122 hold buffers added within the setup repairs were measured before the setup repair began. That repair resizes and rebuilds cells before its own hold step, so their slack is the nearest that the timer can show, not exactly what that step saw.
* The placement stage was not replayed. Its buffers are told apart by stage, and the placement log alone splits them between global placement and the electrical repair.
* The kind rules and their limits (16 sinks, 100 um) are choices. The table does not say that a buffer was added for that reason, only that its net has that property.
* The census makes no recommendation and changes no setting. Observations only: the SRAM hold uncertainty and the padding of narrow ends each account for more hold buffers than the real violations do, and the SRAM write data pins take a fifth of the repair buffers and most of the hold buffers.
