Write-bus estimate error on the level on the updated kit
========================================================

Repair times hold into the SRAMs with 20 ps of hold uncertainty at their clock pins, where the constraints give 8 ps (``sram_hold_uncertainty``).
The extra 12 ps stand for the delay that the estimated wires of the write buses read over the extracted ones.
On release 1.0 the placement estimate put 35 ps of wire delay before a write-data pin of flow-state bank 7, where extraction read 14 to 17 ps on the neighbouring bits (record *SRAM clocks and repair margins*).
This run measures that error on the level ``malabor_gs_kit2``.

How it was measured
-------------------

``make estimate-error`` (commit ``ccf8bc5``) reads the level's final DEF with the kit of its platform folder and the functional constraints, set up as the repair stages set them.
It times every SRAM input other than the clock (write data, address, write enable and chip enable, 1,736 pins) in three sessions of the timer on cores 0 to 3 with four threads:

* *placement*: ``estimate_parasitics -placement`` after the kit's ``setRC.tcl`` and ``set_wire_rc -clock -layer M5``, as the clock tree stage's repair works.
* *global routes*: the routed wires removed, a new global route with the level's layers and adjustments, then ``estimate_parasitics -global_routing``.
* *extracted*: the level's ``6_final.spef`` at both corners, as sign-off reads it.

For each pin and corner the script takes the worst hold path on the edge that extraction finds worst.
The wire delay runs from the driver's output to the SRAM pin, and the stage delay from the driver's input to the pin, so it includes the driver's change with its load.
The hold slack difference takes each side's worst edge.
Both sides keep the constraints' 8 ps at the SRAM clock pins, so the difference is what the extra uncertainty has to cover.
A positive difference means that the estimate reads more delay or more hold slack than extraction.

The database was a copy of the candidate build ``build/kit2_c`` (``6_final.def`` SHA-256 ``1b61124e3c82...``), taken with:

.. code-block:: text

   make estimate-error KIT2_DIR=<copy of build/kit2_c> ESTIMATE_DIR=<results folder>

Results
-------

Figures are estimated less extracted, in ps.
The last row takes the tenth of all SRAM inputs with the least extracted hold slack (173 pins, at most 35.7 ps at FF), which are the ones that repair pads.

.. list-table:: Placement estimate against extraction, FF
   :header-rows: 1

   * - Group
     - Pins
     - Wire delay, median
     - Wire delay, worst
     - Stage delay, median
     - Stage delay, worst
     - Hold slack, median
     - Hold slack, worst
     - Pins over 12 ps
     - Worst extracted hold slack
   * - flow-state, all banks
     - 1,104
     - 2.4
     - 33.6
     - 6.7
     - 42.1
     - 6.2
     - 65.2
     - 331
     - 17.4
   * - flow-state, bank 7
     - 138
     - 3.0
     - 33.6
     - 13.6
     - 37.5
     - 20.6
     - 62.0
     - 91
     - 26.8
   * - sender
     - 296
     - 2.1
     - 23.0
     - 7.2
     - 27.0
     - -6.8
     - 23.0
     - 7
     - 28.2
   * - class link
     - 336
     - -0.1
     - 2.4
     - 0.6
     - 7.7
     - -1.4
     - 7.9
     - 0
     - 31.7
   * - least hold slack, tenth of all
     - 173
     - 2.7
     - 33.1
     - 7.3
     - 42.1
     - 6.5
     - 38.6
     - 41
     - 17.4

.. list-table:: Placement estimate against extraction, SS
   :header-rows: 1

   * - Group
     - Pins
     - Wire delay, median
     - Wire delay, worst
     - Stage delay, median
     - Stage delay, worst
     - Hold slack, median
     - Hold slack, worst
     - Pins over 12 ps
     - Worst extracted hold slack
   * - flow-state, all banks
     - 1,104
     - 2.5
     - 36.2
     - 11.0
     - 50.4
     - 11.8
     - 95.2
     - 543
     - 104.0
   * - flow-state, bank 7
     - 138
     - 3.0
     - 36.2
     - 20.9
     - 44.7
     - 25.5
     - 86.2
     - 107
     - 115.6
   * - sender
     - 296
     - 2.1
     - 25.2
     - 14.0
     - 33.4
     - 1.9
     - 38.2
     - 59
     - 127.5
   * - class link
     - 336
     - -0.1
     - 2.4
     - 1.1
     - 12.8
     - 4.8
     - 17.4
     - 25
     - 130.8
   * - least hold slack, tenth of all
     - 173
     - 5.9
     - 36.2
     - 12.7
     - 50.4
     - 13.3
     - 50.1
     - 96
     - 104.0

The longest write-bus wire at FF reads 56.8 ps on the placement estimate and 30.9 ps extracted.
The estimate reads less hold slack than extraction on some pins, by up to 28.1 ps at FF (a sender pin), which only costs buffers.

The clocks account for part of each slack difference.
At FF the placement estimate puts the launching register's clock 30.1 ps later than extraction (median) and the SRAM clock 37.0 ps later, so the clocks alone take about 7 ps off the estimated slack.
The data path reads 7.7 ps more delay on the estimate (median), 26.9 ps for bank 7, and up to 77.5 ps on the pins of the largest differences, whose paths run through one or more hold buffers.
Those pins keep 67 to 88 ps of extracted slack, so repair leaves them alone either way.

The global routes of the timer's own router gave these figures at FF.
They are not the routes that the routing stage's repair used, and some write-bus nets took detours that the routed layout does not have (one reads 73.5 ps of wire delay against 18.8 ps extracted).

.. list-table:: Global-route estimate against extraction, FF
   :header-rows: 1

   * - Group
     - Pins
     - Wire delay, median
     - Wire delay, worst
     - Hold slack, median
     - Hold slack, worst
     - Pins over 12 ps
     - Pins over 32 ps
   * - flow-state, all banks
     - 1,104
     - 0.7
     - 54.7
     - 7.0
     - 82.1
     - 333
     - 44
   * - flow-state, bank 7
     - 138
     - 0.5
     - 54.7
     - 17.7
     - 82.1
     - 101
     - 15
   * - sender
     - 296
     - 0.7
     - 27.7
     - 7.5
     - 35.1
     - 68
     - 1
   * - class link
     - 336
     - 0.2
     - 3.1
     - 5.9
     - 18.0
     - 32
     - 0
   * - least hold slack, tenth of all
     - 173
     - 0.9
     - 54.7
     - 8.5
     - 54.6
     - 47
     - 7

The same make target, run on the frozen database of release 1.0.1 with the installed kit, read flow-state bank 7 at FF as follows on the placement estimate: wire delay 3.1 ps median and 37.0 ps worst, hold slack 12.9 ps median and 51.6 ps worst, and the longest wire 56.9 ps estimated against 32.3 ps extracted.
The level's write buses keep about the same error as release 1.0's.

What it means for the SRAM hold uncertainty
-------------------------------------------

The estimate still reads more delay on the write buses than extraction does, so the extra uncertainty is still needed.
Repair pads an SRAM input until its estimated hold slack with 20 ps of uncertainty meets the 20 ps hold margin.
Sign-off then meets hold at that input as long as the estimate reads at most 32 ps more slack than extraction (12 ps of extra uncertainty and the 20 ps margin).
On the tenth of the inputs with the least slack, the placement estimate reads 6.5 ps more at the median, 41 of the 173 pins read more than 12 ps, and 3 read more than 32 ps, the worst by 38.6 ps.

The figures do not support an SRAM hold uncertainty below 20 ps.
To cover that worst pin with the 20 ps margin counted against it, the uncertainty would be 27 ps (8 ps + 38.6 ps - 20 ps, rounded up).
To cover it while the margin keeps its own purpose, the sign-off and flat-top differences that it was set for, the uncertainty would be about 47 ps.
The level's hold still passed with 20 ps: the worst extracted hold slack at an SRAM input at FF is +17.4 ps in this timer, and the final stage's own worst hold over the whole block was +5.0 ps.
No setting was changed.

What was not run
----------------

* The router's own estimates were not read, because the timer cannot read its database. The placement estimate comes from the timer on the final DEF, and the global routes from the timer's router, so neither is exactly what the flow's repair saw.
* The estimates were made on the final netlist with its hold buffers, not on the netlist at the time of each repair.
* The measurement ran on a candidate build of the level. The level's own build in ``build/kit2`` was not measured.
* Sign-off was not run for this record. Every timing figure rests on the SRAMs' typical-only views and is an estimate.

The table script refused an extracted report in which one slack read ``n/a`` (``cannot parse``) and one without its closing pin count, and the target failed on a database name without a DEF (``missing ...6_missing.def``).
A first version of the timer script took the required time from the path points, which carry none, and the table refused its report before any figure was written.
