Release 1.0.1 run
=================

Release 1.0.1 changes the testbench and the reference model, the README's picture and the documents, and adds two measurements.
No input of either database changed, so both databases are those of release 1.0.
This run rebuilt them from a clean clone of commit ``2809bfc`` beside the project's lock, with an empty ``build/``, and signed off both with the new bench:

.. code-block:: text

   git clone <project> release && cd release && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--record
   make release

``make signoff`` ran from 16:46 to 18:00 and ``make release`` from 18:01 to 18:56.
Commits after ``2809bfc`` change only documents, records and the README's picture rule, none of them an input of either database.

Same databases
--------------

The DEF of each database is the same file as in the release 1.0 run, byte for byte:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 of the DEF, release 1.0 and 1.0.1
   * - Frozen, ``build/pnr/6_final.def``
     - ``8ee3a20036e7ec42513bce01f40e263fbdafef7b1f964bf400a7c96427742c81``
   * - ECO, ``build/eco/7_eco.def``
     - ``386e63cc661a458d95d2c69474fc7ab4f0844067334323c938adddf19f39b35f``

The routed netlist of the frozen database is the same file too, and the run wrote the same figures to ``runs/signoff.csv``, which therefore did not change.
Every figure of the README and of the release 1.0 record stands.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 642 s
   PASS  coverage     3 of 3 items passed, 1067 s
   PASS  gatesim      24 of 24 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1915 s
           note: survivor 99 (control): rtl/flow_state.v:543: u_flow.key_high_open stuck at 1
   SIGNOFF PASS malabor_gs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   eco_changes: share of the frozen instances (%)           3.105
   PASS  frozen       5 of 5 items passed, 183 s
   PASS  gatesim      24 of 24 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1725 s
   SIGNOFF PASS malabor_gs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed

The bench check ran the twelve runs of the new bench, with the run of every directed test last, and the gate-level check ran each of them on both netlists from three random starts and from all ones.
The gate-level check took 1,519 s on the frozen database, against 1,323 s in the release 1.0 run, because of the longer last run.
Mutants are 30 of 30 over all modules and 19 of 20 in control logic on both databases, and coverage is 99.6% of lines and 99.1% of branches, as before.

Release bars
------------

``make release`` ran the sign-off command with ``--release`` on both databases, and each run compared its figures with ``runs/signoff.csv``.
Nothing was listed as pending, and both reports give ``release`` as true.

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS malabor_gs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 134 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS malabor_gs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Views and measurements
----------------------

On the same build, ``make handoff handoff-figures`` (with make's ``-o`` on the databases, netlists, GDS and synthesized netlist, as in the release 1.0 run) rebuilt the views of both databases, and all 22 of their self-checks passed.
The figures that it writes into the integration notes were the same as before, apart from the dates and commit of the run.
The Liberty views are the same files as those of release 1.0, and the SPEF files differ only in their date line.

``make clock-offset`` on these views gave the same budget as the run recorded in *Offset between the clock pins*, to the last digit:

.. code-block:: text

   budget frozen late 127.1 limited by clk to axi_clk hold at FF (127.176), build/pnr/6_final.odb at commit 2809bfc
   budget frozen early 28.1 limited by axi_clk to clk hold at FF (28.174), build/pnr/6_final.odb at commit 2809bfc
   budget eco late 128.6 limited by clk to axi_clk hold at FF (128.639), build/eco/7_eco.odb at commit 2809bfc
   budget eco early 15.8 limited by axi_clk to clk hold at FF (15.813), build/eco/7_eco.odb at commit 2809bfc
   clock_offset: PASS

``make census`` on this build gave the same tables as the run recorded in *Layout census of release 1.0*, apart from the paths of its inputs.

``make routed_picture`` drew the README's picture from the frozen database of this run with the same pixels as the picture drawn from the release 1.0 build.
