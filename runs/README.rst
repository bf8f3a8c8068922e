Runs
====

This table lists every run that decided something, failed ones too.
Each run has a record in this folder with its cause, its figures and what followed.
Slack comes from the tool that ran the stage, so synthesis slack is an estimate of the layout with ideal clocks, and layout slack is the flow's own on extracted wires at the slow corner (setup) and the fast corner (hold).
The synthesis area includes the 16,850 um2 of the macros, and the layout area counts cells and taps alone.
The DRC count is the router's own.
The ECO's row gives the sign-off command's slack, with the updated kit and the scaled extraction rules.
Every timing figure rests on the SRAM macros' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - Trial synthesis, 32 classes, commit ``7d2fe87``
     - synthesis
     - +3
     - 
     - 
     - 
     - 
     - 20,733
     - ``synthesis_classes.rst``
   * - Trial synthesis, 64 classes, commit ``7d2fe87``
     - synthesis
     - +1
     - 
     - 
     - 
     - 
     - 21,383
     - ``synthesis_classes.rst``
   * - Trial synthesis, 128 classes, commit ``7d2fe87``
     - synthesis
     - 0
     - 
     - 
     - 
     - 
     - 22,632
     - ``synthesis_classes.rst``
   * - Trial synthesis, 32 classes, commit ``c8485c3``
     - synthesis
     - +5
     - 
     - 
     - 
     - 
     - 20,761
     - ``synthesis_classes.rst``
   * - Trial synthesis, 64 classes, commit ``c8485c3``
     - synthesis
     - +3
     - 
     - 
     - 
     - 
     - 21,380
     - ``synthesis_classes.rst``
   * - Trial synthesis, 128 classes, commit ``c8485c3``
     - synthesis
     - +6
     - 
     - 
     - 
     - 
     - 22,634
     - ``synthesis_classes.rst``
   * - Equivalence, synthesized netlist, strict about open values
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - 
     - ``equivalence.rst``
   * - Equivalence, synthesized and placed netlists
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - 
     - ``equivalence.rst``
   * - Banned cells of the synthesized netlist
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``banned_cells.rst``
   * - RTL freeze, commit ``dec5365``
     - sign-off of the sources
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rtl_freeze.rst``
   * - First routed layout, chains stitched by location
     - GDS
     - +34.0
     - 0
     - +4.2
     - 19 gcell edges
     - 14
     - 6,733.5
     - ``first_route.rst``
   * - Routed layout, chains stitched by clock leaf
     - GDS
     - +17.6
     - 0
     - +4.4
     - 25 gcell edges
     - 14
     - 6,468.0
     - ``scan_leaf_order.rst``
   * - First full sign-off run, 34,334-cell netlist
     - sign-off
     - +83.7
     - 0
     - +1.6
     - 11 gcell edges
     - 14
     - 6,523.3
     - ``signoff_first_full.rst``
   * - SRAM clocks on their wrapper's leaves, repair margins
     - GDS
     - +48.5
     - 0
     - +7.6
     - 13 gcell edges
     - 14
     - 6,568.8
     - ``sram_clock_margins.rst``
   * - Kit update ECO on the first frozen database, scaled wire capacitance
     - ECO GDS
     - +31.6
     - 0
     - +8.4
     - 
     - 0
     - 6,673.6
     - ``eco_kit_update.rst``
   * - Second full sign-off run, frozen outline, chains ending on flops without reset
     - sign-off
     - +56.2
     - 0
     - +8.1
     - 32 gcell edges
     - 0
     - 6,666.6
     - ``signoff_second_full.rst``
   * - Second full sign-off run, chains ending on reset flops
     - sign-off
     - +64.4
     - 0
     - +9.6
     - 20 gcell edges
     - 0
     - 6,695.5
     - ``signoff_second_full.rst``
   * - Kit update ECO, whole sign-off on the frozen database of commit ``3ad1e84``
     - sign-off
     - +74.2
     - 0
     - +8.9
     - 
     - 0
     - 6,695.5
     - ``eco_kit_update.rst``
   * - Synthesis on the full cell set, before the abort, commit ``594e2ce``
     - synthesis
     - +2
     - 
     - 
     - 
     - 
     - 21,416
     - ``frozen_banned_cells.rst``
   * - Layout A, full cell set, flops all LVT
     - GDS
     - +60.6
     - 0
     - +11.0
     - 
     - 0
     - 6,607.9
     - ``closure_full_cell_set.rst``
   * - Layout C, abort, each flop in its own Vt
     - GDS
     - +55.7
     - 0
     - +7.6
     - 
     - 0
     - 6,599.9
     - ``closure_full_cell_set.rst``
   * - Layout D, two SRAM clock copies on a feed, whole sign-off
     - sign-off
     - +71.3
     - 0
     - +3.1
     - 
     - 0
     - 6,471.1
     - ``closure_full_cell_set.rst``
   * - Layout E, hold repaired to 20 ps, sign-off of slack and clocks
     - sign-off
     - +68.6
     - 0
     - +15.1
     - 
     - 0
     - 6,624.9
     - ``closure_full_cell_set.rst``
   * - Clean sign-off of commit ``2fb6206``, own clock-slew check failed
     - sign-off and own checks
     - +68.6
     - 0
     - +15.1
     - 
     - 0
     - 6,503.8
     - ``signoff_abort_full.rst``
   * - Kit-update ECO on the 06:28 frozen database, stage ``2767874``, sign-off of layout and decks
     - sign-off
     - +12.3
     - 0
     - +3.8
     - 
     - 0
     - 6,583.5
     - ``eco_kit_update.rst``
   * - Kit-update ECO on the 07:17 frozen database, stage ``35cd538``, sign-off of layout and decks
     - sign-off
     - +5.5
     - 0
     - +11.4
     - 
     - 0
     - 6,612
     - ``eco_kit_update.rst``
   * - ECO stage against sign-off on one path, ``3ad1e84`` database
     - timing comparison
     - +51.1 (stage), +75.9 (sign-off)
     - 
     - 
     - 
     - 
     - 
     - ``eco_extraction.rst``
   * - Clock-tree variants on the placement of the clean run
     - GDS and clock checks
     - +55.0 to +73.4
     - 0
     - +13.5 to +14.9
     - 
     - 0
     - 
     - ``signoff_abort_full.rst``
   * - First release run, frozen database, commit ``1c09df9``
     - sign-off and own checks
     - +83.4
     - 0
     - +12.4
     - 
     - 0
     - 6,530.9
     - ``eco_kit_update.rst``
   * - First release run, kit-update ECO database, commit ``1c09df9``, own clock-slew check missed at 82.3 ps
     - sign-off and own checks
     - +20.7
     - 0
     - +12.4
     - 
     - 0
     - 6,637.3
     - ``eco_kit_update.rst``
   * - First release run, kit-update ECO again with the stage of ``c3420b2``, own clock-slew check missed at 80.03 ps
     - sign-off and own checks
     - +20.7
     - 0
     - +12.8
     - 
     - 0
     - 6,637.3
     - ``eco_kit_update.rst``
   * - ECO stage of ``04829eb`` on the first release run's frozen database, feed split at the SRAM band
     - partial sign-off and clock-slew check
     - +20.7
     - 0
     - +12.7
     - 
     - 0
     - 
     - ``eco_kit_update.rst``
   * - Release run, frozen database, commit ``04829eb``
     - sign-off, own checks and release bars
     - +83.4
     - 0
     - +12.4
     - 
     - 0
     - 6,530.9
     - ``release_1_0.rst``
   * - Release run, kit-update ECO database, commit ``04829eb``
     - sign-off, own checks and release bars
     - +20.7
     - 0
     - +12.7
     - 
     - 0
     - 6,637.5
     - ``release_1_0.rst``, ``eco_kit_update.rst``
   * - Layout census of release 1.0, frozen and ECO databases, replayed clock tree and routing stages
     - census of the added cells
     - 
     - 
     - 
     - 
     - 
     - 6,530.9
     - ``layout_census.rst``
   * - Offset between the clock pins, frozen and ECO databases of the release run, commit ``04829eb``
     - timing between the clock domains at SS and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_offset.rst``
   * - Bench order after a core reset, every ordered pair of the 14 tests, commits ``9deb4de`` and ``e9c9258``
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_order.rst``
   * - Release 1.0.1 run, both databases rebuilt with the same DEF files, commit ``2809bfc``
     - sign-off, own checks and release bars
     - +83.4, +20.7
     - 0
     - +12.4, +12.7
     - 
     - 0
     - 6,530.9, 6,637.5
     - ``release_1_0_1.rst``
   * - Level on the updated kit, own checks on its first layout
     - own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``kit2_own_checks.rst``
   * - Level on the updated kit, six layouts and four clock trees that set its settings, commit ``61f2a3f`` for the candidate
     - sign-off power and slack of each layout
     - +60.8 to +38.2
     - 0
     - +13.9 to +8.4
     - 
     - 
     - 6,647.2 to 6,466.3
     - ``kit2_recovery.rst``
   * - Layout census of the level on the updated kit, first layout and candidate, against release 1.0's ECO database
     - census of the added cells
     - +60.8, +38.2
     - 0
     - +13.9, +8.4
     - 
     - 
     - 6,647.2, 6,466.3
     - ``kit2_census.rst``
   * - Write-bus estimate error on the level on the updated kit, candidate layout
     - timing of the SRAM inputs, estimated and extracted, at SS and FF
     - 
     - 
     - +17.4 at the SRAM inputs
     - 
     - 
     - 
     - ``kit2_write_bus_estimate.rst``
   * - High-fanout nets of the level on the updated kit, and four synthesis variants
     - synthesis and the level's census
     - 
     - 
     - 
     - 
     - 
     - 
     - ``kit2_high_fanout.rst``
   * - Release 1.1 run, three levels, the frozen and ECO DEF files of release 1.0 and the new level on the updated kit, commit ``61f2a3f``
     - sign-off, own checks and release bars
     - +83.4, +20.7, +38.2
     - 0
     - +12.4, +12.7, +8.4
     - 
     - 0
     - 6,530.9, 6,637.5, 6,466.3
     - ``release_1_1.rst``
   * - Functional ECO of the unscheduled-flag counter on a copy of the level on the updated kit, five runs, the last at commit ``5059b40``
     - the ECO stage, sign-off, own checks and the clock pin offset budget
     - +38.7
     - 0
     - +11.6
     - 
     - 0
     - 6,500.0
     - ``kit2_eco1.rst``
   * - Release 1.2 run, four levels, the released DEF files of releases 1.0.1 and 1.1 and the counter level, commit ``5059b40``
     - sign-off, own checks and release bars of all four levels
     - +83.4, +20.7, +38.2, +38.7
     - 0
     - +12.4, +12.7, +8.4, +11.6
     - 
     - 0
     - 6,530.9, 6,637.5, 6,466.3, 6,500.0
     - ``release_1_2.rst``
   * - 900 MHz grade, run 1, commit ``5f7b588``, sign-off command's slack and area
     - sign-off of 12 checks, failed ``electrical`` on 35 scan enable pins
     - +37.3
     - 0
     - +12.5
     - 
     - 0
     - 6,539.5
     - ``grade900_closure.rst``
   * - 900 MHz grade, clock tree trials A, B and C on one placement, estimates after repair
     - clock tree with repair
     - +1.6, +0.2, -49.3
     - 
     - 
     - 
     - 
     - 6,575.9, 6,552.4, 6,591.1 with taps
     - ``grade900_closure.rst``
   * - 900 MHz grade, run 3, commit ``0e2f9af``, sign-off command's slack and area
     - whole sign-off, all checks but ``record`` passed, own checks, offset budget
     - +42.1
     - 0
     - +15.1
     - 
     - 0
     - 6,553.5
     - ``grade900_closure.rst``
   * - Release 1.3 run, five levels, the four released DEF files and the grade, commit ``bb727dd``
     - sign-off and own checks of all five levels, then the release bars of all five
     - +83.4, +20.7, +38.2, +38.7, +42.1
     - 0
     - +12.4, +12.7, +8.4, +11.6, +15.1
     - 
     - 0
     - 6,530.9, 6,637.5, 6,466.3, 6,500.0, 6,553.5
     - ``release_1_3.rst``
   * - 900 MHz grade, run 1 rebuilt, scan enable slew check, commit ``2d2bfba``
     - final layout, own slew check against each pin's own limit
     - 
     - 
     - 
     - 
     - 
     - 
     - ``scan_enable_limit.rst``
   * - 2:1 derivative, run 1, commit ``1529b8d``, the sketch and the south groups swapped, placement estimates before timing repair
     - placement
     - -20.5, -57.8
     - -262.9, -266.2
     - 
     - 
     - 
     - 6,464.5, 6,483.0 with taps
     - ``outline2to1_closure.rst``
   * - 2:1 derivative, run 2, released SRAM clock hang and one level up, estimates after repair
     - clock tree with repair
     - +5.6, +8.1
     - 0
     - +20.0, +20.0
     - 
     - 
     - 6,687.0, 6,633.7 with taps
     - ``outline2to1_closure.rst``
   * - 2:1 derivative, run 3, commit ``6db8200``, sign-off command's slack and area
     - whole sign-off, all checks but ``record`` passed, own checks, offset budget
     - +30.1
     - 0
     - +13.4
     - 82 gcell edges one track over
     - 0
     - 6,418.8
     - ``outline2to1_closure.rst``
   * - Release 1.4 record run, six levels, the five released DEF files and the derivative, commit ``19f0a19``
     - sign-off and own checks of all six levels; release bars not run yet
     - +83.4, +20.7, +38.2, +38.7, +42.1, +30.1
     - 0
     - +12.4, +12.7, +8.4, +11.6, +15.1, +13.4
     - 
     - 0
     - 6,530.9, 6,637.5, 6,466.3, 6,500.0, 6,553.5, 6,418.8
     - ``release_1_4.rst``
   * - Scheduling repair, first layouts of the three levels, commit ``98ccfc9``, flows' final stage
     - GDS
     - +36.9, +29.3, +33.8
     - 0
     - +15.3, +13.4, +10.7
     - 
     - 
     - 6,534.2, 6,605.2, 6,447.0
     - ``scheduling_repair.rst``
   * - Scheduling repair, ``malabor_gs_kit2_eco1`` and the grade with the SRAM clocks one level up, commit ``98ccfc9``
     - GDS
     - +38.2, +32.3
     - 0
     - +14.2, +9.0
     - 
     - 
     - 6,459.9, 6,555.2
     - ``scheduling_repair.rst``
   * - Scheduling repair, compare with every queued insert, commit ``87b9d61``, flows' final stage
     - GDS
     - +19.9, +24.0, +37.3
     - 0
     - +11.9, +6.0, +10.2
     - 
     - 
     - 6,520.8, 6,632.9, 6,519.8
     - ``scheduling_repair.rst``
   * - Scheduling repair record run, three levels from a clean clone, commit ``0389e43``, sign-off command's slack and area
     - sign-off and own checks of all three levels
     - +38.5, +29.4, +35.0
     - 0
     - +15.2, +11.8, +10.8
     - 
     - 0
     - 6,459.9, 6,605.2, 6,447.0
     - ``scheduling_repair.rst``
   * - Listed mark, the three levels, commit ``414e6f4``, flows' final stage
     - GDS
     - +45.0, +14.7, +33.7
     - 0
     - +13.7, +11.2, +12.6
     - 
     - 0
     - 6,455.1, 6,648.3, 6,480.7
     - ``list_engine_rate.rst``
   * - Listed mark, ``malabor_gs_kit2_eco1`` sign-off in the build folder without ``--record``, commit ``564280a``, sign-off command's slack and area
     - sign-off, failed on ``record`` alone, one mutant surviving in ``list_queue``'s class sweep
     - +45.5
     - 0
     - +13.9
     - 
     - 0
     - 6,455.1
     - ``list_engine_rate.rst``
   * - Listed mark record run, three levels from a clean clone, commit ``9e6f109``, sign-off command's slack and area
     - sign-off and own checks of all three levels
     - +45.5, +14.6, +34.6
     - 0
     - +13.9, +8.7, +12.2
     - 
     - 0
     - 6,455.1, 6,648.3, 6,480.7
     - ``list_engine_rate.rst``
   * - Class floor trial, ``malabor_gs_kit2`` alone, one class below 2,048 bytes and a 32-entry list queue, uncommitted sources in a working copy, flow's final stage
     - GDS
     - +44.1
     - 0
     - +10.7
     - 
     - 0
     - 6,197.1
     - ``class_widths.rst``
   * - Class widths, the three levels, commit ``d539503``, flows' final stage
     - GDS, then the sign-off command's power, over the goal of ``malabor_gs_kit2_eco1`` at 14.44 mW
     - +22.2, +14.6, +39.2
     - 0
     - +10.6, +13.4, +9.5
     - 
     - 0
     - 6,383.9, 6,533.3, 6,389.6
     - ``class_widths.rst``
   * - Class widths with gated queue entries, the three levels, commit ``c72ac78``, flows' final stage
     - GDS, then the sign-off command's power: 13.35, 14.61 and 14.15 mW
     - +42.0, +32.5, +31.9
     - 0
     - +13.2, +16.2, +13.6
     - 
     - 0
     - 6,296.6, 6,460.1, 6,331.1
     - ``class_widths.rst``
   * - Class widths, first whole sign-off from a clean clone, commit ``20dc34a``
     - sign-off of ``malabor_gs_kit2_eco1`` passed, its clock pin offset budget failed at 64.4 ps late, and the run was stopped during the grade
     - 
     - 
     - 
     - 
     - 
     - 
     - ``class_widths.rst``
   * - Class widths record run, three levels from a clean clone, commit ``b062dda``, sign-off command's slack and area
     - sign-off and own checks of all three levels
     - +48.3, +33.0, +32.1
     - 0
     - +10.0, +15.7, +8.9
     - 
     - 0
     - 6,359.5, 6,460.1, 6,331.1
     - ``class_widths.rst``
   * - Rate runs record run, three levels from a clean clone, commit ``3f5c746``, sign-off command's slack and area, ``SIGNOFF OPEN`` on the rate entry
     - sign-off and own checks of all three levels
     - +48.3, +33.0, +32.1
     - 0
     - +10.0, +15.7, +8.9
     - 
     - 0
     - 6,359.5, 6,460.1, 6,331.1
     - ``rate_runs.rst``
