Recovery on the updated kit
===========================

This record gives the runs that decided the settings of the level ``malabor_gs_kit2``, the block implemented anew on the updated kit.
Each run built the level from synthesis or from a saved stage with ``make kit2-final KIT2_DIR=build/kit2_<run>``, and a trial settings file named by ``KIT2_TRIAL`` changed the settings of ``kit2/settings.tcl`` as the table says.
The sign-off figures come from ``signoff run signoff/malabor_gs_kit2.toml --only power,slack`` (with ``placement`` on the first run and ``electrical,clocks`` on the candidate), which read the same limits, corners and workload as the whole run.
The trial files and builds are not in the repository: the candidate's settings are in commit ``61f2a3f``, and the other runs differ from them only as the table says.

Runs
----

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
   * - base
     - release 1.0's settings on the updated kit, final stage extracting as sign-off
     - 6,647.2
     - 14.53
     - +60.8
     - +13.9
     - 2,383
     - 362
   * - A
     - base, with the planned ``scan_en`` tree, the paths from ``scan_en`` cut in repair, and hold padding only at ends that miss the margin
     - 6,524.7
     - 14.62
     - +42.4
     - +9.8
     - 1,642
     - 425
   * - B
     - A, with a setup target of 10 ps and slack beyond the target given back as area
     - 6,489.1
     - 14.56
     - +54.7
     - +16.0
     - 1,880
     - 357
   * - C
     - B, with a setup target of 0 ps and the smaller clock buffers (trial c2 below), the candidate
     - 6,466.3
     - 14.05
     - +38.2
     - +8.4
     - 1,625
     - 439
   * - D
     - C, with ``repair_timing -recover_power 100`` after the repairs on global routes
     - 6,466.3
     - not run
     - +40.0 in the flow
     - +5.3 in the flow
     - 1,625
     - 439
   * - E
     - C, with hold repair on global routes padding every end under the margin again
     - 6,499.8
     - not run
     - +39.2 in the flow
     - +14.5 in the flow
     - 2,181
     - 439

TNS is 0 ps at every corner in the flow's reports of every run, and every sign-off run passed its slack check.
Standard-cell area is sign-off's ``cell_area_um2`` for the base run, and for the others the same sum of cell areas without taps and fillers, read from the final DEF (the two agreed to 0.01 um2 on the base run).
Cell power is ``power_mw - macro_power_mw`` of each sign-off run.

* **A.** The planned enable tree has 170 buffers (25.5 um2) where repair had built 1,175 (107.9 um2), most of them sized for setup and hold on paths that sign-off never times. Hold padding at ends that already met the margin was worth 741 hold buffers and 58 um2. The clock tree builder gave this placement 63 more buffers, so power rose by 0.09 mW.
* **B.** Giving spare slack back as area took 36 um2 off. The tree builder used ``BUFx12f`` leaves on this placement, and the clock still drew 4.03 mW.
* **C.** The candidate met both goals with 33.7 um2 and 0.15 mW in hand, and its DEF is the one that a build of the level from scratch wrote again, byte for byte (SHA-256 ``1b61124e...``), and so did the release 1.1 run (record *Release 1.1 run*).
* **D.** Power recovery changed no cell on the candidate's global routes (its table ends with no buffer removed, no cell resized and none inserted), so it is not part of the flow. The hold and slew repairs that ran after it moved the flow's figures by 2 ps at most.
* **E.** Padding every end under the margin on global routes raised the flow's hold at FF from +5.0 to +14.5 ps, for 556 hold buffers and 33.5 um2, which leaves 0.2 um2 below the area goal. It was not taken, and hold on the candidate is +8.4 ps at sign-off.

Power by group
--------------

Cells are grouped here by their instance name (clock tree, repair, hold, planned ``scan_en`` tree, port buffers) and by their cell (registers, clock gates), and the rest is logic.
The census (record *Layout census of the level on the updated kit*) groups them by cause.

.. list-table::
   :header-rows: 1

   * - Group, mW at TT
     - base
     - A
     - B
     - C
   * - registers
     - 6.982
     - 7.003
     - 6.987
     - 6.975
   * - clock tree buffers
     - 3.952
     - 4.112
     - 4.029
     - 3.639
   * - repair buffers
     - 2.050
     - 2.045
     - 2.026
     - 1.933
   * - logic
     - 1.206
     - 1.161
     - 1.240
     - 1.170
   * - hold buffers
     - 0.213
     - 0.179
     - 0.153
     - 0.211
   * - clock gates
     - 0.090
     - 0.082
     - 0.082
     - 0.081
   * - port buffers
     - 0.037
     - 0.038
     - 0.038
     - 0.038
   * - planned ``scan_en`` tree
     -
     - 0.001
     - 0.001
     - 0.001
   * - all standard cells
     - 14.530
     - 14.621
     - 14.556
     - 14.046

Clock trees on one placement
----------------------------

Four trees were built on run B's placement with ``kit2/cts.tcl`` alone, each in its own folder, and the stage's report gave the clock network's power at the slow corner (``reports/4_cts_power.rpt``).
The clocks toggle every cycle, so that figure needs no workload and ranks the trees of one placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers of the tree
     - Leaf buffer
     - Clock power at SS (mW)
     - Clock buffers
     - Slew at a register, SS (ps)
   * - c1
     - ``BUFx4`` to ``BUFx16f``, as released
     - builder's choice
     - 3.49
     - 357
     - 58.5
   * - c2
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``
     - ``BUFx6f``
     - 3.17
     - 439
     - 60.0
   * - c3
     - ``BUFx4`` to ``BUFx12f``, clusters of at most 40
     - ``BUFx6f``
     - 3.19
     - not read
     - not read
   * - c4
     - ``BUFx4`` to ``BUFx12f``, slew aim 70 ps
     - ``BUFx6f``
     - 3.36
     - not read
     - not read

Every tree builder's root stays a ``BUFx16f``.
C took the list of c2, and at TT on the workload run its clock tree drew 3.64 mW against 3.95 mW in the base run.

Setup target
------------

Repair works from estimated wires, and the level's final stage extracts as sign-off does.
The table gives the flow's worst setup slack at SS after the repairs on global routes and after extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Target (ps)
     - Estimated, after repair on global routes (ps)
     - Extracted (ps)
     - Difference (ps)
   * - base
     - 30
     - +34.1
     - +60.7
     - 26.6
   * - A
     - 30
     - +8.1
     - +42.3
     - 34.2
   * - B
     - 10
     - +2.2
     - +54.5
     - 52.3
   * - C
     - 0
     - +10.5
     - +38.0
     - 27.5
   * - E
     - 0
     - +21.8
     - +39.2
     - 17.4

The estimate read 17 to 52 ps less than extraction in every run, so a target of 0 ps on estimated wires leaves at least 17 ps at sign-off.
Repair did not reach targets above about 10 ps on these placements, which is why A's worst slack on global routes lies under its target.
