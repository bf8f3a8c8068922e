Offset between the clock pins
=============================

``axi_clk`` is divided by two from the source of ``clk``, and the paths between the two domains are timed in one core period with the rising edges of both clocks at time zero at the block's pins.
Sign-off therefore took the offset between the two clock pins as zero.
This run measured how much offset the released layouts allow, so that the chip's clock tree can be balanced to a budget.
It measures only, and no setting, constraint, script or database of the flow was changed.

How it was run
--------------

The run read the hand-off views of the release build of commit ``04829eb`` (the *Release 1.0 run*), frozen and ECO, and wrote into a folder of its own:

.. code-block:: text

   make clock-offset OFFSET_VIEWS_DIR=/var/cache/malabor_gs/release3/build/handoff \
       OFFSET_ECO_LIB=/var/cache/malabor_gs/release3/build/kit_update/lib OFFSET_DIR=<own folder>/clock_offset

The scripts are those of commit ``4531333``.
The target took 3 minutes 47 seconds on cores 0 to 3, with four timer threads.
By default it reads ``build/handoff/frozen`` and ``build/handoff/eco`` with the Liberty folders that made them, and writes ``build/clock_offset/``.

For each database and corner, a session of OpenSTA of its own (``scripts/clock_offset.tcl``) reads the views' netlist, the corner's SPEF as extracted in OpenROAD and the corner's stand-alone ``func`` constraints.
It takes the kit's SS or FF cell libraries and the SRAMs' typical views as the hand-off views do, and for the ECO the cell libraries of the updated kit.
The clocks are propagated, as the constraints set them.
The timer searches the paths from ``clk`` to ``axi_clk`` and back, for setup and for hold, with one path per endpoint, and ``report_checks -from [get_clocks X] -to [get_clocks Y] -path_delay max`` (and ``min``) writes the worst path of each in full.
``scripts/clock_offset.py`` then takes the budget and writes the tables.
The target fails on a direction without paths, a report without its four paths, a path that starts or ends at a port, a library or constraint file of the wrong corner, and a result line that it cannot parse.

Slack between the domains
-------------------------

The worst slack in ps, with the offset of ``axi_clk`` at its pin that each corner allows:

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

The paths from ``clk`` to ``axi_clk`` start in the register block and end at 42 registers of the AXI4-Lite slave, its response, read data and state registers.
The paths from ``axi_clk`` to ``clk`` start in the slave and end at 379 endpoints in the register block: the configuration, abort, acknowledge and counter registers, and the enable of the configuration clock gate.
The counts are the same for setup and hold, at both corners and in both databases.
No path between the domains starts or ends at a port, or at an SRAM pin, so these figures do not rest on the SRAMs' typical views.

An ``axi_clk`` that arrives late by d gives the paths from ``clk`` to ``axi_clk`` d more setup slack and d less hold slack, and the paths from ``axi_clk`` to ``clk`` d less setup slack and d more hold slack.
An early ``axi_clk`` does the reverse.
The late offset is thus bounded by the hold slack from ``clk`` and the setup slack into ``clk``, and the early offset by the other two.
The budget is the least over both directions and both corners, rounded down to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Database
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
     - Bounded by
   * - Frozen
     - 127.1 ps
     - 28.1 ps
     - hold at FF in both directions
   * - ECO
     - 128.6 ps
     - 15.8 ps
     - hold at FF in both directions

The slack includes the constraints' uncertainty of 36 ps for setup and 8 ps for hold, which the reports show on every path, and the 5% derates.
Port paths are not part of the budget, because each port's delay counts from its own clock pin, so an offset between the pins moves a port path and its budget together.

The early side is short because the tree of ``clk`` is about 100 ps longer than that of ``axi_clk`` at FF, and the configuration registers sit behind a clock gate at its end.
On the ECO database the worst hold path reads, in part:

.. code-block:: text

   Startpoint: u_axi.req_wdata[13]$_DFFE_PP_
   Endpoint: u_regs.cfg_delay_limit[13]$_SDFFE_PP0P_
      1.404   59.138 ^ u_axi.req_wdata[13]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
     35.314  194.454 v _45118_/Y (NAND2xp5_ASAP7_75t_R)
      7.173  213.933 v _45385_/Y (O2A1O1Ixp5_ASAP7_75t_R)
             213.967   data arrival time
     14.392  159.232 ^ u_regs.u_config_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)
      2.822  182.879 ^ u_regs.cfg_delay_limit[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      8.000  190.879   clock uncertainty
      7.275  198.154   library hold time
              15.813   slack (MET)

The frozen database has 28.2 ps on the same path.
The ECO lost 12.4 ps of it.
The kit update swapped the path's four xp33 gates for stronger drives, so the data arrives 6.5 ps earlier, and swapped the SLVT clock gate for LVT, so the capture clock arrives 5.6 ps later.

Cross-check
-----------

The same target then times each database again at both corners with ``axi_clk`` shifted at its pin by the budget, late and then early, with ``set_clock_latency -source`` (negative for early).
The worst slack over both directions, both checks and both corners then reads about zero:

.. code-block:: text

   check frozen axi_clk late by 127.1 ps: worst slack 0.076 ps, clk to axi_clk hold at FF, PASS
   check frozen axi_clk early by 28.1 ps: worst slack 0.074 ps, axi_clk to clk hold at FF, PASS
   check eco axi_clk late by 128.6 ps: worst slack 0.039 ps, clk to axi_clk hold at FF, PASS
   check eco axi_clk early by 15.8 ps: worst slack 0.013 ps, axi_clk to clk hold at FF, PASS

The unshifted slack of these sessions equals that of the first ones to the last digit.
The check fails outside 0 to 0.1 ps, the rounding of the budget.

Level on the updated kit
------------------------

``make kit2-clock-offset`` gives the same budget for the level ``malabor_gs_kit2`` from its own hand-off views (``make kit2-handoff``), with the updated kit's cell libraries.
It writes into ``build/clock_offset/kit2/``, and the released budget above stays as it was.
The run read a copy of the level's database of 2026-12-25 19:57 (DEF sha256 ``ab9f6e3cd847``), whose views were written at commit ``a457a55``, with the scripts of commit ``a53a86b``:

.. code-block:: text

   make kit2-clock-offset KIT2_DIR=<own folder> HANDOFF_DIR=<own folder>/handoff \
       OFFSET_DIR=<own folder>/clock_offset -o <own folder>/pnr/6_final.def

The target took 1 minute 44 seconds on three cores, with three timer threads.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk`` setup
     - ``clk`` to ``axi_clk`` hold
     - ``axi_clk`` to ``clk`` setup
     - ``axi_clk`` to ``clk`` hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - SS
     - +427.8
     - +279.7
     - +127.9
     - +145.2
     - 127.9
     - 145.1
   * - FF
     - +745.4
     - +161.3
     - +687.6
     - +38.7
     - 161.2
     - 38.7

The level's budget is 127.9 ps late and 38.7 ps early, against 128.6 ps and 15.8 ps on the ECO database.
The endpoints are the same 42 and 379 as on the released databases.
As on the released databases, the early side is bounded by hold at FF into the register block, here from ``u_axi.req`` to ``u_regs.abort_valid``.
The late side is bounded by setup at SS from ``axi_clk`` to ``clk``, not by hold at FF as on the released databases.
The worst path of this direction, from ``u_axi.req`` to ``u_regs.counters[192]``, passes nine hold buffers that add 707.8 ps at SS, so the hold repair of the level spent the setup slack of this direction.

The cross-check shifted ``axi_clk`` by the budget and read:

.. code-block:: text

   check kit2 axi_clk late by 127.9 ps: worst slack 0.017 ps, axi_clk to clk setup at SS, PASS
   check kit2 axi_clk early by 38.7 ps: worst slack 0.002 ps, axi_clk to clk hold at FF, PASS

The figures above are those of the level's first layout.

Release 1.1 run
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran ``make kit2-clock-offset`` on the level as released, a clean checkout of commit ``61f2a3f`` (record *Release 1.1 run*):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk`` setup
     - ``clk`` to ``axi_clk`` hold
     - ``axi_clk`` to ``clk`` setup
     - ``axi_clk`` to ``clk`` hold
     - ``axi_clk`` late by at most
     - ``axi_clk`` early by at most
   * - SS
     - +437.3
     - +286.0
     - +82.8
     - +106.8
     - 82.7
     - 106.8
   * - FF
     - +767.5
     - +159.7
     - +680.5
     - +24.1
     - 159.7
     - 24.1

.. code-block:: text

   check kit2 axi_clk late by 82.7 ps: worst slack 0.082 ps, axi_clk to clk setup at SS, PASS
   check kit2 axi_clk early by 24.1 ps: worst slack 0.041 ps, axi_clk to clk hold at FF, PASS

The level as released allows ``axi_clk`` 82.7 ps late and 24.1 ps early at its pin.
The late side is bounded by setup at SS from ``u_axi.req`` to ``u_regs.counters[225]``, and the early side by hold at FF from ``u_axi.req_wstrb[0]`` to ``u_regs.cfg_delay_limit[3]``.
Its ``clk`` tree is about 40 ps later at SS than on the first layout, since its smaller buffers add a level to part of the tree, and the late side fell by 45 ps with it.
The integration notes give these figures in the section *Level on the updated kit*.

To see that the changes for the level left the released budget as it was, ``make clock-offset`` was run again on the views of the release build of commit ``04829eb`` with the scripts of commit ``a53a86b``.
Its ``budget.txt``, ``table.rst``, ``check.txt`` and the result files of each database and corner, shifted and not, were byte for byte those of the released run (3 minutes 23 seconds on three cores).

What was not run
----------------

Only the ``func`` constraints are in the target.
The ``shift`` constraints of both databases were timed once by hand at both corners in the same way, and their paths between the domains had at least as much slack as in ``func`` (hold from ``axi_clk`` to ``clk`` at FF 41.1 ps frozen and 32.6 ps ECO, over 291 endpoints), so the budget covers that mode too.
The TT corner was not timed.

Each check was seen to fail once on a bad input.
The timer script stopped on constraints with a false path from ``clk`` to ``axi_clk`` (no setup path), on the fast constraints in the place of the slow ones, and, in a copy of the script that left out one full report, on a report with three paths.
Make then failed and kept no results.
The table script stopped on a slack of INF, on a missing slack line and on ECO results timed with the installed kit's libraries, and the cross-check failed on a slack of -0.987 ps and on a shift of 14.8 ps against a budget of 15.8 ps.
