Release 1.1 run
===============

Release 1.1 adds the level ``malabor_gs_kit2``, the frozen RTL implemented anew on the updated kit, and keeps the frozen and the ECO database of release 1.0.
This run built and signed off all three levels from a clean clone of commit ``61f2a3f`` beside the project's lock, with an empty ``build/``:

.. code-block:: text

   git clone <project> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record
   make release

``make signoff`` ran from 20:52 to 22:42 and ``make release`` from 22:42 to 00:09 the next day.
The run added the new level's figures to ``runs/signoff.csv`` and left those of the two released levels as they were.
Commits after ``61f2a3f`` change documents, records, the rules and scripts of measurements, and one comment in the level's settings, none of which changes a database.

Released databases
------------------

``make release-checksums`` compared the DEF of both released databases with the SHA-256 sums of the record *Release 1.0.1 run*, and both were the same files, byte for byte:

.. code-block:: text

   release_checksums: Frozen   ./build/pnr/6_final.def 8ee3a20036e7ec42513bce01f40e263fbdafef7b1f964bf400a7c96427742c81 same
   release_checksums: ECO      ./build/eco/7_eco.def 386e63cc661a458d95d2c69474fc7ab4f0844067334323c938adddf19f39b35f same
   release_checksums: PASS, 2 DEF files equal the release record

The comparison fails on any other file, and was seen to fail on a copy of the ECO DEF with its design name changed.

The new level
-------------

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 of the DEF
   * - Level on the updated kit, ``build/kit2/pnr/6_final.def``
     - ``1b61124e3c82c49c9f8999981e270e51b20870c1145b6cd67a96a4a8edbaeb2a``

This DEF is the same file as that of the candidate run C of *Recovery on the updated kit*, whose settings commit ``61f2a3f`` holds.

The configuration ``signoff/malabor_gs_kit2.toml`` read these files at each corner, with the paths that ``make`` gave (``kit_dir`` = ``build/kit_update``, which ``make kit-update`` derives from the installed kit):

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty of the cells
     - Extraction rules
   * - SS
     - ``build/kit_update/lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz`` and ``asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib``, 15 files
     - ``build/kit_update/rcx_patterns.rules``
   * - TT
     - the same 15 groups at ``TT``
     - ``build/kit_update/rcx_patterns.rules``
   * - FF
     - the same 15 groups at ``FF``
     - ``build/kit_update/rcx_patterns.rules``

The cell abstracts were ``build/kit_update/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef`` with the installed technology LEF, and the level's synthesis, layout and own extraction read the same updated files through ``build/kit2/platform``.
The banned-cell count found none in the level's synthesized netlist (34,355 cells) and none in its final netlist (43,390 cells).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1746 s
           note: survivor 99 (control): rtl/flow_state.v:543: u_flow.key_high_open stuck at 1
   SIGNOFF PASS malabor_gs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   eco_changes: share of the frozen instances (%)           3.105
   PASS  frozen       5 of 5 items passed, 140 s
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   release_checksums: PASS, 2 DEF files equal the release record
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS malabor_gs_kit2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   check_floorplan: 0 failed
   lef_pins: PASS, outline 432.000 x 108.000 um and every pin's direction, use, layer and shapes are release 1.0's
   budget kit2 late 82.7 limited by axi_clk to clk setup at SS (82.782), build/kit2/pnr/6_final.odb at commit 61f2a3f
   budget kit2 early 24.1 limited by axi_clk to clk hold at FF (24.141), build/kit2/pnr/6_final.odb at commit 61f2a3f
   clock_offset: PASS

The new level's goals read:

.. code-block:: text

   cell_area_um2   6466.3 (at most 6500)
   cell_power_mw   14.046 (at most 14.2)

Mutants are 30 of 30 over all modules and 19 of 20 in control logic on all three levels, and the one survivor is the one that ``make proof-key-high`` covers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Updated kit
   * - Setup at SS (ps)
     - +83.4
     - +20.7
     - +38.2
   * - Hold at FF (ps)
     - +12.4
     - +12.7
     - +8.4
   * - Standard-cell area (um2)
     - 6,530.9
     - 6,637.5
     - 6,466.3
   * - Standard-cell power at TT (mW)
     - 14.23
     - 14.55
     - 14.05
   * - Clock power at TT, sign-off's group (mW)
     - 4.00
     - 4.01
     - 3.72
   * - Static IR drop, VDD and VSS
     - 1.34%, 1.27%
     - 1.34%, 1.26%
     - 1.35%, 1.27%
   * - Port register skew of ``clk`` at SS (ps)
     - 12.3
     - 11.8
     - 8.9
   * - Placed cells (synthesized)
     - 45,164 (34,427)
     - 45,165
     - 43,390 (34,355)
   * - Utilization
     - 51.7%
     - 51.9%
     - 51.5%
   * - SLVT share
     - 14.7%
     - 14.3%
     - 11.1%
   * - Worst clock-path slew, every tree pin, SS (ps)
     - 76.5
     - 62.5
     - 57.5

Release bars
------------

``make release`` ran the sign-off command with ``--release`` on all three levels, and each run compared its figures with ``runs/signoff.csv`` as the run above had written it.
Nothing was listed as pending, and all three reports give ``release`` as true.

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS malabor_gs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 140 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_kit2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views and measurements
----------------------

``make signoff`` wrote the new level's hand-off views for its LEF check and its offset budget, and ``make kit2-handoff-figures`` filled the integration notes from those views, the level's sign-off report and its budget (section *Level on the updated kit*).
``make kit2-routed-picture`` drew the README's picture from the same DEF, on the candidate build whose DEF is this one.
The census of the level (record *Layout census of the level on the updated kit*) ran on that candidate build, with the power of the candidate's sign-off run of the same DEF.
