Bench order after a core reset
==============================

A bench run may name several tests, which run in turn with a core reset between them.
``+test=holds,failed_senders`` failed at commit ``9deb4de``, while each test passed alone and ``failed_senders`` passed ahead of ``aborts``:

.. code-block:: text

   [17401] holds,failed_senders: core reset before test failed_senders
   [17909] holds,failed_senders: eight senders stop at their cap in the full set
   ERROR cycle 17926: directed case left the specified behaviour: sender cap decision depends on when slot 336's bytes are subtracted
   ERROR cycle 17927: directed case left the specified behaviour: sender cap decision depends on when slot 1345's bytes are subtracted

The sign-off runs hid this, because ``failed_senders`` ran first in its entry.

Cause
-----

The block was not at fault.
Two faults of the bench and one of the reference model showed only behind another test.

* The core reset clears the block and the model, but the bench kept its own state across it: the model's exact-prediction mode, the packet source's settings, the latency statistics and the watchdog's start.
  ``holds`` ends with exact prediction on, so ``failed_senders`` ran with it, although it was written and run without it.
  Other tests left the packet source with one sender or a slot pattern, which starved ``workload``, and ``one_message`` judged its finish by the absolute cycle and the run's completion count.
* In exact prediction, the model called the sender-cap decision open whenever it differed with and without the event's accepted bytes.
  The specification settles it (*Malabor-GS specification*, section *Sender entry*): the test compares the sender's outstanding bytes as the older events left them, before the event's own allowance, accepted bytes and grant.
  With ``SENDER_CAP`` at 4,096 bytes, the opening packets of ``failed_senders`` fell exactly in that case.
  The block's sender unit compares the outstanding bytes before the event's change, as specified.
* The model accepted a refill choice only where 32, 64 and 128 classes give the same one, so a directed abort case failed after ``backpressure`` had drawn other slots.
* ``test=resets`` sends a header outside the packet source right after a reset, which leaves a message of sender 5 open.
  The source could later open a message on that slot, or one of sender 5 that then waited forever behind the open message's entry in the active set.
  This also failed with ``test=resets`` alone at seed 9, and behind ``errors``.

Fix
---

* Before each test after the first, the bench now sets the state that it has at the start of a run: exact prediction off, a new packet source with its default settings, empty latency statistics, and the watchdog counting from the test's start, since a run of every test is longer than the watchdog's 400,000 cycles.
  Only what the block keeps through its core reset can then differ from a run in which the test comes first.
* ``one_message`` measures its time limit and completion count from its own start.
* The model's cap test uses the outstanding bytes less the event's allowance and plus its accepted bytes, and notes no ambiguity.
* The bench gives the model the block's class count, 64, so the model predicts the refill choice at 64 classes.
  A build at another class count is not simulated.
* The packet source keeps off the slot and the sender of a message that a test opens outside it.
* ``failed_senders`` now runs with exact prediction, so every grant, rank and hold decision of the test is checked.
  The model with the cap test taken before the accepted bytes but after the allowance fails it at cycle 284, so the test tells that reading of the cap apart from the specified one.
  The reading that takes the cap after the accepted bytes and the allowance gives the same decisions in this test, and still passes.

Order checks
------------

``make bench-pairs`` runs every ordered pair of the 14 tests as one run, 182 runs in all.

.. list-table::
   :header-rows: 1

   * - Bench
     - Pairs passing
     - Failures by first error
   * - Commit ``9deb4de``
     - 146 of 182
     - 13 ``one_message`` (not finished), 8 ``failed_senders`` (sender cap called open), 5 ``workload`` (mismatched grant), 5 ``workload`` (too few messages open), 4 ``backpressure`` (``hdr_ready`` never fell), 1 ``aborts`` (refill choice open)
   * - Commit ``e9c9258``
     - 182 of 182
     - none

The bench's last run, ``+test=errors,holds,failed_senders,races,latency,abort_resets,aborts,resets,one_message,forwarding,list_queue,backpressure,one_sender,errors``, runs every directed test behind a core reset and behind another predecessor than in the other runs.
``errors`` now runs behind ``holds``, because the bench may have only twelve runs, and alone as the first test of the last run.
``make bench`` at commit ``1e774f1`` passed every run.
The last run took 6.0 s and every run together 13.9 s on a loaded machine.

``test=resets`` passed at seeds 1 to 12 after the fix, and failed at seed 9 before it.

Not checked
-----------

* Orders of three or more tests, other than the bench's last run.
* Seeds other than 1 for the pairs.
