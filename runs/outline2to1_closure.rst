900 MHz grade in a 2:1 outline
==============================

This record gives the runs that decided the layout of the level ``malabor_gs_900_2to1``, the 900 MHz grade's synthesized netlist and constraints laid out anew in a 2:1 outline of 306.72 x 151.20 um.
Each run built the level with ``make o21-place``, ``make o21-cts`` or ``make o21-gds`` into ``build/outline2to1`` or a trial folder, with the settings of ``outline2to1/settings.tcl`` at the commit named and, for a trial, a file that ``O21_TRIAL`` names.
The grade's figures on the same netlist come from its released layout in ``build/grade900`` (release 1.3, DEF ``6d8481d0...b1bf``), measured by the same scripts.
The builds are not in the repository.

Placement figures come from ``make o21-place-report`` (``outline2to1/place_report.tcl``), which routes the placement globally and reports slack, power and IR at SS with the flow's estimates, the buffers that placement's repair added, and each region's cell area, density and congested gcell edges.
The grade's placement was reported with the strip's six columns as regions.
Path classes come from ``grade900/path_classes.tcl`` and ``grade900/path_classes.py``, and OCV on the clock tree from ``grade900/clock_ocv.tcl``.
Sign-off figures come from ``make o21-signoff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup at SS (ps)
     - Cell area (um2)
     - Result
   * - 1, commit ``1529b8d``
     - the plan's sketch (sender banks west and class link banks east in the south band), and a trial with the two south groups swapped
     - -20.5 and -57.8 at placement, before timing repair (grade -246.3)
     - 6,464.5 and 6,483.0 with taps, at placement (grade 6,463.7)
     - the sketch taken
   * - 2, the sketch's placement
     - SRAM clock pins hung one buffer level higher up the register tree
     - +8.1 after the clock tree's repair, against +5.6
     - 6,633.7 with taps, against 6,687.0
     - taken, commit ``6db8200``
   * - 3, commit ``6db8200``
     - routed, extracted and signed off
     - +30.1 (sign-off)
     - 6,418.8 (sign-off)
     - every check passed but ``record``, which needs the level's rows in ``runs/signoff.csv``

Run 1: the first placement
--------------------------

The first floorplan cut no rows into the 15.12 um macro channels: the tap step, given a least width of 14 um, removed the row pieces of 14.04 um that the channels leave, as it does in the strip.
The placements on that floorplan had rows only in the host column, the two centre columns and the channel between the bands, and read -125.5 ps (sketch) and -39.9 ps (swapped) of setup at placement.
With the tap step's least width at 13.5 um every channel holds rows, and the floorplan check holds every row to 14 um.
The table compares the placements on that floorplan with the grade's on the same netlist, with ideal clocks and before timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, 4:1 strip
     - 2:1, the sketch
     - 2:1, south groups swapped
   * - setup WNS at SS (ps)
     - -246.3
     - -20.5
     - -57.8
   * - setup TNS at SS (ps)
     - -55,531.0
     - -262.9
     - -266.2
   * - wire length, legalized HPWL (um)
     - 448,584
     - 415,469
     - 431,986
   * - buffers added by placement's repair
     - 7,931
     - 6,422
     - 6,565
   * - cells and taps (um2)
     - 6,463.7
     - 6,464.5
     - 6,483.0
   * - utilization of the core with taps
     - 51.25%
     - 51.37%
     - 51.41%
   * - power at SS, 20% input activity (mW)
     - 96.90
     - 94.60
     - 94.90
   * - IR estimate VDD and VSS, SRAMs at 3.0, 2.0 and 1.2 mW
     - 2.41% and 2.02%
     - 3.08% and 2.02%
     - 2.91% and 2.57%

The placement report's IR estimate uses the released SRAM powers and 20% activity at SS, and reads the strip higher than sign-off does (2.41% against 1.46% on the grade).
Sign-off read the derivative at 1.49% and 1.52% (run 3).

The worst setup path to each end at placement, by class, for the classes that missed in either layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Grade worst (ps)
     - Grade ends missing
     - Sketch worst (ps)
     - Sketch ends missing
   * - ``u_flow`` to ``u_sender``
     - -250.5
     - 45
     - +2.4
     - 0
   * - ``u_grant`` to ``u_class``
     - -178.1
     - 74
     - +50.0
     - 0
   * - SRAM read into ``u_class``
     - -160.0
     - 58
     - -2.0
     - 1
   * - ``u_grant`` into SRAM write
     - -158.8
     - 378
     - -13.9
     - 1
   * - ``u_class`` to ``u_class``
     - -152.1
     - 67
     - +117.6
     - 0
   * - ``u_class`` into SRAM write
     - -125.5
     - 205
     - +24.2
     - 0
   * - ``u_flow`` to ``u_flow``
     - -85.4
     - 70
     - -9.7
     - 3
   * - ``u_sender`` to ``u_sender``
     - -5.0
     - 3
     - -7.2
     - 15
   * - ``axi_clk`` to ``clk``
     - -3.8
     - 2
     - +134.7
     - 0

The report splits the grade's worst paths into 76 to 100% cell delay and at most 14% wire delay, so the gain does not come from wire delay itself.
The likely cause is the load that the cells drive: the strip's buses between the flow-state, sender and class banks are longer, and the cells that drive them slower.
This was reasoned from the split and the wire lengths and not traced path by path.
In the trial with the south groups swapped the worst classes were the completion queue's ports (``u_cpl`` to output ports -82.1 ps, input ports to ``u_cpl`` -31.6 ps), which the sketch met with +35.9 and +95.7 ps. Their cause was not traced.
The sketch was taken for its slack, wire, buffers and power.

Region densities of the sketch's placement beside the strip's columns:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Density
     - Congested gcell edges
   * - host column
     - 1,663.2
     - 78.0
     - 4.7%
     - 0
   * - flow-state banks 0 to 3
     - 2,395.8
     - 348.7
     - 14.6%
     - 11
   * - north centre
     - 7,597.4
     - 2,146.9
     - 28.3%
     - 8
   * - flow-state banks 4 to 7
     - 2,395.8
     - 405.6
     - 16.9%
     - 26
   * - sender banks
     - 1,209.7
     - 198.3
     - 16.4%
     - 0
   * - south centre
     - 3,396.4
     - 784.8
     - 23.1%
     - 0
   * - class link banks
     - 2,419.4
     - 331.8
     - 13.7%
     - 0
   * - channel between the bands
     - 6,117.2
     - 2,170.3
     - 35.5%
     - 0

In the strip the same netlist placed 43.3% of the centre column's rows and 32.0% of the western flow-state column's, with 38 congested gcell edges there.
The congested edges are horizontal, one track over the capacity that global routing may use, and each has free tracks.
No region of the 2:1 layout comes near the 97% that the plan's review feared for the south band.

Run 2: the clock tree and the SRAM clocks
-----------------------------------------

The trees were built on run 1's placement with the grade's settings.
The released script hangs each SRAM clock pin on a copy of the buffer that feeds a leaf of its wrapper's registers.
The trial hung it one level higher (``sram_clock_feed_levels`` 2), so that the SRAM is clocked one buffer sooner.
The upper nets are fewer, and with two copies each the script found no feed with room for sender bank 2, so the trial allows four.

.. list-table::
   :header-rows: 1

   * - After the clock tree's repair
     - Grade
     - 2:1, released hang
     - 2:1, one level up
   * - setup at SS (ps)
     - +0.2
     - +5.6
     - +8.1
   * - hold at FF (ps)
     - +19.9
     - +20.0
     - +20.0
   * - hold buffers
     - 1,689
     - 1,796
     - 1,313
   * - cells and taps (um2)
     - 6,673.5
     - 6,687.0
     - 6,633.7
   * - ``clk`` insertion at SS, tree builder (ps)
     - 278.4 to 295.8
     - 224.6 to 241.2
     - 224.6 to 241.2

The earlier SRAM clock took 483 hold buffers and 53.3 um2 off, and setup gained 2.5 ps, so it was taken.
With the released hang the derivative would likely have ended about 50 um2 nearer the area goal of 6,600 um2. That layout was not routed.

Run 3: routed and signed off
----------------------------

``make o21-gds`` at commit ``6db8200`` built the layout (DEF ``57f6eb1957e0...``), and a second build from an empty folder gave the same DEF byte for byte.
Detailed routing ended with no violation, and global routing left 82 gcell edges one track over the adjusted capacity, each with free tracks (grade 12).
The flow's final stage, which extracts as sign-off does, read +30.1 ps of setup at SS and +14.0 ps of hold at FF, and its limit report listed no pin, so no violation was left for an ECO stage on the routed database and none ran.
``make o21-signoff`` passed every check but ``record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL malabor_gs_900_2to1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks (``make o21-checks``) passed 4 of 4, the floorplan check on the final layout passed at 51.75% of the core with taps, ``make o21-limits`` passed 177,024 pins with the least margin at a scan enable trunk buffer (245.5 ps against 320 ps), the hand-off LEF equals the pin plan, and the clock pin offset budget is 100.2 ps late and 48.5 ps early.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (release 1.3)
     - 2:1 derivative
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
   * - routed wire length (um)
     - 525,156
     - 466,396
   * - vias
     - 499,609
     - 476,155
   * - placed cells
     - 44,431
     - 42,596
   * - hold buffers
     - 1,894
     - 1,479
   * - clock tree buffers
     - 266
     - 286
   * - ``clk`` insertion at SS, registers' mean (ps)
     - 265.4
     - 215.0
   * - OCV on the tree, worst 300 ``clk`` ends, mean and largest (ps)
     - 14.8 and 26.5
     - 11.3 and 22.0
   * - IR drop VDD and VSS
     - 1.46% and 1.37%
     - 1.49% and 1.52%
   * - SLVT share
     - 15.6%
     - 12.4%
   * - port skew (ps)
     - 17.1
     - 15.3
   * - clock pin offset budget, late and early (ps)
     - 145.4 and 41.2
     - 100.2 and 48.5
   * - utilization of the core with taps
     - 51.72%
     - 51.75%

The hold buffers and clock tree figures are the flow's count on the final layout, the OCV figures those of ``grade900/clock_ocv.tcl`` on the extracted layouts, and the rest the sign-off command's.
The IR drop's worst points lie at class link banks 3 and 4 in the south band.
The late budget is hold from ``clk`` to ``axi_clk`` at FF, and it fell by 45.2 ps, which fits the shorter ``clk`` tree launching those paths sooner. It keeps 18.2 ps over the 82.0 ps bound.

The worst path by class on the extracted layout, in the router's timer:

.. list-table::
   :header-rows: 1

   * - Class
     - Grade worst (ps)
     - 2:1 worst (ps)
   * - ``u_flow`` to ``u_sender``
     - +17.2
     - +30.1
   * - ``u_flow`` to ``u_flow``
     - +44.8
     - +37.6
   * - SRAM read into ``u_class``
     - +84.3
     - +70.4
   * - ``u_grant`` into SRAM write
     - +42.1
     - +77.4
   * - ``u_ingress`` into SRAM write
     - +54.1
     - +91.6
   * - ``axi_clk`` to ``clk``
     - +80.0
     - +153.7

The SRAM write classes gained most, which fits the earlier SRAM clock and the hold buffers that it saved.
The SRAM read class lost 13.9 ps against the grade, although an earlier SRAM clock launches the reads sooner, and its cause was not traced.

Worst path at SS
~~~~~~~~~~~~~~~~

Sign-off's worst setup path runs from ``u_flow.e4_accepted[0]`` to ``u_sender.over_limit``, the sender's outstanding-bytes comparison, with +30.1 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - period of ``clk``
     - 1,111.1
   * - launch clock at the register, late
     - -234.0
   * - capture clock at the register, early, and the credit for the shared part of the tree
     - +199.5 and +11.1
   * - clock uncertainty for setup
     - -36.0
   * - register setup time
     - -24.2
   * - register clock to output
     - -72.1
   * - logic, 39 cells with their wires
     - -925.3
   * - slack
     - +30.1

What limits it is logic: an adder and majority chain of 39 cells, most of them full adders and MAJI gates at 15 to 57 ps each, with wires of a few um.
The capture register's leaf lies 23.4 ps earlier than the launch register's after the credit, which is the tree's skew between the two leaves.
