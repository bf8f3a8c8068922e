Own checks on the level on the updated kit
==========================================

``make kit2-checks`` runs the four own checks of the routed layout (scan shift, four-state run, figures and clock-path slew) on the level ``malabor_gs_kit2``, as ``make eco-checks`` does on the ECO database.
It reads ``6_final.v``, ``6_final.def``, ``6_final.spef`` and the level's own ``scan_chains.txt`` from the level's layout folder, and writes into ``build/checks_kit2/`` unless you give ``CHECKS_DIR``.
Each check reads the updated kit through the level's platform folder, with ``PLATFORM_DIR`` set to it.

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads of the kit on this level
   * - scan shift
     - cell models built from the updated kit's typical Liberty, and pin directions from its cell LEF files
   * - four-state run
     - the kit's behavioural models, written only for cells that the updated kit's cell LEF files list, so a banned cell has no model
   * - figures
     - the updated kit's LEF files for utilization and pin sides (with the level's settings file), and its slow Liberty for the re-rank paths
   * - banned count (in figures)
     - the installed kit's cell list, because the updated kit lists no banned cell and the count only looks at listed cells
   * - clock-path slew
     - the updated kit's Liberty at SS, TT and FF, linked with no black box, so a cell that the kit lacks fails the run

You run it as follows, with ``KIT2_DIR`` pointing at a copy of the level if the level is being rebuilt.

.. code-block:: sh

   taskset -c 0-3 make kit2-checks KIT2_DIR=COPY CHECKS_DIR=OUT

Results
-------

These results are from the scripts of the commit that adds this record, on a copy of the level's first full layout in ``build/kit2`` (SHA-256 of ``6_final.def`` starting ``ab9f6e3cd847``, of ``6_final.v`` ``e69f8ed2bc96``, of ``scan_chains.txt`` ``828514b9e5ed``).
The run gave ``checks: 4 passed, 0 failed`` in 4 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan chains
     - pass
     - chains 0 to 6 on ``clk`` with 1,367 to 1,370 flops, chain 7 on ``axi_clk`` with 152; 9,730 of 9,730 flops on a chain; 193 of 193 clock gates take ``scan_en``; 0 mismatches in every phase
   * - four states
     - pass
     - every link and AXI control output and every ``scan_out`` bit known in all 698 samples; 123 models of banned cells left out
   * - SLVT share
     - pass
     - 6,771 of 45,346 cells, 14.9%, against 35%
   * - outline and pins
     - pass
     - 432.00 x 108.00 um (4.000), every pin on its edge, utilization 51.9%
   * - banned instances
     - pass
     - 0 of 45,346 cells
   * - re-rank in one cycle
     - pass
     - 376 of 376 worst paths into the active set from one ``clk`` edge to the next; no exception
   * - clock slew
     - pass
     - worst pin ``clkbuf_leaf_273_clk/A`` in both modes, 64.8 ps at SS, 58.2 ps at TT and 57.1 ps at FF, against 80 ps; 0 of 10,900 tree pins over

The worst pins of each kind at SS are 52.0 ps at a register clock pin, 48.6 ps at an SRAM clock pin and 56.8 ps at a clock gate.
The functional and shift modes give the same figures, because both constraint files time the same tree.

``make kit2-check-floorplan`` passed on the level's placement, with utilization 51.3%.
Run it with ``-o`` and the full path of ``3_place.odb``, or make rebuilds the level up to placement first.
Its rule passes no ``PLATFORM_DIR``, so it reads the installed kit's LEF files.
A placement with a banned cell passes it that way, and fails it with ``PLATFORM_DIR`` at the level's platform folder.
The check marks each value that it reads from the settings file, so a line that the level's settings print (a trial run prints one) is shown and never taken as a setting, and a missing setting fails the check.

Port skew is not one of these checks and was not measured here.

Each check seen to fail
-----------------------

Each bad input was a copy of the level, given through ``KIT2_DIR``, with the rest linked to the good files.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - scan shift
     - chain file with two neighbouring flops of chain 0 swapped
     - ``chain 0 holds the chain file's flops in its order (they part at flop 1)``
   * - scan shift
     - netlist with one ``NAND2xp5_ASAP7_75t_L`` changed to ``NAND2xp33_ASAP7_75t_L``
     - ``master NAND2xp33_ASAP7_75t_L is in no LEF of the kit``
   * - four states
     - the same netlist
     - ``no model for NAND2xp33_ASAP7_75t_L``
   * - figures
     - the same netlist
     - ``count_banned: 45346 cells, 1 banned``, then ``FAIL banned instances``
   * - clock slew
     - the same netlist
     - ``func SS FAIL, the netlist holds a cell that no library read has``
   * - floorplan check
     - placement with one scan flop changed to ``DFFHQNx1_ASAP7_75t_R``
     - ``every flop is a scan flop (9729 scan, 1 plain)``

Before the change to the banned count, the same netlist read ``0 banned`` when counted against the updated kit.
Before the change to the clock-path slew, the timer took the missing cell as a black box and all six runs passed.

The released levels
-------------------

``make -n checks`` and ``make -n eco-checks`` print the same commands as before the change.
On the release 1.0.1 databases, the cell models, the clock-path slew logs and tables, the figures of the frozen database and the floorplan check of both final DEF files came out the same as before.
