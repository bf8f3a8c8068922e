Last-grant and crossing rate runs
=================================

This record gives how the two cases in which the list engine misses the header rate were put into the sign-off runs, why the design was not changed, and what the sign-off then gave.
The requirements ask for one event in per cycle, losing at most one cycle per bank conflict, which is at least 0.815 events a cycle for 676 Mpps at 830 MHz, at every class count.
Until this run the sign-off runs left out both cases, which the design review had named (DR-42 and DR-46), so every level read ``SIGNOFF PASS`` although the rate was known to be missed there.

Cause
-----

The list engine runs one operation at a time, an insert in one cycle and an unlink in one to five, and E1 holds once fewer than 12 of the 32 queue entries are free.
A pending message that takes its last grant queues an unlink, and so does a message at rank 7 whose key crosses a class boundary, which also queues an insert at its next displacement.
Where such events come faster than the engine runs their operations, for longer than the 20 free entries absorb, E1 holds with no bank conflict or internal event to count.
An unlink from the middle of a class reads the slot's word and then reads and writes each neighbour's, and a link word is written whole, so where both neighbours lie in one link bank that bank must serve four accesses for the unlink.

Tests
-----

Both runs were written apart from the RTL, from the specification and the requirements, and share one bench entry, ``+test=last_grants,rank7_crossings``, because the bench has its limit of twelve entries. The entries ``+test=holds,errors`` and ``+test=failed_senders,aborts`` were joined to make room.
Each stream fails when ``hdr_ready`` is low in more offered cycles than ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` rise, or runs below 0.815 events per offered cycle, and every grant is checked against the model.

* ``test=last_grants``: 100 pending messages of 8,000 bytes behind eight members take their last grants in one round, at one header a cycle and at 815 in 1,000; the same with lengths of 8,000 + 32 *u* bytes; and 100 last grants that unlink from the middle of class 0, whose neighbours all lie in link bank 0.
* ``test=rank7_crossings``: 16, 24 and 32 near-equal messages on slots of link bank 5 take turns at rank 7 behind seven members, with a single-packet filler on another bank between every two, and cross one class boundary in the same round.

On a scratch copy of the RTL whose list queue has 256 entries, not committed, both runs pass at 1.000 events per offered cycle, with ``hdr_ready`` low only in the cycles of counted internal events.
The figures are the same at 32, 64 and 128 classes (``make bench-classes``).

.. list-table::
   :header-rows: 1

   * - Stream
     - Offered cycles
     - ``hdr_ready`` low
     - Longest run low
     - Events per offered cycle
   * - last grants of 100 messages in one round, one header a cycle
     - 6,363
     - 63
     - 9
     - 0.990
   * - the same, 815 headers in 1,000 cycles
     - 6,352
     - 52
     - 9
     - 0.992
   * - lengths of 8,000 + 32 *u* bytes, one header a cycle (4 internal events)
     - 6,414
     - 91
     - 14
     - 0.986
   * - the same, 815 headers in 1,000 cycles (4 internal events)
     - 6,399
     - 76
     - 18
     - 0.988
   * - 100 middle unlinks with neighbours in link bank 0
     - 388
     - 288
     - 24
     - 0.258
   * - 16 messages of link bank 5 crossing in one round
     - 137
     - 9
     - 9
     - 0.934
   * - 24 such messages
     - 233
     - 41
     - 16
     - 0.824
   * - 32 such messages
     - 329
     - 73
     - 16
     - 0.778

No stream counted a stall.

Review and decision
-------------------

Before any change to the engine, the rate was reviewed (*Malabor-GS design review*, section Rate review of the list engine).
By the review's cycle model, no engine on the eight single-port link banks holds a burst of unlinks whose neighbours share a bank (DR-47), an engine that starts one operation a cycle still loses cycles in both cases (DR-48), and lazy unlinks mend the last grants but not the crossings (DR-49).
Only a class word of each slot, written by the slot's own events, with a refill search that reads the eight banks at once, lost no cycle in any modelled case (DR-50).
That structure has no doubly linked lists, head and tail registers or occupancy bitmap, which the requirements describe, and no insertion order within a class, which the interface gives, so it was not built, and the sources, constraints and flows stay those of commit ``b062dda``.
``tb/pending`` lists the rate entry on the RTL and on the netlists, and the coverage and mutant checks, which need every run to pass and so cannot judge.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``3f5c746`` with an empty ``build/`` ran from 07:28 to 10:38 (3 h 10 min, on 12 cores shared for a while with a rehearsal of CI).
Each level ended as below, and every own check, the floorplan, LEF and clock-offset checks and the derivative's limits passed:

.. code-block:: text

   SIGNOFF OPEN malabor_gs_kit2_eco1 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN malabor_gs_900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN malabor_gs_900_2to1 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail run/test=last_grants,rank7_crossings: BENCH FAIL hdr_ready low in 63 cycles with a header offered while 100 messages take their last grants in last_grants_round, 63 of them beyond 0 stall and 0 internal-event cycles

The bench entry fails on the RTL and on the synthesized and final netlists from all four starts, and the other 11 entries pass on all three.
Each DEF equals that of the record run of commit ``b062dda``, SHA-256 ``d09dc09b…c706``, ``5fb0d1ab…864a`` and ``a4ebd59b…77e6``, so every layout figure is unchanged and ``runs/signoff.csv`` was written anew with the same content.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malabor_gs_kit2_eco1``
     - ``malabor_gs_900``
     - ``malabor_gs_900_2to1``
   * - Setup at SS, hold at FF
     - +48.3, +10.0 ps
     - +33.0, +15.7 ps
     - +32.1, +8.9 ps
   * - Cell area, cell power at TT
     - 6,359.5 um2, 13.35 mW
     - 6,460.1 um2, 14.61 mW
     - 6,331.1 um2, 14.15 mW
   * - Static drop, worse rail
     - 1.34%
     - 1.46%
     - 1.52%

Not checked
-----------

* Coverage and mutants on the sources with both rate runs, which the command cannot judge while a run fails. Without ``test=last_grants``, at commit ``867720c``, the same command gave 99.6% of lines, 98.6% of branches and 29 of 30 and 19 of 20 mutants.
* ``test=rank7_crossings`` for groups of 13 to 15 messages, other low slot values and tighter interleaves, and ``test=last_grants`` at seeds other than 1.
* The structure of DR-50 was modelled by the review only, and no RTL of it exists.
