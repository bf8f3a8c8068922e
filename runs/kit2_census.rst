Layout census of the level on the updated kit
=============================================

The level ``malabor_gs_kit2`` places the block anew on the updated kit.
This run counts its cells with the rules of the layout census of release 1.0 (see *Layout census of release 1.0*) and sets them beside release 1.0's ECO database, group by group.
It measures only: no setting, script or database of the flow was changed.

How to run it
-------------

The level's census reads the four stage databases and the synthesized netlist of the level's build, replays the level's own clock tree and routing scripts, and groups the power of the level's sign-off run.
It then writes ``compare.rst``, which sets the level beside the ECO database of a released build.

.. code-block:: text

   make kit2-census KIT2_DIR=<level build> KIT2_CENSUS_SIGNOFF=<sign-off folder> \
       KIT2_RELEASE_BUILD=<release build> KIT2_RELEASE_CENSUS=<census folder of the release>

These variables are read:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``KIT2_DIR``
     - ``build/kit2``
     - The level's build, with ``pnr/`` and ``synth/``
   * - ``KIT2_CENSUS_DIR``
     - ``$(KIT2_DIR)/census``
     - Folder that the census writes, ``compare.rst`` included
   * - ``KIT2_CENSUS_SCRIPTS``
     - ``kit2``
     - Folder of the ``cts.tcl`` and ``route.tcl`` that built the databases
   * - ``KIT2_CENSUS_SIGNOFF``
     - ``build/signoff/malabor_gs_kit2``
     - Sign-off folder with ``power/instances.tsv`` and ``report.json``
   * - ``KIT2_RELEASE_BUILD``
     - ``build``
     - Released build, with ``eco/reports/7_eco.rpt`` and ``signoff/malabor_gs_eco``
   * - ``KIT2_RELEASE_CENSUS``
     - ``build/census_release``
     - Census folder of the released build, written by ``make census`` when it has no ``eco_cells.tsv``
   * - ``CENSUS_CORES``
     - ``4-7``
     - Cores of the four-thread timer sessions

The target stops at once with a message when the sign-off folder has no power table, because every group carries power.
Run the level's sign-off with its power check first, or point ``KIT2_CENSUS_SIGNOFF`` at a folder that has one.
The stage scripts must be those that built the databases, or the replay does not reproduce them and the census fails.
When you rebuild the level after a change to its scripts, run the census on the new databases with the changed scripts.

The census writes the tables of ``census.rst`` and the per-cell tables (``kit2_cells.tsv``, ``kit2_repair_buffers.tsv``, ``kit2_hold_buffers.tsv``) for the level.
The released census writes ``frozen_cells.tsv`` and ``eco_cells.tsv`` beside its tables, with the group, kind, SRAM pins and power of every cell, and its other outputs are unchanged.
Run on the release 1.0.1 build, ``make census`` gave the same ``census.rst`` and per-buffer tables byte for byte, apart from the dump path in two heading lines.

Replay of changing stage scripts
--------------------------------

The level's scripts will change, so the replay no longer relies on their line layout alone.
It now checks the following and fails on any miss:

* Every ``repair_timing``, ``repair_design``, ``set_clock_uncertainty``, ``read_sdc`` and ``set_thread_count`` of the stage script is a top-level command. A repair inside a loop, a procedure or a continued line is refused before the router starts.
* While the replay runs, each repair must follow a hook. A repair that runs from a sourced file or a procedure stops the replay, and the replay fails if the number of repairs that ran differs from the script's.
* The hold margin of each repair is read from its own ``-hold_margin`` argument, and a setup repair takes the margin of the next hold repair. The replay writes the value that the router evaluated, and the bands use it.
* The SRAM hold widening is undone and set back only in the form ``set_clock_uncertainty -hold VALUE PINS``. Another form stops the replay, a later ``read_sdc`` clears the widening, and a script without widening gets two equal views.
* The replay runs to the last repair of the stage, not only to its last hold repair, so an electrical repair at the end is replayed too.
* The stage databases and the replay must hold the same cell names and masters.

Each check was seen to fail once on a changed copy of the level's scripts or inputs.
These changes were made, each in a copy: a hold repair moved into a ``foreach`` loop, a ``repair_design`` in a sourced file, the widening written as ``-to PINS VALUE``, one repair line removed from a written replay, a missing sign-off folder, a sign-off total raised by 0.01 mW, and an unreadable line in the flow's timing report.

The level's run
---------------

The census read the level's build of the updated kit as it stood after the first full layout.
That build holds ``6_final.def`` with SHA-256 ``ab9f6e3c...``, and its stage scripts were those of the ``kit2`` folder at that time, not yet in a commit.
The power comes from the level's sign-off run ``--only power,placement,slack`` on that DEF (SIGNOFF PARTIAL, with the three checks passed).
The release side is the release 1.0.1 build, whose census this version of the scripts wrote again.
The census scripts are those of the commit that adds this record.
The level's census took 52 seconds on four threads (cores 10 to 13), and the release census another 60 seconds.

.. code-block:: text

   make kit2-census KIT2_DIR=<copy of the level build> KIT2_CENSUS_SCRIPTS=<copy of kit2/> \
       KIT2_CENSUS_SIGNOFF=<copy of the sign-off folder> \
       KIT2_RELEASE_BUILD=<release 1.0.1 build> KIT2_RELEASE_CENSUS=<own folder> CENSUS_CORES=10-13

Both replays reproduce their stage databases.
The clock tree replay ends with the 48,946 cells of ``4_cts.odb`` and the routing replay with the 49,520 cells of ``5_route.odb`` (fillers aside), with the same names and masters.
The replay logs repeat the stage logs' counts of hold buffers (100 and 1,603 in the clock tree stage, and 193, 5, 24, 461 and 26 in the routing stage).
The power groups add up to the sign-off total of 103.5017 mW.

Results
-------

.. list-table:: Cells, area and power at TT by group
   :header-rows: 1

   * - Group
     - Cells, release 1.0 ECO
     - Cells, level
     - Area (um2), release 1.0 ECO
     - Area (um2), level
     - Power (mW), release 1.0 ECO
     - Power (mW), level
   * - SRAM macros, with the estimates
     - 20
     - 20
     - 16,853.8
     - 16,853.8
     - 88.975
     - 88.972
   * - registers
     - 9,730
     - 9,730
     - 3,559.8
     - 3,557.8
     - 7.013
     - 6.982
   * - clock gates
     - 193
     - 193
     - 78.8
     - 95.7
     - 0.078
     - 0.090
   * - clock tree buffers and inverters
     - 385
     - 382
     - 74.5
     - 72.2
     - 3.934
     - 3.952
   * - other synthesized logic and tie cells
     - 23,796
     - 23,601
     - 2,115.5
     - 2,076.0
     - 1.114
     - 1.116
   * - SRAM inputs, repair and hold buffers
     - 3,136
     - 3,342
     - 218.8
     - 234.9
     - 1.026
     - 1.003
   * - scan, repair, hold and scan buffers
     - 1,268
     - 1,402
     - 117.9
     - 121.5
     - 0.031
     - 0.026
   * - other repair buffers
     - 5,134
     - 4,928
     - 348.7
     - 348.0
     - 1.191
     - 1.198
   * - other hold buffers
     - 338
     - 500
     - 21.9
     - 35.9
     - 0.013
     - 0.008
   * - remap cells
     - 683
     - 780
     - 66.1
     - 71.6
     - 0.059
     - 0.088
   * - port and slew buffers
     - 502
     - 488
     - 35.4
     - 33.5
     - 0.088
     - 0.067
   * - taps
     - 4,154
     - 4,154
     - 121.1
     - 121.1
     - 0.000
     - 0.000
   * - added by the layout, taps included
     - 15,644
     - 16,020
     - 1,006.4
     - 1,040.7
     - 6.343
     - 6.342
   * - all
     - 49,339
     - 49,520
     - 23,612.4
     - 23,622.0
     - 103.523
     - 103.502

``compare.rst`` splits the other repair and hold buffers by kind.
The level places 376 more cells than the ECO database and 34 um2 more of them, at the same power.
It keeps 195 fewer synthesized logic cells, and its layout added 270 more repair buffers and 26 more hold buffers than that of release 1.0.

.. list-table:: Repair buffers by kind and by the stage that added them
   :header-rows: 1

   * - Kind
     - Release 1.0 ECO
     - Level
     - Level, placement
     - Level, clock tree
     - Level, routing
   * - scan
     - 900
     - 1,192
     - 511
     - 670
     - 11
   * - port
     - 140
     - 93
     - 70
     - 18
     - 5
   * - SRAM inputs
     - 1,474
     - 1,658
     - 1,073
     - 62
     - 523
   * - high-fanout register net
     - 696
     - 706
     - 652
     - 40
     - 14
   * - high-fanout select or logic net
     - 1,293
     - 1,415
     - 1,112
     - 213
     - 90
   * - long wire
     - 643
     - 692
     - 486
     - 191
     - 15
   * - other
     - 2,362
     - 2,022
     - 1,669
     - 315
     - 38
   * - all
     - 7,508
     - 7,778
     - 5,573
     - 1,509
     - 696

In release 1.0 the routing stage added no repair buffer.
On the level its setup repair added 696, and 523 of them serve SRAM input pins.
The ``scan_en`` tree holds 1,159 repair buffers on the level against 859, and 670 of the scan buffers come from the clock tree stage's setup repair.

.. list-table:: Hold buffers by endpoint kind and by the slack before repair (margin 20 ps)
   :header-rows: 1

   * - Endpoint kind or band
     - Release 1.0 ECO
     - Level
   * - SRAM inputs
     - 1,662
     - 1,684
   * - scan
     - 357
     - 199
   * - port inputs
     - 191
     - 195
   * - register to register, between clk and axi_clk
     - 79
     - 263
   * - register to register, same clock or across leaves
     - 64
     - 41
   * - other
     - 4
     - 1
   * - negative
     - 362
     - 841
   * - 0 to margin
     - 921
     - 719
   * - SRAM hold uncertainty only
     - 534
     - 399
   * - met the margin before repair
     - 536
     - 423
   * - pin made by the same repair
     - 4
     - 1

The level's hold buffers are about as many, but 841 of them served endpoints that missed hold under the constraints before repair, against 362 in release 1.0.
Most of these (724) are SRAM input pins, and 810 were added by the clock tree stage's hold repair.

When the repair and hold buffers at each SRAM input pin are counted together, the level buffers 1,429 SRAM input pins (1,316 of them ``wd_in``) against 1,622.
On 1,104 of these pins both kinds of buffer stand, and no pin takes more than five.

.. list-table:: Timing, in ps
   :header-rows: 1

   * - Check
     - Release 1.0 ECO
     - Level
   * - setup, slow corner, flow (TNS)
     - +20.0 (0.0)
     - +60.7 (0.0)
   * - hold, fast corner, flow (TNS)
     - +11.3 (0.0)
     - +13.6 (0.0)
   * - setup, sign-off
     - +20.7
     - +60.8
   * - hold, sign-off
     - +12.7
     - +13.9

The flow's figures come from the ECO's ``7_eco.rpt`` and the level's ``6_final.rpt``.
The sign-off figures are the worst over modes and corners of each run's ``report.json``, which gives no TNS.

What was not measured
---------------------

* Every power figure is an estimate. It comes from the sign-off runs' tables with the SRAM estimates and typical SRAM views, and the level's run left out glitch power.
* The level's sign-off ran only its power, placement and slack checks.
* The level's placement stage was not replayed, as in release 1.0.
* The replay hooks cover the clock tree and routing scripts. A repair in the settings file, which the stage reads before the hooks, is not guarded.
* A cell that a new layout step names in a new way stops the census, which then needs a rule for that name.
* The census makes no recommendation.

The level as released
---------------------

The census ran again on the level built with the settings of commit ``61f2a3f`` (``build/kit2``, ``6_final.def`` with SHA-256 ``1b61124e...``), which are the candidate run C of *Recovery on the updated kit*.
Its power comes from that run's sign-off of the same DEF (``--only power,slack,electrical,clocks``, all four passed).
The census scripts are those of the commit that adds this section, with the planned ``scan_en`` buffers named as scan buffers.

.. code-block:: text

   make kit2-census KIT2_DIR=build/kit2 KIT2_CENSUS_SIGNOFF=build/kit2_c/so \
       KIT2_RELEASE_BUILD=<release 1.0.1 build> CENSUS_CORES=0-3

The table sets release 1.0's ECO database beside the first layout above and the level as released.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, release 1.0 ECO
     - Cells, first layout
     - Cells, level
     - Area (um2), release 1.0 ECO
     - Area (um2), first layout
     - Area (um2), level
     - Power (mW), release 1.0 ECO
     - Power (mW), first layout
     - Power (mW), level
   * - SRAM macros
     - 20
     - 20
     - 20
     - 16,853.8
     - 16,853.8
     - 16,853.8
     - 88.975
     - 88.972
     - 88.971
   * - registers
     - 9,730
     - 9,730
     - 9,730
     - 3,559.8
     - 3,557.8
     - 3,551.7
     - 7.013
     - 6.982
     - 6.975
   * - clock gates
     - 193
     - 193
     - 193
     - 78.8
     - 95.7
     - 89.2
     - 0.078
     - 0.090
     - 0.081
   * - clock tree buffers and inverters
     - 385
     - 382
     - 459
     - 74.5
     - 72.2
     - 75.7
     - 3.934
     - 3.952
     - 3.639
   * - other logic
     - 23,796
     - 23,601
     - 23,858
     - 2,115.5
     - 2,076.0
     - 2,096.8
     - 1.114
     - 1.116
     - 1.140
   * - SRAM inputs, repair and hold buffers
     - 3,136
     - 3,342
     - 2,585
     - 218.8
     - 234.9
     - 179.3
     - 1.026
     - 1.003
     - 0.941
   * - scan, repair, hold and scan buffers
     - 1,268
     - 1,402
     - 385
     - 117.9
     - 121.5
     - 39.3
     - 0.031
     - 0.026
     - 0.006
   * - repair buffers, port
     - 140
     - 93
     - 100
     - 10.1
     - 6.9
     - 8.4
     - 0.084
     - 0.080
     - 0.057
   * - repair buffers, SRAM read data
     - 0
     - 0
     - 3
     - 0.0
     - 0.0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - repair buffers, high-fanout register net
     - 696
     - 706
     - 723
     - 47.9
     - 48.6
     - 47.9
     - 0.289
     - 0.295
     - 0.271
   * - repair buffers, high-fanout select or logic net
     - 1,293
     - 1,415
     - 1,403
     - 107.9
     - 120.2
     - 113.5
     - 0.485
     - 0.464
     - 0.472
   * - repair buffers, long wire
     - 643
     - 692
     - 743
     - 45.7
     - 48.2
     - 50.5
     - 0.082
     - 0.089
     - 0.104
   * - repair buffers, other
     - 2,362
     - 2,022
     - 1,993
     - 137.1
     - 124.1
     - 119.9
     - 0.252
     - 0.269
     - 0.245
   * - hold buffers, port inputs
     - 191
     - 195
     - 138
     - 12.2
     - 13.8
     - 10.1
     - 0.007
     - 0.007
     - 0.004
   * - hold buffers, port outputs
     - 0
     - 0
     - 0
     - 0.0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
   * - hold buffers, register to register
     - 143
     - 304
     - 154
     - 9.4
     - 22.1
     - 11.6
     - 0.006
     - 0.001
     - 0.000
   * - hold buffers, other
     - 4
     - 1
     - 0
     - 0.3
     - 0.1
     - 0.0
     - 0.000
     - 0.000
     - 0.000
   * - remap cells
     - 683
     - 780
     - 442
     - 66.1
     - 71.6
     - 39.0
     - 0.059
     - 0.088
     - 0.028
   * - port and slew buffers
     - 502
     - 488
     - 481
     - 35.4
     - 33.5
     - 33.2
     - 0.088
     - 0.067
     - 0.082
   * - taps and fillers
     - 4,154
     - 4,154
     - 4,154
     - 121.1
     - 121.1
     - 121.1
     - 0.000
     - 0.000
     - 0.000
   * - added by the layout
     - 15,644
     - 16,020
     - 13,807
     - 1,006.4
     - 1,040.7
     - 851.6
     - 6.343
     - 6.342
     - 5.850
   * - all
     - 49,339
     - 49,520
     - 47,564
     - 23,612.4
     - 23,622.0
     - 23,441.2
     - 103.523
     - 103.502
     - 103.017

Against release 1.0's ECO database, the layout of the level adds 1,837 fewer cells, 154.8 um2 less area and 0.49 mW less power.

* The planned ``scan_en`` tree took the scan group from 1,268 cells and 117.9 um2 to 385 cells and 39.3 um2.
* The SRAM input pins carry 2,585 repair and hold buffers (179.3 um2) against 3,136 (218.8 um2). Repair on global routes added 226 buffers at SRAM inputs, where release 1.0's added none, since its setup target now lies at 0 ps.
* Hold padding at ends that already met the margin fell from 536 buffers to 94. This run did not look into why repair still padded those 94.
* The clock tree has 459 buffers against 385 but draws 3.64 mW against 3.93 mW.
* The high-fanout select and register trees and the long-wire buffers were left as repair builds them (2,869 buffers against 2,632).
* Hold at FF, by slack before the repair that added the buffer: negative 343, 0 to margin 702, SRAM hold uncertainty only 486, met the margin 94.
