List engine rate under evictions
================================

This record gives how the header rate under streams of evictions was found short, mended and carried into the three databases that chip integration can take.
Three messages of their own senders that displaced each other in turn at rank 7, each packet lowering its message's key just below the member that entered before it, held ``hdr_ready`` low in more than half the cycles, with ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` at 0.
The requirements ask for one event in per cycle, losing at most one cycle per bank conflict, which is at least 0.815 events a cycle for 676 Mpps at 830 MHz.

Cause and mend
--------------

Every eviction queued two list operations, an unlink of the entering message and an insert of the displaced one, and the list engine runs one operation at a time, from one cycle for an insert to five for an unlink from the middle of a list.
E1 holds events while fewer than 12 queue places are free, so the queue filled within a few events.
The take-back of the newest queued insert (record *Repair of four scheduling faults*) removed both operations only when the same two messages alternated.

Commit ``414e6f4`` keeps a message that enters the set from its class list in that list while its key keeps the class, with a listed mark on its entry in the set.
A listed member is unlinked only when its own event moves its key to another class or takes it out of the set, and a displaced listed member is pending again at its old place with no insert.
The class compare works on the key before the event and the ranking key at E4, over the bits from the mantissa below the leading one upward, and adds eight flops and the compare to the grant unit.
The refill search needed no change, since it already passes over every slot whose sender is in the set, and a refill that names a member just after it entered is stale at E4.
An eviction between messages that keep their classes now queues nothing.

Review
------

The rule had a review of its own before its RTL, by a reviewer who read the requirements, the specification, the interface and the rule (*Malabor-GS design review*, section Listed mark review).
The first form of the rule also took out the take-back, and the review showed that two messages that change class at every event would then fall to 0.33 to 0.5 events a cycle (DR-36), so the take-back stays.
The review also showed that a compare that read the class of key 0 as that of key 1 would leave a message listed after its last grant (DR-34). The RTL's compare never matches a ranking key of zero, and ``test=listed_last_grant`` covers the case.
Class changes still cost an unlink and an insert, and below 2,048 bytes at 64 classes a message changes class every one to four packets (DR-35), which stays open.

Tests
-----

``test=rank7_rotation`` and ``test=rank7_pairs`` now require 0.815 events per offered cycle, with ``hdr_ready`` low only in stall and internal-event cycles, and ``test=rank7_turns`` adds the three cases in which the fault was seen.
All three run with the sign-off runs.
They were written apart from the RTL, from the fault's description, and run on the RTL before the mend (commit ``b4bf136``) and after it (``d3d9f55``), both times with every grant matching the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the listed mark, events a cycle
     - With it
   * - ``rank7_turns``, three messages of 1,000,000 to 1,000,064 bytes
     - 0.438 (3,465 of 6,165 offered cycles low)
     - 1.000
   * - ``rank7_turns``, four messages of 1,001,000 to 1,001,096 bytes
     - 0.334
     - 1.000
   * - ``rank7_turns``, three messages at a class's tail behind three more
     - 0.250
     - 1.000
   * - ``rank7_rotation``, three, four and five messages
     - 0.438, 0.334, 0.334
     - 1.000, 1.000, 1.000
   * - ``rank7_pairs``, two interleaved pairs
     - 0.438
     - 1.000
   * - ``rank7_small_keys``, 28 groups of three fresh messages from 1,472 bytes down (known miss)
     - not run
     - 0.750

With the class count at 128, from a copy of the RTL whose top level defaults to it, the messages of ``rank7_rotation`` and ``rank7_turns`` change class together once in 1,024 segments, and those runs fail on one or two cycles with ``hdr_ready`` low at 0.999 to 1.000 events a cycle.

The first sign-off of ``malabor_gs_kit2_eco1`` with the listed mark, in the build folder without ``--record``, drew a mutant that survived: the enable of the tail's previous-slot register of class 40 held at 1.
``test=list_queue`` unlinked the heads and tails of every class through refills, which no longer unlink anything, so its class sweep now aborts the refilled head and tail of each class.
The mutant then fails the run, and the same mutation fails it in 47 of the 48 classes that keys reach (class 1 holds no key at 64 classes).

Layout
------

The three levels were built anew from ``414e6f4`` with the stage scripts and settings of the repair of four scheduling faults, in ``build/kit2/``, ``build/grade900/`` and ``build/outline2to1/``.
The figures below are the flows' own, from the final stage, and the cell area is the sum over the final DEF without taps and fillers.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Cells (um2)
     - Cells and taps, share of core
   * - ``malabor_gs_kit2_eco1``
     - +45.0
     - +13.7
     - 652
     - 6,455.1
     - 51.5%
   * - ``malabor_gs_900``
     - +14.7
     - +11.2
     - 2,291
     - 6,648.3
     - 51.9%
   * - ``malabor_gs_900_2to1``
     - +33.7
     - +12.6
     - 1,561
     - 6,480.7
     - 51.9%

The grade's worst path is still the sender's cap test, from ``u_flow.e4_start_delta[0]`` to ``u_sender.s4_hold_low``, which the listed mark does not touch.
The sign-off of ``malabor_gs_kit2_eco1`` from the build folder passed every check but ``record``, with +45.5 ps of setup at SS, +13.9 ps of hold at FF, 6,455.1 um2 and 13.97 mW of cells, against 14.14 mW before the listed mark, since the workload now queues fewer list operations.

Record run
----------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit ``9e6f109`` with an empty ``build/``, from 14:14 to 16:25 (2 hours 11 minutes, with other jobs on the machine).
Each level's DEF equalled the one built in the working build folder from the same sources.

.. code-block:: text

   SIGNOFF PASS malabor_gs_kit2_eco1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malabor_gs_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malabor_gs_900_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 4 passed, 0 failed
   bound g900 axi_clk late by 114.3 ps, at least 82.0 ps, PASS
   limits: PASS, 179019 pins within their limit at the slow corner, least margin rebuffer5536/Y 228.7 ps (at most 320.0)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_kit2_eco1``
     - ``malabor_gs_900``
     - ``malabor_gs_900_2to1``
   * - setup at SS (ps), before the listed mark
     - +38.5
     - +29.4
     - +35.0
   * - setup at SS (ps), with it
     - +45.5
     - +14.6
     - +34.6
   * - hold at FF (ps), before and with it
     - +15.2, +13.9
     - +11.8, +8.7
     - +10.8, +12.2
   * - cells (um2), before and with it
     - 6,459.9, 6,455.1
     - 6,605.2, 6,648.3
     - 6,447.0, 6,480.7
   * - cell power (mW), before and with it
     - 14.14, 13.97
     - 15.26, 15.25
     - 14.95, 14.88
   * - clock pin offset budget, early and late (ps)
     - 29.4, 114.6
     - 68.3, 114.3
     - 44.2, 102.5
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The grade's setup fell by 14.8 ps on the sender's cap test, a path that the listed mark does not touch, and its hold at FF, at the header input, sits 0.7 ps above its goal of +8.0 ps.
The grade and the derivative were not tried with other settings, since both pass.
``make release`` did not run.
