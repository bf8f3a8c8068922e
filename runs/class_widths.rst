Classes of at least 1,024 bytes
===============================

This record gives how the header rate was found short where messages change class at rank 7, how the class rule and the list queue were changed, and how the change was carried into the three databases that chip integration can take.
The listed mark (record *List engine rate under evictions*) left a class change costing the list engine an unlink and an insert.
Below 2,048 bytes at 64 classes (4,096 at 128, 1,024 at 32) a message of 128-byte packets changed class every one to four events, and near-equal messages crossed a class boundary within a few events of each other at any key.
The requirements ask for one event in per cycle, losing at most one cycle per bank conflict, which is at least 0.815 events a cycle for 676 Mpps at 830 MHz, and a rate that does not depend on the class count.

Cause and mend
--------------

A class change queues an unlink at the event and an insert when the message is displaced, and the engine runs one operation at a time, an insert in one cycle and an unlink in one to five.
E1 holds while fewer than 12 of the 16 queue entries are free, so only four entries took up a backlog.
Three messages in turn from 1,472 bytes down at 64 classes changed class often enough to hold E1 in more than a quarter of the cycles, and 12 near-equal messages crossing a boundary together filled the queue for a few cycles at each boundary.

Commit ``d539503`` changes the class rule and the queue:

* Keys below 2^(13 + *M*) bytes fall into linear classes of 1,024 bytes and larger keys into 2^*M* classes per power of two, so no class is narrower than 1,024 bytes and a message of 128-byte packets keeps its class for at least eight of its events. 19, 36 and 68 classes are used at 32, 64 and 128, and only these have head and tail registers.
* Every class is formed from the key plus 128 bytes times ``slot[2:0]``, in the list queue, the refill confirmation and the listed mark's compare, so near-equal messages on different slots cross a boundary in eight different rounds.
* The list queue has 32 entries behind the same hold at 12 free entries, so 20 operations of backlog fit.

The first layout of that commit read 14.44 mW of cell power at TT on ``malabor_gs_kit2_eco1``, over its goal of 14.2 mW, because the 16 new entries clocked 448 more flops in every cycle behind enable muxes.
Commit ``c72ac78`` puts each queue entry behind its own clock gate, and the level then read 13.35 mW.

Review
------

The change had two rounds of review before its RTL (*Malabor-GS design review*, section Class width review).
The first plan, one class for every key below 2^(10 + *M*) bytes, used 27 classes at the 64 setting and 15 at 32, below the 32 that the requirements accept (DR-40), and by the reviewer's cycle model still lost cycles where 14 or more near-equal messages crossed a boundary together (DR-39).
The second plan, the linear classes, lost cycles from 13 such senders up by the second reviewer's model (DR-42), who gave the bias by ``slot[2:0]``. By that model 13 to 24 senders on random slots then lose nothing.
More than 12 messages whose slots share their low three bits, crossing together, and a few dozen messages that take their last grants together, still lose cycles by the reviewers' models (DR-42, DR-46), and no bench run drives them.

Tests
-----

``test=rank7_small_keys`` now runs with the sign-off runs and requires what ``test=rank7_turns`` requires.
``test=rank7_small_turns`` (three messages in turn at small keys, 28 groups behind seven members) and ``test=rank7_incast`` (twelve senders, each with two near-equal messages of about 20,000 bytes, one segment each in turn) were written apart from the RTL from the fault's description, and ``test=rank7_incast_wide`` runs the incast with 24 senders.
Each requires at least 0.815 events per offered cycle, ``hdr_ready`` low only in stall and internal-event cycles, and every grant as the model predicts.
``make bench-classes`` runs the rank-7 runs on copies of the RTL whose top level defaults to 32 and 128 classes.

The figures before the change come from the RTL of commit ``0e67561`` with the new runs and its own class rule, and those after it from the RTL with the class rule (``make bench`` at 64 classes and ``make bench-classes`` at 32 and 128, on the tests of ``4a3446d`` and ``8695524``).
After the change every case runs at 1.000 events per offered cycle (830.0 Mpps) at 32, 64 and 128 classes, with ``hdr_ready`` never low and ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, 32 classes
     - Before, 64 classes
     - Before, 128 classes
   * - ``rank7_small_turns``, 28 groups of three messages in turn from 1,472 bytes down
     - 0.834, 218 cycles low
     - 0.724 (600.6 Mpps), 417 of 1,509 offered cycles low
     - 0.582, 784 of 1,876 low
   * - ``rank7_small_keys``, supply of 28 groups of three fresh messages
     - 0.925, 82 low
     - 0.750, 336 of 1,344 low
     - 0.531
   * - ``rank7_small_keys``, keys from 1,936 down to 976 bytes
     - not recorded
     - 0.960, 1 of 25 low
     - 0.960
   * - ``rank7_incast``, twelve senders, two messages of about 20,000 bytes each
     - 0.990, 37 low
     - 0.978, 85 of 3,853 low
     - 0.959, 161 low
   * - ``rank7_incast_wide``, 24 senders
     - not run
     - 0.969, 240 of 7,776 low
     - not run
   * - ``rank7_turns``, three, four and three at a class's tail, near 1,000,000 bytes
     - 1.000
     - 1.000
     - 1.000, 0.999 and 0.999, with 1, 5 and 2 cycles low
   * - ``rank7_rotation``, three, four and five messages
     - 1.000
     - 1.000
     - 1.000, 1 cycle low

``rank7_incast_wide`` was run on the older RTL with a scratch copy of the model set to that RTL's class rule, since with the new rule the model predicts other refills there.
Every other run before the change matched every grant of the model.

Layouts
-------

The three levels were built anew from the same stages and settings.
Slack and area are the flows' own, at the slow corner for setup and the fast corner for hold, and the area counts cells without taps.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``malabor_gs_kit2_eco1``
     - ``malabor_gs_900``
     - ``malabor_gs_900_2to1``
   * - Trial of the first plan, one class below 2,048 bytes, ``malabor_gs_kit2`` alone, uncommitted sources in a working copy
     - +44.1 ps, +10.7 ps, 6,197.1 um2
     - not run
     - not run
   * - Commit ``d539503``
     - +22.2 ps, +10.6 ps, 6,383.9 um2, and 14.44 mW by the sign-off command, over the goal
     - +14.6 ps, +13.4 ps, 6,533.3 um2
     - +39.2 ps, +9.5 ps, 6,389.6 um2
   * - Commit ``c72ac78``, queue entries gated
     - +42.0 ps, +13.2 ps, 6,296.6 um2, 13.35 mW
     - +32.5 ps, +16.2 ps, 6,460.1 um2, 14.61 mW
     - +31.9 ps, +13.6 ps, 6,331.1 um2, 14.15 mW
   * - Commit ``847188d``, offset budget in the constraints
     - +49.9 ps, +11.6 ps, 6,359.5 um2
     - as above
     - as above

The power figures come from the sign-off command's power check run alone on each layout.
A run of the sign-off command's timing, layout, decks and goals groups on commit ``d539503`` of ``malabor_gs_kit2_eco1`` passed every timing, layout and deck check and failed its goals, on the power and on the bench figures that a partial run does not measure. Its worst setup path at SS, +22.3 ps, ran from ``u_flow.e4_near1`` to ``u_sender.over_limit``, which the change does not touch.
The path through the bias adder into the refill's class check, from ``u_flow.e3_near2`` to ``u_flow.e4_class_low``, was the derivative's worst at +39.2 ps in the flow.

The first whole sign-off, from a clean clone of commit ``20dc34a``, gave ``SIGNOFF PASS`` on ``malabor_gs_kit2_eco1``, but its clock pin offset budget failed:

.. code-block:: text

   budget kit2_eco1 late 64.4 limited by axi_clk to clk setup at SS (64.471), build/kit2/pnr/6_final.odb at commit 20dc34a
   budget kit2_eco1 early 31.7 limited by axi_clk to clk hold at FF (31.771), build/kit2/pnr/6_final.odb at commit 20dc34a
   clock_offset: FAIL, 0 cross-checks read a worst slack outside -0.0015 to 0.1015 ps, and 1 budgets are below their bounds

The worst path ran from ``u_axi.req_wdata[13]`` to ``u_regs.cfg_grant_window[1]`` through seven hold buffers, 620 ps of the 1,254 ps of data delay.
``clk`` reaches the configuration registers behind their clock gate about 180 ps after ``axi_clk`` reaches ``host_axi``, and repair padded the crossing for hold at FF with nothing to keep its setup margin above the clocks' own 36 ps.
That run was stopped, and commit ``847188d`` adds the budget to the uncertainty between the clocks in the level's functional constraints, as the grade's constraints do, after which the working build read 133.2 ps late and 49.2 ps early.


Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit ``b062dda`` with an empty ``build/``, from 19:38 to 21:40 (2 h 2 min), and gave ``SIGNOFF PASS`` on all three levels, 28 checks each.
Every own check, the floorplan checks, the LEF comparisons, the derivative's slew limits and the three clock pin offset budgets passed.
Each DEF equalled the one built from the same sources in a working build folder (SHA-256 ``d09dc09b…c706``, ``5fb0d1ab…864a`` and ``a4ebd59b…77e6``).

.. code-block:: text

   SIGNOFF PASS malabor_gs_kit2_eco1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malabor_gs_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malabor_gs_900_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   budget kit2_eco1 late 133.2 limited by clk to axi_clk hold at FF (133.215), build/kit2/pnr/6_final.odb at commit b062dda
   budget g900 late 118.9 limited by axi_clk to clk setup at SS (118.970), build/grade900/pnr/6_final.odb at commit b062dda
   budget o21 late 116.6 limited by clk to axi_clk hold at FF (116.649), build/outline2to1/pnr/6_final.odb at commit b062dda

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_kit2_eco1``
     - ``malabor_gs_900``
     - ``malabor_gs_900_2to1``
   * - Setup at SS, worst path
     - +48.3 ps, ``rst_n`` to ``u_regs.abort_value[16]`` (+45.5 before)
     - +33.0 ps, ``u_flow.e3_near2`` to ``u_flow.e4_class_low`` (+14.6)
     - +32.1 ps, ``u_flow.e4_near1`` to ``u_flow.e4_complete_new`` (+34.6)
   * - Hold at FF
     - +10.0 ps (+13.9)
     - +15.7 ps (+8.7)
     - +8.9 ps (+12.2)
   * - Clock pin offset budget, early and late
     - 49.2 and 133.2 ps (29.4 and 114.6)
     - 46.0 and 118.9 ps (68.3 and 114.3)
     - 48.0 and 116.6 ps (44.2 and 102.5)
   * - Cell area
     - 6,359.5 of 6,520 um2 (6,455.1)
     - 6,460.1 of 6,690 um2 (6,648.3)
     - 6,331.1 of 6,600 um2 (6,480.7)
   * - Cell power at TT
     - 13.35 of 14.2 mW (13.97)
     - 14.61 of 16.0 mW (15.25)
     - 14.15 of 15.5 mW (14.88)
   * - Cells placed
     - 43,147 (42,930)
     - 44,340 (45,265)
     - 42,748 (43,103)
   * - Static IR drop, VDD and VSS
     - 1.34% and 1.26%
     - 1.46% and 1.36%
     - 1.50% and 1.52%
   * - Workload rate
     - 799.9 Mpps
     - 867.3 Mpps
     - 867.3 Mpps

The figures in parentheses are those of the listed mark's record run at commit ``9e6f109``.
Bench, coverage and mutants gave the same counts on each level: all 12 runs, 99.6% of lines and 98.6% of branches, 29 of 30 mutants over all modules and 19 of 20 in control logic, and all 24 gate-level runs.
The two surviving mutants are the known ones, ``e4_refill_ok`` in ``e4_refill_stale`` and ``key_high_open``, and ``make proof-key-high`` passed again on the new RTL.
A rehearsal of ``.ci/run`` on a fresh clone of ``b062dda``, with an empty home folder and four cores, passed 14 of 14 targets in 11 min 2 s.

Not checked
-----------

* Streams in which more than 12 near-equal messages whose slots share their low three bits cross one class boundary in the same round, and streams in which a few dozen messages take their last grants together, were not run. By the reviews' models they lose cycles (DR-42 and DR-46).
* The bias was taken from the second review as given and had no review of its own, and the gating of the queue entries, a change of power and not of function, had none either.
* The biased key held at its largest value is not reached by any run.
* ``rank7_incast_wide`` before the change ran with a scratch copy of the model, and ``rank7_small_keys`` at 32 classes before the change gave only its failing case's figures.
* The Murphi models still predate the listed mark and the class rule (DR-37), and ``make release`` did not run.
