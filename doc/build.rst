Malabor-GS build guide
======================

The repository builds the sign-off levels of Malabor-GS from its own checkout and the tools installed on the machine, and ``make`` drives every step.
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

The repository builds the three databases that chip integration can take, each as a level with a folder of scripts and a build folder of its own.
All three hold the same function, the block with the ``UNSCHEDULED`` counter and ``ID`` 0x4D475302 as ``rtl/`` gives it, and each is implemented anew from synthesis on.
A make variable names each build folder, so you can point a level's output elsewhere, for example ``make kit2-final KIT2_DIR=/scratch/kit2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Scripts
     - Build folder (variable)
     - Database
   * - ``malabor_gs_kit2_eco1``, the block at 830 MHz on the updated kit
     - ``kit2/``, ``kit2_eco1/`` and the ``flow/`` scripts
     - ``build/kit_update/`` (``KIT_UPDATE_DIR``) and ``build/kit2/`` (``KIT2_DIR``) with ``platform/``, ``synth/`` and ``pnr/``
     - ``build/kit2/pnr/6_final``
   * - ``malabor_gs_900``, the block at 900 MHz
     - ``grade900/``, with the ``kit2/`` and ``flow/`` scripts
     - ``build/grade900/`` (``G900_DIR``) with ``src/``, ``synth/`` and ``pnr/``
     - ``build/grade900/pnr/6_final``
   * - ``malabor_gs_900_2to1``, the grade's netlist laid out in a 2:1 outline
     - ``outline2to1/``, with the ``kit2/`` and ``flow/`` scripts
     - ``build/outline2to1/`` (``O21_DIR``) with ``pnr/``, reading the grade's ``src/`` and ``synth/``
     - ``build/outline2to1/pnr/6_final``

The databases of releases 1.0 to 1.3 are rebuilt at commit ``19f0a19``, whose ``make signoff`` builds them from their own sources and compares each DEF file with its release sum: the frozen design ``malabor_gs`` (``flow/``), its kit-update ECO ``malabor_gs_eco`` (``eco/eco.mk`` and the ECO scripts in ``eco/``), ``malabor_gs_kit2`` (``kit2/``), and ``malabor_gs_kit2_eco1`` of release 1.2, the counter as a functional ECO on ``malabor_gs_kit2`` (``kit2_eco1/counter_eco.mk``, ``kit2_eco1/counter_eco.toml``, the ECO scripts in ``kit2_eco1/`` and the patches in ``eco/``).
Those make files, configurations, patches and scripts stay in this tree, outside the build and CI, and run only at that commit, where ``rtl/`` is the frozen design without the counter.
The other folders under ``build/`` hold the testbench (``bench/``), the equivalence runs (``eq/``), the own checks of each level (``checks_kit2_eco1/``, ``checks_g900/``, ``checks_o21/``), the hand-off views (``handoff/``), the clock offset runs (``clock_offset/``), the Murphi models (``murphi/``), the formal proof (``formal/``), and the sign-off reports (``signoff/`` and ``signoff_release/``).

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the test command: sign-off of the sources (lock, design, bench, coverage, mutants), every ordered pair of the first 14 tests, and for each level placement, the floorplan check, equivalence of the placed netlist with the sources and the early sign-off of the placement
   * - ``make check``
     - the sign-off command's checks of the sources (``CHECKS``, by default lock, design, bench, coverage and mutants) under the configuration of ``malabor_gs_kit2_eco1``
   * - ``make bench``
     - every testbench run in Verilator
   * - ``make bench-pairs``
     - every ordered pair of the 14 tests that the locked bench make file names, as one run behind a core reset, 182 runs
   * - ``make bench-classes``
     - the rank-7 runs and ``test=last_grants`` on copies of the top level whose default is 32 and 128 classes, under ``build/bench32/`` and ``build/bench128/``
   * - ``make bench-four-state``
     - a short run of the testbench in the four-state simulator
   * - ``make kit-update``
     - the updated kit, derived from the installed one into ``build/kit_update/``
   * - ``make kit2-platform``
     - the platform folder of the updated kit, which holds its Liberty, cell abstracts and RC files in the installed kit's structure
   * - ``make kit2-synth``, ``make kit2-floorplan``, ``make kit2-place``, ``make kit2-cts``, ``make kit2-route``, ``make kit2-final``, ``make kit2-gds``
     - the stages of ``malabor_gs_kit2_eco1`` into ``build/kit2/``, from synthesis to the GDS
   * - ``make kit2-check-floorplan``, ``make kit2-eco1-early``, ``make kit2-eco1-equivalence``, ``make kit2-eco1-function``
     - its floorplan and scan check on the placement, the early sign-off of the placement, the proof that the placed netlist equals the sources, and the lock, design and bench checks
   * - ``make kit2-eco1-signoff``, ``make kit2-eco1-checks``, ``make kit2-eco1-check-floorplan``, ``make kit2-eco1-lef-check``, ``make kit2-eco1-clock-offset``, ``make kit2-eco1-handoff``, ``make kit2-eco1-handoff-figures``
     - its sign-off, own checks, floorplan and scan check on the routed layout, the comparison of its hand-off LEF with release 1.0's pins and outline, its clock pin offset budget, its hand-off views and the integration notes' figures
   * - ``make kit2-eco1-routed-picture``
     - its picture, ``runs/malabor_gs_kit2_eco1_routed.png``
   * - ``make g900-src``, ``make g900-function``
     - the 900 MHz grade's copy of the sources in ``build/grade900/src/`` with the grade's functional constraints, and the lock, design and bench checks on it with the bench at 1.1111 ns
   * - ``make g900-synth``, ``make g900-place``, ``make g900-cts``, ``make g900-route``, ``make g900-final``, ``make g900-gds``
     - the grade's stages into ``build/grade900/``, from synthesis of that copy to the GDS, with the floorplan and power grid scripts of ``flow/`` and the stage scripts of ``kit2/`` under the grade's settings
   * - ``make g900-signoff``, ``make g900-early``, ``make g900-equivalence``
     - the grade's sign-off, the early sign-off of its placement, and the proof that its placed netlist equals its sources
   * - ``make g900-checks``, ``make g900-check-floorplan``, ``make g900-lef-check``, ``make g900-clock-offset``, ``make g900-handoff``, ``make g900-handoff-figures``
     - the own checks, the floorplan and scan check with the cap of 52.0% of the core (``G900_CHECK_DEF`` names the layout, the placement by default), the LEF check, the clock pin offset budget, the hand-off views and the integration notes' figures of the grade
   * - ``make g900-routed-picture``
     - the grade's picture, ``runs/malabor_gs_900_routed.png``
   * - ``make o21-floorplan``, ``make o21-place``, ``make o21-cts``, ``make o21-route``, ``make o21-final``, ``make o21-gds``
     - the 2:1 derivative's stages into ``build/outline2to1/``, from the grade's synthesized netlist to the GDS, with its own floorplan script, the power grid script of ``flow/`` and the stage scripts of ``kit2/`` under the grade's and the derivative's settings (``O21_TRIAL`` names a trial's settings)
   * - ``make o21-place-report``
     - the placement report by region: congestion, slack, power, IR, repair buffers and each region's density (``O21_REPORT_DB`` and ``O21_REPORT_REGIONS`` name another placement and its regions)
   * - ``make o21-signoff``, ``make o21-early``, ``make o21-equivalence``
     - the derivative's sign-off, the early sign-off of its placement, and the proof that its placed netlist equals the grade's sources
   * - ``make o21-checks``, ``make o21-check-floorplan``, ``make o21-check-floorplan-bad``, ``make o21-limits``
     - the own checks, the floorplan and scan check of the 2:1 outline with the cap of 52.0% of the core, the six bad copies that it must fail, and the slew check of every cell pin against its own Liberty limit at SS
   * - ``make o21-handoff``, ``make o21-pin-plan``, ``make o21-lef-check``, ``make o21-lef-check-moved``, ``make o21-clock-offset``, ``make o21-handoff-figures``
     - the derivative's hand-off views, the pin plan written from its floorplan, the LEF check against that plan and the moved pin that it must fail, the clock pin offset budget, and the integration notes' figures
   * - ``make o21-routed-picture``
     - the derivative's picture, ``runs/malabor_gs_900_2to1_routed.png``
   * - ``make signoff``
     - the three levels from the sources to the GDS, the sign-off command on each, and the own checks on each
   * - ``make signoff SIGNOFF_FLAGS=--record``, then ``make release``
     - the sign-off that writes the figures to ``runs/signoff.csv``, then the release bars of the three levels, which compare with them
   * - ``make handoff``
     - the hand-off views of the three databases in ``build/handoff/kit2_eco1/``, ``build/handoff/g900/`` and ``build/handoff/o21/``
   * - ``make model``, ``make model-without-fixes``
     - the Murphi models, outside CI
   * - ``make proof-key-high``
     - the formal proof about the one surviving control mutant of release 1.0, outside CI

Make rebuilds a database first when any of its sources is newer.
The own checks read the build as it stands and rebuild nothing, so ``make signoff`` runs the checks after its own rebuild.

Cores
-----

The clock tree, routing and final stages are pinned to ``PNR_CORES`` (by default 7 to 14), and the clock tree and routing run on eight threads.
The timer sessions of the clock offset budget are pinned to ``OFFSET_CORES`` (0 to 3).
Set these variables to fit the cores that you have, for example ``make kit2-gds PNR_CORES=0-7`` beside ``make g900-gds`` on a machine with 15 cores.

Rebuilding every result
-----------------------

Every result is rebuilt from a clean checkout with an empty ``build/``:

.. code-block:: text

   git clone <project> release && cd release
   make signoff SIGNOFF_FLAGS=--record
   make release
   make handoff

``make signoff`` builds the three levels in turn, and runs the sign-off command and the own checks on each.
Every step runs even when an earlier one failed, so that one run shows every miss.
``make release`` then runs the release bars on the same build.
In the listed mark's record run, with three levels, ``make signoff`` took 2 hours 11 minutes from a clean clone while other jobs used the machine (record *List engine rate under evictions*).

``make handoff`` writes the views of every database, and ``make kit2-eco1-clock-offset``, ``make g900-clock-offset`` and ``make o21-clock-offset`` their clock pin offset budgets.

Continuous integration
----------------------

CI runs ``.ci/run`` on every landing.
The script installs ``make``, ``python3``, ``g++`` and ``gzip`` and then runs ``make ci``, which you can run yourself.
``make ci`` runs these targets in turn, each even when an earlier one failed, and fails when any has failed:

.. code-block:: text

   check bench-pairs
   kit2-place kit2-check-floorplan kit2-eco1-equivalence kit2-eco1-early
   g900-place g900-check-floorplan g900-equivalence g900-early
   o21-place o21-check-floorplan o21-equivalence o21-early

It ends with the count of the targets that passed and failed.
Each level's steps synthesize and place it, check its floorplan, prove its placed netlist equal to its sources and run the early sign-off on its placement.
The derivative's steps start from the grade's netlist, with its own floorplan and the floorplan check's 2:1 rules.
``make bench-pairs`` leaves out the tests that the locked bench make file does not name (``unscheduled`` and the scheduling runs), which ``check`` runs in the sign-off command's bench.
A rehearsal of ``.ci/run`` on a fresh clone of commit ``9e6f109``, with an empty ``HOME`` and pinned to four cores while a sign-off run used other cores, passed all 14 targets in 15 minutes 32 seconds.
CI does not run the grade's bench at 1.1111 ns, because the grade changes no RTL, and the grade's whole sign-off runs it.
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
