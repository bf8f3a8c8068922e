900 MHz speed grade
===================

This record gives the runs that decided the settings of the level ``malabor_gs_900``, the counter level's function implemented anew on the updated kit with ``clk`` at 1.1111 ns and ``axi_clk`` at 2.2222 ns.
Each run built the level with ``make g900-final`` (``make g900-cts`` for the clock tree trials) into ``build/grade900``, and the settings are those of ``grade900/settings.tcl`` at the commit named, which the released stage scripts of ``kit2/`` read through ``KIT2_TRIAL``.
The builds are not in the repository.
Path classes come from ``grade900/path_classes.tcl`` and ``grade900/path_classes.py``, and the share of margin that OCV takes on the clock tree from ``grade900/clock_ocv.tcl``.
Sign-off figures come from ``make g900-signoff``, which reads the level's locked limits, corners and workload.

Runs
----

Area is the sign-off command's ``cell_area_um2`` (standard cells without taps), except where the flow's count of cells and taps is named.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Standard-cell area (um2)
     - Cell power at TT (mW)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Clock buffers
     - Result
   * - 1, commit ``5f7b588``
     - the counter level's sources and the updated kit's settings, with the grade's constraints
     - 6,539.5
     - 15.25
     - +37.3
     - +12.5
     - 1,728
     - 429
     - sign-off (12 checks) failed ``electrical``: 35 scan enable pins over the 320 ps slew limit
   * - tree A, B and C
     - clock tree trials on one placement of run 3's settings, to the repaired tree
     - 6,575.9, 6,552.4 and 6,591.1 (cells and taps)
     - 
     - +1.6, +0.2 and -49.3 (estimates)
     - 
     - 
     - 
     - B taken: sooner trees, less OCV, less area
   * - 3, commit ``0e2f9af``
     - leaves of 48 scan enables, BUFx12f and BUFx16f inside the clock trees
     - 6,553.5
     - 15.26
     - +42.1
     - +15.1
     - 1,894
     - 266
     - sign-off passed every check but ``record``, which needs the level's rows in ``runs/signoff.csv``

Run 1: the first run
--------------------

Synthesis read the counter level's patched sources at 1.1111 ns with the grade's constraints, and gave 34,674 cells and 9,763 registers.
Placement put them on the released floorplan, with scan flops, clock gates, 5% OCV derates and the constraints' uncertainty in.
The table gives the worst setup path to each of the 20,345 ends at placement, by class, with ideal clocks and placement estimates of the wires, before any timing repair.
The crossings between ``clk`` and ``axi_clk`` are classes of their own, timed with the grade's uncertainty between the clocks (118 ps and 60 ps for setup).

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Ends missing
     - Worst (ps)
     - TNS (ps)
     - Data path (ps)
     - SRAM, logic, wire
     - Cells on the path
     - Area at the plan's rate (um2)
   * - ``u_flow`` to ``u_sender``
     - 106
     - 45
     - -250.3
     - -3,505.6
     - 1,293.7
     - 0%, 97%, 3%
     - 32
     - 876
   * - ``u_grant`` to ``u_class``
     - 154
     - 74
     - -178.1
     - -7,066.9
     - 1,209.3
     - 0%, 87%, 13%
     - 41
     - 623
   * - SRAM read into ``u_class``
     - 655
     - 58
     - -160.2
     - -5,262.1
     - 1,171.7
     - 20%, 76%, 4%
     - 19
     - 561
   * - ``u_grant`` into SRAM write
     - 631
     - 378
     - -158.8
     - -50,632.2
     - 1,183.9
     - 0%, 86%, 14%
     - 44
     - 556
   * - ``u_class`` to ``u_class``
     - 6,331
     - 67
     - -152.5
     - -3,815.3
     - 1,185.8
     - 0%, 91%, 9%
     - 23
     - 534
   * - ``u_class`` into SRAM write
     - 1,104
     - 205
     - -125.6
     - -7,105.9
     - 1,150.7
     - 0%, 86%, 14%
     - 27
     - 440
   * - ``u_flow`` to ``u_flow``
     - 3,230
     - 68
     - -85.3
     - -1,763.8
     - 1,117.4
     - 0%, 99%, 1%
     - 27
     - 299
   * - ``u_flow`` to ``u_grant``
     - 370
     - 1
     - -14.9
     - -14.9
     - 1,059.9
     - 0%, 99%, 1%
     - 27
     - 52
   * - input port to ``u_cpl``
     - 42
     - 2
     - -6.2
     - -8.6
     - 1,030.7
     - 0%, 94%, 6%
     - 9
     - 22
   * - ``u_sender`` to ``u_sender``
     - 707
     - 3
     - -5.0
     - -13.2
     - 1,030.5
     - 0%, 100%, 0%
     - 31
     - 18
   * - ``axi_clk`` to ``clk``
     - 185
     - 2
     - -4.1
     - -6.4
     - 949.9
     - 0%, 92%, 8%
     - 15
     - 14
   * - ``clk`` to ``axi_clk``
     - 42
     - 0
     - +176.8
     - 0
     - 833.0
     - 0%, 92%, 8%
     - 11
     - 0

The last column projects each class's worst miss at the plan's rate of about 3.5 um2 for each ps of setup target, which release 1.0's repair cost.
At that rate each of the first seven classes alone needs more than the 190 um2 that the area goal leaves, so the plan's order of levers was kept, with threshold voltage first.
The worst paths are long logic inside a unit or between neighbours: 19 to 44 cells, 76 to 100% of the path in cells, under 15% in wire, and an SRAM share only where the path starts at an SRAM read.
Neither crossing class needed more than a few ps at placement, even with the offset budget added to the uncertainty.

Repair after the clock tree then closed every class with few cells.
On the tree it started from -273.5 ps of setup at SS over 1,672 ends, and it swapped the threshold voltage of 19,745 cells, sized 6,859 cells up and 4,555 down, inserted 1,770 buffers and removed 2,291, which changed the cell area by +0.1%.
Repair on global routes swapped 2,731 more.
The layout reached 6,539.5 um2, 49 um2 more than the counter level, with 15.5% SLVT cells against the limit of 35%.
So the measured cost of closing all classes was about a quarter of the area that the plan left, and the threshold voltage carried it, as the plan ordered.
No restructured logic, moved macro or duplicated register was needed, and none was tried.

The sign-off command then passed placement, bench, parasitics, slack, corners, power, ir, exceptions, clocks, constrained, sdc and goals, and failed ``electrical``.
Its figures were 867.2 Mpps on the workload run at 1.1111 ns, 6 cycles of idle latency, +37.3 ps of setup at SS, +12.5 ps of hold at FF, 6,539.5 um2 and 15.25 mW.

Cause of the slew fault
~~~~~~~~~~~~~~~~~~~~~~~

35 scan enable pins on five leaves of the planned enable tree read up to 365.5 ps at SS, over the 320 ps that the kit's Liberty gives the scan flops' SE pins.
The tree plan halves the enable pins into clusters of 64, and on this placement the flops of one such leaf lay 68 by 88 um apart.
The same plan met the limit on the counter level, whose flops lie differently.
The flow's own limit report on the same extracted wires lists the same 35 pins when the run is rebuilt, but no step fails on that report, so the fault showed only at sign-off (record *Scan enable slew limit*). An earlier version of this record said the report listed no pin over, which the rebuild did not bear out.
Leaves of 48 pins carry a quarter less load and wire, at 52 more leaf buffers (208 against 156).

Clock tree
----------

``grade900/clock_ocv.tcl`` times the worst 300 ends of each clock group once with every derate and once with the clock network's derates set to 1.
The difference is what OCV takes on the tree after the credit for its shared part.
On run 1's routed layout, OCV on the tree took 22.2 to 23.0 ps of the margin of the worst core paths, whose launch and capture branches shared only the first levels (11.7 ps of credit), and 10 ps where they shared more (27 ps of credit).
Over the worst 300 ends inside ``clk`` the mean was 20.3 ps and the largest 30.0 ps.
On run 3's routed layout, with trial B's tree, the mean over the same kind of ends fell to 14.8 ps and the largest to 26.5 ps, and on the sign-off command's worst path OCV on the tree takes 19.6 ps.

Three trees were built on one placement of run 3's scan enable settings, each with the same repair after it.
The figures are the tree stage's, on placement estimates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree cells
     - ``clk`` arrival (ps)
     - ``axi_clk`` arrival (ps)
     - OCV on the tree, worst 300 core ends (ps)
     - Clock power at SS (mW)
     - Setup after repair (ps)
     - Cells and taps after repair (um2)
   * - A
     - the counter level's: BUFx4, BUFx6f and BUFx8 in the tree, BUFx6f leaves
     - 289.4 to 403.3
     - 174.1 to 209.6
     - 23.9 mean, 25.5 most
     - 3.42
     - +1.6
     - 6,575.9
   * - B
     - as A, with BUFx12f and BUFx16f inside the tree
     - 247.0 to 345.2
     - 147.5 to 178.1
     - 20.2 mean, 22.3 most
     - 3.38
     - +0.2
     - 6,552.4
   * - C
     - as A, with leaf clusters of 64 and 150 um between tree cells
     - 275.7 to 365.2
     - 173.9 to 209.5
     - not measured
     - 3.37
     - -49.3
     - 6,591.1

Trial B reached the registers 42 ps sooner on ``clk`` and 27 ps sooner on ``axi_clk``, left OCV 3.7 ps less of the worst core ends' margin, drew slightly less clock power and let repair close with 23.5 um2 less area, so run 3 takes it.
Trial C did not close setup and was dropped.
The counter level had dropped BUFx12f and BUFx16f from its tree for power (3.17 against 3.49 mW on its placement), and on this placement the figures favour them.
Both trees moved sooner, so the crossing paths lost only the difference: at the tree stage, ``axi_clk`` to ``clk`` read +28.6 ps on B and +3.4 ps on A, and ``clk`` to ``axi_clk`` +197.4 and +193.7 ps, all after the grade's uncertainty between the clocks.
No trunk along the band was built: the trials above and run 3's sign-off left the worst paths with margin, and a trunk would have needed a tree script of its own.

Run 3: the signed-off layout
----------------------------

Run 3 built the level from run 1's synthesis with both changes, and ``make g900-signoff`` at commit ``32e8d53`` ran every check on it.
28 checks passed, and antenna, frozen, rebuilt, levels and faults had nothing to judge.
``record`` failed only because ``runs/signoff.csv`` had no row for the level yet, which the release run's ``--record`` writes.
The own checks (``make g900-checks``) passed 4 of 4, the floorplan and scan check passed with 51.72% of the core, the hand-off LEF equals release 1.0's pins and outline, and the clock pin offset budget is 145.4 ps late and 41.2 ps early.
No violation was left after routing, so the level needs no ECO stage on its routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
     - Target
   * - setup at SS (ps)
     - +37.3
     - +42.1
     - at least 0
   * - hold at FF (ps)
     - +12.5
     - +15.1
     - at least +8.0
   * - standard-cell area (um2)
     - 6,539.5
     - 6,553.5
     - at most 6,690
   * - cell power at TT (mW)
     - 15.25
     - 15.26
     - at most 16.0
   * - SLVT cells
     - 15.5%
     - 15.6%
     - at most 35%
   * - cells and taps, hold buffers, clock tree buffers
     - 48,461, 1,728, 429
     - 48,585, 1,894, 266
     -
   * - header rate, idle latency
     - 867.2 Mpps, 6 cycles
     - 867.2 Mpps, 6 cycles
     - at least 676 Mpps, at most 8 cycles
   * - slew over the limit
     - 35 scan enable pins
     - none
     - none

The worst paths by class on run 3's routed layout, with extracted wires and the clocks propagated, are these.
The clock arrivals are those at the launching and capturing register or SRAM at SS.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst (ps)
     - Data path (ps)
     - SRAM, logic, wire
     - Cells on the path
     - Launch, capture (ps)
   * - ``u_flow`` to ``u_sender``
     - 96
     - +17.2
     - 1,016.2
     - 0%, 99%, 1%
     - 35
     - 284.7, 244.6
   * - ``u_grant`` into SRAM write
     - 1,286
     - +42.1
     - 962.1
     - 0%, 96%, 4%
     - 23
     - 286.6, 253.6
   * - ``u_flow`` to ``u_flow``
     - 3,060
     - +44.8
     - 993.8
     - 0%, 98%, 2%
     - 33
     - 287.1, 242.5
   * - ``u_ingress`` into SRAM write
     - 359
     - +54.1
     - 957.5
     - 0%, 95%, 5%
     - 26
     - 287.7, 262.1
   * - ``axi_clk`` to ``clk``
     - 56
     - +80.0
     - 959.3
     - 0%, 96%, 4%
     - 18
     - 162.0, 244.2
   * - SRAM read into ``u_class``
     - 701
     - +84.3
     - 905.1
     - 26%, 70%, 4%
     - 19
     - 310.4, 241.3
   * - ``clk`` to ``axi_clk``
     - 42
     - +212.9
     - 659.9
     - 0%, 95%, 5%
     - 10
     - 283.4, 139.2

These figures come from ``grade900/path_classes.tcl``, which runs in the router's timer.
On the ``u_flow`` to ``u_sender`` class it reads less than the sign-off command's timer (OpenROAD) does.
To ``u_sender.over_limit`` it reads +17.2 ps from ``u_flow.e4_accepted[0]``, while OpenROAD, given the sign-off run's own database, parasitics, Liberty and the grade's constraints, reads +43.1 ps from ``u_flow.e5_grant`` as the worst path to that end.
The two timers were given the same parasitics, so the 25.9 ps lie in how they time the path.
Along the router's path both timers agree within 0.1 ps up to ``_37779_``, 804.5 ps after the launch edge, and after that the majority gates part them: ``_42604_`` (``MAJx2``) takes 43.2 ps in the router's timer and 35.9 ps in OpenROAD at the same input slew (37.0 ps) and load, so the router's worst path to that end is not OpenROAD's.
Why the two timers read that cell differently was not traced further.
The class tables of this record are therefore the router's view, which may be pessimistic, and the sign-off figures are OpenROAD's.
The sign-off command's worst path is the ``u_grant`` into SRAM write path, and the section *Period budget of the worst path* of *Malabor-GS floorplan and clocking* splits it up.
Two hold buffers that repair put ahead of the SRAM's write data pin take 226 ps of it, for the SRAM's 50 ps hold time and the 20 ps of extra hold uncertainty at SRAM inputs.
