Malabor-GS build guide
======================

The repository builds every sign-off level of Malabor-GS from its own checkout and the tools installed on the machine, and ``make`` drives every step.
Each level is one database with its own sign-off configuration in ``signoff/``.
Everything that make writes goes into ``build/``, which is never committed.

Tools
-----

You need the machine's installed tools: the synthesis, place and route, simulation and equivalence tools that ``tools/README.rst`` names with their versions, Verilator, Yosys, OpenROAD, OpenSTA, KLayout, Python 3, Murphi's ``rumur``, the ASAP7 kit under ``$FLOW_HOME/platforms/asap7``, and the sign-off command ``signoff``.
``signoff`` is the project's sign-off, and only its verdict ``SIGNOFF PASS`` counts as signed off.
The sign-off command is installed on the machine and is not part of this repository.
``FLOW_HOME`` defaults to ``/opt/orfs/flow``, and ``PLATFORM_DIR`` to the kit beneath it.

Levels and build folders
------------------------

Each released level has a folder of scripts and a build folder of its own.
A make variable names each build folder, so you can point a level's output elsewhere, for example ``make kit2-final KIT2_DIR=/scratch/kit2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Scripts
     - Build folder (variable)
     - Database
   * - ``malabor_gs``, the frozen design on the kit as installed
     - ``flow/``, ``tools/synth.tcl``
     - ``build/synth/`` and ``build/pnr/`` (``PNR_DIR``)
     - ``build/pnr/6_final``
   * - ``malabor_gs_eco``, its kit-update ECO
     - ``eco/``, ``scripts/derive_kit_update.py``
     - ``build/kit_update/`` (``KIT_UPDATE_DIR``) and ``build/eco/`` (``ECO_DIR``)
     - ``build/eco/7_eco``
   * - ``malabor_gs_kit2``, the frozen RTL implemented anew on the updated kit
     - ``kit2/`` and the released ``flow/`` scripts
     - ``build/kit2/`` (``KIT2_DIR``) with ``platform/``, ``synth/`` and ``pnr/``
     - ``build/kit2/pnr/6_final``
   * - ``malabor_gs_kit2_eco1``, the ``UNSCHEDULED`` counter as a functional ECO on ``malabor_gs_kit2``
     - ``kit2_eco1/`` and the patches in ``eco/``
     - ``build/kit2_eco1/`` (``KIT2_ECO1_DIR``) with ``src/``, ``synth/``, ``start/`` and ``pnr/``
     - ``build/kit2_eco1/pnr/7_eco``
   * - ``malabor_gs_900``, the counter level's function implemented anew at 900 MHz
     - ``grade900/``, with the released ``kit2/`` and ``flow/`` scripts
     - ``build/grade900/`` (``G900_DIR``) with ``src/``, ``synth/`` and ``pnr/``
     - ``build/grade900/pnr/6_final``
   * - ``malabor_gs_900_2to1``, the grade's netlist laid out anew in a 2:1 outline
     - ``outline2to1/``, with the released ``kit2/`` and ``flow/`` scripts
     - ``build/outline2to1/`` (``O21_DIR``) with ``pnr/``, reading the grade's ``src/`` and ``synth/``
     - ``build/outline2to1/pnr/6_final``

The other folders under ``build/`` hold the testbench (``bench/``), the equivalence runs (``eq/``), the own checks of each level (``checks/``, ``checks_eco/``, ``checks_kit2/``, ``checks_kit2_eco1/``, ``checks_g900/``, ``checks_o21/``), the hand-off views (``handoff/``), the clock offset runs (``clock_offset/``), the census (``census/``), the estimate error (``estimate_error/``), the Murphi models (``murphi/``), the formal proof (``formal/``), and the sign-off reports (``signoff/`` and ``signoff_release/``).

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the test command: sign-off of the sources (lock, design, bench, coverage, mutants), every ordered pair of tests, synthesis, placement, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout, then synthesis, placement, the floorplan check and the early sign-off of the level on the updated kit, the patched copy, its lock, design and bench checks and the early sign-off of its synthesis for the counter's level, and synthesis, placement, the floorplan check, equivalence and the early sign-off of the 900 MHz grade and of its 2:1 derivative
   * - ``make check``, ``make early``
     - the sign-off command's checks of the sources (``CHECKS``, by default lock, design, bench, coverage and mutants), and its early checks of constraints and taps on ``EARLY_INPUT``, by default the synthesized netlist
   * - ``make bench``
     - every testbench run in Verilator
   * - ``make bench-pairs``
     - every ordered pair of tests as one run behind a core reset, 182 runs
   * - ``make bench-four-state``
     - a short run of the testbench in the four-state simulator
   * - ``make synth``
     - synthesis into ``build/synth/``
   * - ``make synth-classes``
     - synthesis at 32, 64 and 128 classes, each in a folder of its own
   * - ``make equivalence``
     - equivalence of ``EQ_NETLIST``, by default the synthesized netlist, with the RTL
   * - ``make banned``
     - the count of banned instances in ``BANNED_NETLIST``, by default the synthesized netlist
   * - ``make floorplan``, ``make place``, ``make cts``, ``make route``, ``make final``, ``make gds``
     - the layout stages of the frozen database into ``build/pnr/``
   * - ``make check_floorplan``
     - the floorplan and scan check on the frozen database's placement
   * - ``make kit-update``
     - the updated kit, derived from the installed one into ``build/kit_update/``
   * - ``make eco``, ``make eco-gds``, ``make eco-signoff``
     - the kit-update ECO on a copy of the frozen database in ``build/eco/``, and its sign-off with the change count
   * - ``make checks``, ``make eco-checks``
     - the project's own checks of a layout: scan shift, four-state run, figures and clock-path slew
   * - ``make signoff``
     - all four levels from the sources to the GDS, the sign-off command on each, the own checks on each, and the comparison of the released DEF files with their release sums
   * - ``make signoff SIGNOFF_FLAGS=--record``, then ``make release``
     - the sign-off that writes the figures to ``runs/signoff.csv``, then the release bars of all four levels, which compare with them
   * - ``make signoff_quick``
     - the sign-off command's timing, electrical and clock checks on the routed frozen layout alone
   * - ``make handoff``
     - the hand-off views of all four databases in ``build/handoff/frozen/``, ``build/handoff/eco/``, ``build/handoff/kit2/`` and ``build/handoff/kit2_eco1/``, the last with the level's patches
   * - ``make handoff-frozen``, ``make handoff-eco``, ``make kit2-handoff``, ``make kit2-eco1-handoff``
     - the hand-off views of one database
   * - ``make handoff-figures``, ``make kit2-handoff-figures``, ``make kit2-eco1-handoff-figures``
     - the layout figures of each database, written into *Malabor-GS integration notes*
   * - ``make clock-offset``
     - the slack between the clock domains of both hand-off views at SS and FF, and the offset that the clock pins may have
   * - ``make census``
     - the census of the cells that the layout added, with their stage, purpose, hold slack before repair and power
   * - ``make picture``, ``make routed_picture``
     - the pictures of the placed and of the routed frozen layout, ``runs/malabor_gs_placed.png`` and ``runs/malabor_gs_routed.png``
   * - ``make kit2-platform``
     - the level's platform folder, which holds the updated kit's Liberty, cell abstracts and RC files in the installed kit's structure
   * - ``make kit2-synth``, ``make kit2-floorplan``, ``make kit2-place``, ``make kit2-cts``, ``make kit2-route``
     - the stages of the level on the updated kit into ``build/kit2/``
   * - ``make kit2-final``, ``make kit2-gds``, ``make kit2-signoff``
     - the level on the updated kit from synthesis to the GDS in ``build/kit2/``, and its sign-off
   * - ``make kit2-early``
     - the early sign-off of that level's placement
   * - ``make kit2-checks``, ``make kit2-check-floorplan``, ``make kit2-lef-check``, ``make kit2-clock-offset``
     - the own checks on that level, its floorplan and scan check, the comparison of its hand-off LEF with release 1.0's pins and outline, and its clock pin offset budget
   * - ``make kit2-census``, ``make estimate-error``, ``make kit2-routed-picture``
     - the census of that level against release 1.0's ECO database, the estimate error at its SRAM inputs, and its picture
   * - ``make kit2-eco1-src``
     - the copy of ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and ``design.json`` for ``malabor_gs_kit2_eco1`` in ``build/kit2_eco1/src/``, with the level's patches from ``eco/`` applied
   * - ``make kit2-eco1-function``, ``make kit2-eco1-early``
     - the lock, design and bench checks on that copy, and the early sign-off of its synthesis
   * - ``make kit2-eco1-synth``
     - synthesis of that copy on the updated kit into ``build/kit2_eco1/synth/``
   * - ``make kit2-eco1-patch``
     - the comparison of the start with the patched synthesis, which writes the patch's cells, nets and scan chains
   * - ``make kit2-eco1``, ``make kit2-eco1-gds``, ``make kit2-eco1-signoff``, ``make kit2-eco1-except``
     - the counter's ECO on a copy of the routed database of ``malabor_gs_kit2`` in ``build/kit2_eco1/``, its GDS, its sign-off, and the comparison of its frozen table with the start cells that it changed
   * - ``make kit2-eco1-checks``, ``make kit2-eco1-check-floorplan``, ``make kit2-eco1-lef-check``, ``make kit2-eco1-clock-offset``, ``make kit2-eco1-handoff``
     - the own checks, floorplan and scan check, LEF check, clock pin offset budget and hand-off views of that level
   * - ``make kit2-eco1-routed-picture``
     - the README's picture, ``runs/malabor_gs_kit2_eco1_routed.png``
   * - ``make g900-src``, ``make g900-function``
     - the 900 MHz grade's copy of the sources in ``build/grade900/src/``, with the counter's patches and the grade's functional constraints, and the lock, design and bench checks on it with the bench at 1.1111 ns
   * - ``make g900-synth``, ``make g900-place``, ``make g900-cts``, ``make g900-route``, ``make g900-final``, ``make g900-gds``
     - the grade's stages into ``build/grade900/``, from synthesis of that copy to the GDS, with the released floorplan and power grid scripts and the updated kit's stage scripts under the grade's settings
   * - ``make g900-signoff``, ``make g900-early``, ``make g900-equivalence``
     - the grade's sign-off, the early sign-off of its placement, and the proof that its placed netlist equals its sources
   * - ``make g900-checks``, ``make g900-check-floorplan``, ``make g900-lef-check``, ``make g900-clock-offset``, ``make g900-handoff``, ``make g900-handoff-figures``
     - the own checks, the floorplan and scan check with the cap of 52.0% of the core (``G900_CHECK_DEF`` names the layout, the placement by default), the LEF check, the clock pin offset budget, the hand-off views and the integration notes' figures of the grade
   * - ``make g900-routed-picture``
     - the grade's picture, ``runs/malabor_gs_900_routed.png``
   * - ``make o21-floorplan``, ``make o21-place``, ``make o21-cts``, ``make o21-route``, ``make o21-final``, ``make o21-gds``
     - the 2:1 derivative's stages into ``build/outline2to1/``, from the grade's synthesized netlist to the GDS, with its own floorplan script, the released power grid script and the updated kit's stage scripts under the grade's and the derivative's settings (``O21_TRIAL`` names a trial's settings)
   * - ``make o21-place-report``
     - the placement report by region: congestion, slack, power, IR, repair buffers and each region's density (``O21_REPORT_DB`` and ``O21_REPORT_REGIONS`` name another placement and its regions)
   * - ``make o21-signoff``, ``make o21-early``, ``make o21-equivalence``
     - the derivative's sign-off, the early sign-off of its placement, and the proof that its placed netlist equals the grade's sources
   * - ``make o21-checks``, ``make o21-check-floorplan``, ``make o21-check-floorplan-bad``, ``make o21-limits``
     - the own checks, the floorplan and scan check of the 2:1 outline with the cap of 52.0% of the core, the six bad copies that it must fail, and the slew check of every cell pin against its own Liberty limit at SS
   * - ``make o21-handoff``, ``make o21-pin-plan``, ``make o21-lef-check``, ``make o21-lef-check-moved``, ``make o21-clock-offset``, ``make o21-handoff-figures``
     - the derivative's hand-off views, the pin plan written from its floorplan, the LEF check against that plan and the moved pin that it must fail, the clock pin offset budget, and the integration notes' figures
   * - ``make release-checksums``
     - the comparison of the frozen and ECO DEF files with release 1.0.1's SHA-256 sums, of the DEF of ``malabor_gs_kit2`` with release 1.1's, of the counter level's with release 1.2's and of the grade's with release 1.3's
   * - ``make model``, ``make model-without-fixes``
     - the Murphi models, outside CI
   * - ``make proof-key-high``
     - the formal proof about the one surviving control mutant, outside CI

Make rebuilds a database first when any of its sources is newer.
The own checks, the census and the estimate error read the build as it stands and rebuild nothing, so ``make signoff`` runs the checks after its own rebuild.

Cores
-----

The clock tree, routing and final stages are pinned to ``PNR_CORES`` (by default 7 to 14), and the clock tree and routing run on eight threads, and the counter's ECO to ``KIT2_ECO1_CORES``, which defaults to the same.
The timer sessions of the clock offset and the estimate error are pinned to ``OFFSET_CORES`` and ``ESTIMATE_CORES`` (0 to 3), and those of the census to ``CENSUS_CORES`` (4 to 7).
``ECO_CORES`` pins the kit-update ECO, which is not pinned by default.
Set these variables to fit the cores that you have.

Rebuilding every result
-----------------------

Every released result is rebuilt from a clean checkout with an empty ``build/``:

.. code-block:: text

   git clone <project> release && cd release
   make signoff SIGNOFF_FLAGS=--record
   make release
   make handoff

``make signoff`` builds the six levels in turn, runs the sign-off command and the own checks on each, and compares the five released DEF files with their release sums.
Every step runs even when an earlier one failed, so that one run shows every miss.
``make release`` then runs the release bars on the same build.
In the release 1.3 run, with five levels, ``make signoff`` took 3 hours 41 minutes and ``make release`` 2 hours 41 minutes (record *Release 1.3 run*).

``make handoff`` writes the views of every database, and ``make clock-offset``, ``make kit2-clock-offset``, ``make kit2-eco1-clock-offset``, ``make g900-clock-offset`` and ``make o21-clock-offset`` their clock pin offset budgets.
The measurements of the records (census, estimate error, pictures) have targets of their own in the table above, and each record gives the command that made it.

Continuous integration
----------------------

CI runs ``.ci/run`` on every landing.
The script installs ``make``, ``python3``, ``g++`` and ``gzip`` and then runs ``make ci``, which you can run yourself.
``make ci`` runs these targets in turn, each even when an earlier one failed, and fails when any has failed:

.. code-block:: text

   check bench-pairs synth place check_floorplan
   equivalence EQ_NETLIST=build/pnr/3_place.v EQ_REMOVE_PORTS=scan_out
   early EARLY_INPUT=build/pnr/3_place.def
   kit2-check-floorplan kit2-early
   kit2-eco1-src kit2-eco1-function kit2-eco1-early
   g900-place g900-check-floorplan g900-equivalence g900-early
   o21-place o21-check-floorplan o21-equivalence o21-early

It ends with the count of the targets that passed and failed.
The grade's steps synthesize and place it, check its floorplan with the 52.0% cap, prove its placed netlist equal to its patched sources and run the early sign-off on its placement.
The derivative's steps do the same from the grade's netlist, with its own floorplan and the floorplan check's 2:1 rules.
A rehearsal of ``.ci/run`` on a fresh clone of commit ``19f0a19``, with an empty ``HOME`` and pinned to four cores while a release run used the other cores, passed all 20 targets in 16 minutes 48 seconds, against 15 minutes 25 seconds for the 16 targets of release 1.3.
CI does not run the grade's bench, because the grade patches no RTL beyond the counter level's, whose bench CI runs in ``kit2-eco1-function``, and the grade's whole sign-off runs the bench at 1.1111 ns.
``make signoff`` and the Murphi models run outside CI.

Documents
---------

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - ``doc/spec.rst``
     - the specification: units, event pipeline, abort, lists, clocks, resets, unit interfaces and the model-checked properties
   * - ``doc/interface.rst``
     - ports, links, registers, the abort command, and the outcome wherever requests meet
   * - ``doc/floorplan.rst``
     - outline, columns, pins, power grid and clock tree, with the derivation of the main sizes and the clock transition limit
   * - ``doc/integration.rst``
     - what the chip team needs to place the two copies: views, pins, power, clocks, resets and what the ECO changed
   * - ``doc/verification.rst``
     - the testbench, its runs and what it does not check
   * - ``doc/design_review.rst``
     - the review findings, their fixes and the tests that cover them
   * - ``doc/releases.rst``
     - each release, its commit, its levels, the record of its run and the figures of the older levels
   * - ``doc/open_points.rst``
     - every open point and what was noticed and left alone, with its record
   * - ``doc/build.rst``
     - this guide
   * - ``runs/README.rst``
     - the table of runs and a record of each run that decided something
   * - ``tools/README.rst``
     - the tools that run each step, and their versions
