Malabor-GS verification
=======================

The top-level testbench checks ``malabor_gs`` from its ports only, against a reference model written from *Malabor-GS specification* and *Malabor-GS interface*.
It never looks inside the design, and it overrides no parameter.
You run it with ``make bench``, which builds it in Verilator under ``build/bench/`` and runs every entry of the bench's plusargs in ``design.json``, one log each.
``make bench-four-state`` runs the latency run in four states, so that an unknown value on a control output after reset is seen.
Sign-off runs the same entries on the RTL and on the netlists.
``make bench-classes`` builds the bench at 32 and 128 classes from a copy of the top level whose default is that count, under ``build/bench32/`` and ``build/bench128/``, and runs the rank-7 runs and ``test=last_grants`` there with ``+classes`` set.
It is not one of the sign-off runs.

Testbench
---------

The bench is a class (``gs_bench``) that drives the block through an interface (``gs_bench_if``).
The class writes the interface just after rising clock edges, and the top module copies every input from the interface to the design at each falling edge of ``clk``.
This is needed because Verilator does not re-evaluate a gate outside a process when class code writes its input, which left a netlist gate between two inputs at its start value.
The model is the class ``gs_model`` in ``model/gs_model_pkg.sv``, and ``gs_traffic`` is the packet source of the random runs.

``clk`` takes its period from ``+period_ns``, and ``axi_clk`` runs at exactly twice that period with its rising edges on every other rising edge of ``clk``.
Every run starts with both resets at their minimum lengths together (8 ``clk`` cycles and 4 ``axi_clk`` cycles), from whatever state the simulator gives, and judges no output before the reset has acted.
From then on it checks that ``hdr_ready``, ``gnt_valid``, ``cpl_valid`` and the AXI ready and valid outputs are known, that they are low while their reset is asserted, and that ``gnt_valid`` and ``cpl_valid`` stay low during the SRAM clear.
The clear must keep ``hdr_ready`` low for at least 256 cycles after ``rst_n`` rises.
A valid output must hold its data until its transfer.
A watchdog ends a run that hangs, and a run stops after 20 errors.
A run prints its progress as it goes and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Reference model
---------------

The model follows every accepted header event exactly: protocol errors, opening, window drops, duplicates, the receive offset and reorder bitmap, the accepted bytes, outstanding bytes, completion and the counters.
Completions come out in event order, so the bench compares every completion field with the model's next one.
At quiet points it compares ``HEADERS``, ``GRANTS``, ``COMPLETIONS``, ``DUPLICATES``, ``WINDOW_DROPS``, ``PROTOCOL_ERRORS``, ``TOTAL_OUTSTANDING``, ``DELAY_ESTIMATE`` and ``STATUS`` with the model.

The model follows every ``ABORT`` write in the same way.
It predicts the completion (status 1 with the message length, or status 3 with a length of zero), subtracts the message's grant offset less its bytes received from the sender's outstanding bytes and from the total, frees the slot, and takes the message out of the active set or its class list.
The bytes received are the receive offset and every segment recorded in the reorder bitmap, where the message's last segment counts only its bytes below the message length.
The bench gives the model the abort when the slave takes the write's address and data, so a run writes ``ABORT`` this way only while no header is in flight.
Where a reset may or may not let the write act, the model applies the abort when its completion is seen, at that place in the completion order.

Grants depend on when internal events run, so the model checks them in one of two ways.

Exact prediction
  In the directed runs the model also keeps the active set, the class lists, held entries, the refill search, refills and regrants, and predicts every grant (slot, sender, offset, priority level, message length) in order.
  The bench arranges each directed case so that the outcome does not depend on the cycle of an internal event or on ``NUM_CLASSES``, and the model reports a case that leaves the specified behaviour as an error of the bench.
  Refills and regrants are predicted when the block is quiet, and the model takes every walk of the refill search to finish before the next event.
  The model takes the class count from ``+classes`` (64 without it) and the class rule of the specification's section Size-class lists, with the class of each message taken on its own slot.

Bounds
  In the random runs every grant must name an open message with its sender and length, advance its grant offset, stay within the message length, and equal ``min(message length, receive offset + GRANT_WINDOW)`` for a receive offset that the message has had since its last grant.
  Its priority level may not exceed the number of other senders that have an open message with a key up to the grant's new key.
  Grants are held back correctly if the sender's outstanding bytes before the grant are below ``SENDER_CAP``, and the queuing-delay estimate of the total before the grant is within ``DELAY_LIMIT``.
  The unscheduled bytes of messages opened by the last 32 headers before the grant was first valid are left out of these two sums, because the grant unit may have decided the grant before those headers reached it.
  No grant may follow a write that disables grants once the grants in flight have drained.
  At the end every message must complete and every expected completion must have been seen.

Races
  Where an abort meets a header, a refill or a regrant of its message, the order is free.
  The bench copies the model while the block is quiet, checks the race by bounds, and records every grant and completion.
  It then replays the copy in each order that the block may take, and keeps the order whose grants, completions, ``TOTAL_OUTSTANDING`` and active entry count match the ports exactly.
  When no order matches, the run fails and goes on from a core reset.

Runs
----

Each run is one plusargs entry of ``design.json``.
An entry may name several tests separated by commas (``+test=failed_senders,aborts``), which run in turn with a core reset between them.
Before each test after the first, the bench sets the state that it has at the start of a run (exact prediction off, the packet source's default settings, empty latency statistics, the watchdog counting from the test's start), so only what the block keeps through its core reset can differ.
The last entry runs the directed tests behind a core reset, each behind another test than in the other entries. It leaves out ``test=rank7_rotation``, ``test=rank7_turns``, the small-key runs and the incasts, because the bench names each log after its entry and that name would exceed 255 bytes.
``make bench-pairs`` runs every ordered pair of the 14 tests that the locked bench make file names, which leaves out ``unscheduled`` and the scheduling runs.
DR numbers name the design review findings that a case covers.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks beyond the model
   * - ``test=workload``
     - A header in every cycle on random slots over all banks, 320 live messages from random senders, 60% of them short enough to need no grant, 128-byte packets sent within the grants seen with some reordering, grants and completions taken nearly every cycle; 12,000 measured cycles, then every message finishes.
       This run gives the activity for power.
     - A header offered in every measured cycle; at most one internal event in 17 cycles; counters at the end; no internal event with no message waiting.
   * - ``test=latency``
     - Register accesses, then messages opened and packets sent one at a time over every bank, with exact prediction.
     - Reset values, ignored address bits, unlisted addresses, clamps, register widths, byte strobes, read-only registers, clearing writes; the longest header-to-grant latency.
   * - ``test=one_sender``
     - One sender, single-packet and multi-packet messages of at most 4,096 bytes, banks in turn, a header in every cycle.
       Then eight long messages fill the set, and 500 two-packet messages of 128-byte packets arrive at one header per cycle, banks in turn, first at 256 bytes within the unscheduled allowance and then just above an allowance of 128 bytes (SR-1), with exact prediction.
     - ``STALL_CYCLES`` stays 0, since every sender read hits in flight and no flow-state bank is read and written at once (DR-2).
       Within the allowance, ``hdr_ready`` stays high and every header takes one cycle; in both streams ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` do not change and ``STATUS`` keeps the eight entries.
   * - ``test=one_message``
     - One message of 16,777,215 bytes, 128-byte packets at line rate for 6,000 cycles, then packets of the whole window to the end, with exact prediction.
     - ``STALL_CYCLES`` stays 0; the completion of the 24-bit length.
   * - ``test=forwarding``
     - Two events on one slot and on one sender at distances of 1 to 5 cycles: two packets, a packet and its duplicate, a packet out of order and the one that closes the gap, two slots of one sender in both orders, an opening behind a packet, and a completion with its slot opened again behind it (DR-1).
       Then the directed cases that the pipeline and protocol models found, each as its case description gives it: a skipped read behind a retiring write (SR-5), an entry hit while E5 writes the bank elsewhere (MC-1), a pending write that meets a write to another address (MC-2), a regrant behind a header of its message, a refill against a header of the same message, and an eviction against the next packet of the evicted message on a full set (DR-3).
       Last, for each of the 8 address bits of every sender bank, two senders whose addresses differ in that bit each open a message and are granted twice with ``SENDER_CAP`` at 6,000 bytes.
     - Exact grants; the distance as taken; ``TOTAL_OUTSTANDING``; the sender's outstanding bytes exactly, by holding its message and releasing it once with ``SENDER_CAP`` at the model's figure (no grant) and once one byte above it (grant); ``STALL_CYCLES`` stays 0; no sender's bytes count for another sender of its bank.
   * - ``test=races``
     - An eviction followed by the evicted message's next packet at distances of 1 to 5, where that message enters again or stays pending (DR-3); several messages of one sender, and a refill that must pass over the smaller classes of active senders (DR-5); a refill racing packets of the same message at 14 offsets (DR-3).
     - Exact grants and ``STATUS`` in the first two parts; in the third, the bounds, that every message finishes, that no entry is left, and that headers cause no internal event afterwards, which a message left in a list as well as in the set would cause.
   * - ``test=list_queue``
     - Groups of 2 to 8 messages in one link bank whose packets each beat the last entry, so that every event queues an unlink and an insert (DR-4).
       An eviction that must restart a refill search which had stopped further up.
       Two senders held in the set by messages of one and two bytes list two messages at the start and two in the middle of every used class, and other senders are freed one at a time, so that each refill walks every class below a probe to reach it.
       Six probes sit in linear classes (0, 3, 6, 9, 12 and 15 at 64 classes) and join their lists before two more messages are listed in every class, and six sit in the middle of classes above the split (16 to 35).
       Each key is set for its slot's bias, and a probe leaves by packets from offset 0, one window at a time.
       A newcomer joins a lower class while the search holds the offer of a larger message in a full set, with no change of the set, and the next departure must refill the newcomer.
       A newcomer then joins a small class while the search walks.
       Heads and tails are unlinked in every class: a newcomer, a message of a sender that keeps an entry and a second newcomer are listed, refills take the head and then the tail, and a third newcomer must be found behind the remaining message.
       Refilled messages stay listed. In each linear class the head and the tail are unlinked by their last grants, and in every used class, from the largest down, by aborts, the tail's before the third newcomer joins, so that its unlink must read the slot ahead of the tail from the class registers.
       The aborts run once with keys at the start and once in the middle of each class, and every pass runs again with every bit of the listed slots inverted.
       Then a refill needed while single-packet messages arrive in every cycle (DR-7).
       Last, one sender holds an entry and lists 400 messages in one class, and another sender's message is listed behind them. When that sender's own entry leaves, the search must walk past the 400 to it while single-packet messages arrive in every cycle (SR-2).
     - Exact grants and ``STATUS``, which the class walk reads after a departure only once the search has had time for two walks over every listed slot, since a walk that passed the probe while its sender was still in the set goes on to the last tail (*Malabor-GS specification*, section Refill search); ``hdr_ready`` falls for the group of 8; without a gap or a stall, the refill under the stream waits at least 16 cycles and takes exactly one header cycle; internal events that took header cycles stay within one in 17.
       The message behind the 400 is granted within 426 cycles of the departure (401 steps of the walk, 17 cycles for an internal event to take a header cycle, and the 8-cycle latency), with ``hdr_ready`` low for at most one cycle.
   * - ``test=backpressure``
     - Up to 8 live messages of distinct senders with reordering and duplicates, ``gnt_ready`` and ``cpl_ready`` low for random stretches of 10 to 200 cycles (DR-6), with exact prediction.
       It runs twice, with seeds 1 and 2.
     - Every grant and completion in order; ``hdr_ready`` falls while a ready input is low.
   * - ``test=errors``
     - Packets out of order, whole and partial duplicates, packets beyond the grant (SR-3), drops while grants are disabled and the regrant after, a grant window of 1,024 bytes, an unscheduled allowance of 1,024 bytes, every kind of protocol error on a free and an open slot, and lengths of 1, 4,096, 4,097 and 4,224 bytes, with exact prediction.
       Last, 24 messages whose window after the first packet ends exactly 2\ :sup:`k` bytes before the message end, for k from 0 to 23, cleared by a core reset.
     - Counters after each part, ``WINDOW_DROPS`` included; a slot stays free after a protocol error.
   * - ``test=resets``
     - Each reset alone and both together in mid-traffic at their minimum lengths; a core reset starting at each of 16 ``clk`` cycles of a register read and of a write; an AXI reset at each of 8 ``axi_clk`` cycles of a read and of a write; accesses during a long core reset. The simulator starts from random values.
     - A read in flight at a core reset answers OKAY with the right data or SLVERR with 0; accesses during ``rst_n`` and the SRAM clear answer SLVERR and a write there has no effect; a header and an access offered in the first cycle after each reset; reset values after a core reset; configuration kept and traffic unharmed through an AXI reset; the first access after an AXI reset answers OKAY.
   * - ``test=holds``
     - Random traffic with grants disabled, with ``SENDER_CAP`` at 6,000 bytes and several messages per sender, and with ``DELAY_LIMIT`` at 300 ns; then four held messages regranted when grants are enabled again, with exact prediction.
     - No grant while disabled; the hold-back bounds; regrants in rank order; every message finishes.
   * - ``test=aborts``
     - First the directed case that the pipeline model found, an abort right behind a header that grants, as its case description gives it. The header of slot 1 is taken 2 to 12 cycles after the ``ABORT`` write's data handshake, as the first and as the second packet of its message, and each run is replayed in that one order, with exact grants, completions, ``TOTAL_OUTSTANDING`` and active entries, a second abort refused with status 3, and stall counts that must fit 3, 2 and 1 at distances 1, 2 and 3 from one entry cycle of the abort.
       Aborts on a quiet pipeline, with exact prediction: of a free slot and of a slot open under another sender, also with byte strobes; of active messages at ranks 0, 3 and 7, each followed by a refill of the next listed message; of listed messages in the middle, at the head and at the tail of one class list before refills take the rest; of messages with bytes in the reorder bitmap (a message within the allowance with its short last segment received, grant offsets of 1,000 and 1,128 bytes with ``UNSCHED_BYTES`` and ``GRANT_WINDOW`` at 1,000, and 31 recorded segments); two aborts back to back on one slot and on two slots of one sender; headers that open an aborted slot again under a new or the old sender; a held message aborted before grants are enabled again.
       Twelve aborts of messages whose grant offset is their message length, not a multiple of 128, with the short last segment 0 to 4 and 29 to 31 segments above the receive segment and, where above it, received behind a gap, two of them granted to the end and two with one more segment recorded. After each abort, another message of the same sender is released from a hold once with ``SENDER_CAP`` at the model's outstanding bytes, when it must stay held, and once one byte above, when it must be granted.
       Then the races, each replayed in every order: an abort right behind a header of its slot, with the header offered from 18 cycles before the ``ABORT`` write starts to 13 cycles after it; an abort of the listed message that the next refill takes, over the same 32 offsets; an abort of the entry that a newcomer's header evicts, and of a listed message that its own packet admits, over the same offsets, each followed by a refill; an abort right behind the write that enables a regrant; an abort while ``hdr_ready`` is held low by ``gnt_ready`` low and by ``cpl_ready`` low.
     - Completions and ``COMPLETIONS``; ``TOTAL_OUTSTANDING``, ``DELAY_ESTIMATE`` and ``STATUS`` after every abort; ``ABORT`` reads the last value written; an abort on a quiet pipeline leaves ``STALL_CYCLES`` unchanged.
       Behind a header, ``STALL_CYCLES`` rises by at most 3 and by 0 when the abort enters first, the header is met in each stage from E1 to E5 (3, 2 and 1 stall cycles for E1, E2 and E3, then two earlier offers without a stall), a later header never enters ahead of the abort when an earlier one did not, and the stall count never falls as the header comes later.
       Both orders of the refill race and of the admission race occur, and a refill after an eviction race takes only a message that is still listed.
       Under held outputs the write's response waits at least 300 cycles, and the abort enters ahead of at most two accepted headers.
       Every outstanding byte returns to 0 once every message is finished or aborted.
   * - ``test=abort_resets``
     - An ``ABORT`` write during a core reset of 60 cycles and one in the first cycle after it; an AXI reset starting in each of 12 ``axi_clk`` cycles of an ``ABORT`` write, followed in its first cycle by a read of ``ABORT`` or by another abort; a core reset starting in each of 24 ``clk`` cycles of an ``ABORT`` write.
     - Writes during and right after ``rst_n`` answer SLVERR, send no completion and leave ``ABORT`` at 0.
       After an AXI reset the abort acts or not, and its completion, the released bytes, ``STATUS`` and the value read from ``ABORT`` agree; an OKAY response comes only with the completion; the first access answers OKAY.
       Across a core reset the write answers OKAY or SLVERR, and a completion comes only with OKAY.
   * - ``test=failed_senders``
     - With ``SENDER_CAP`` at 4,096 bytes, eight senders open messages of about 100,000 bytes that fill the set, take one grant each, reach their cap and send nothing more. Four other senders then open messages of about 200,000 bytes and send their 4,096 unscheduled bytes.
       After 2,000 cycles the bench, acting as the host, aborts every message whose granted bytes made no progress (SR-4).
     - Exactly the eight messages are aborted; each of the four is granted within 20,000 cycles of sending its unscheduled bytes; every message finishes.

   * - ``test=unscheduled``
     - Reads ``ID`` and ``UNSCHEDULED`` after reset. Sends flagged and unflagged headers of every outcome (opening, in order, duplicate, window drop, protocol error, single packet), some back to back. Clears ``UNSCHEDULED`` with any value and any strobes, and clears ``HEADERS`` and ``UNSCHEDULED`` apart. Clears in the cycle of a count, with a stream of one header a cycle shifted by 1 to 8 cycles. Asserts ``rst_n`` alone in mid-traffic and ``axi_rst_n`` alone, with a read during the core reset and in the first cycle after each reset.
     - ``ID`` is 0x4D475302, each count equals the bench's tally and the model's, a count in the clearing cycle restarts the counter from 1, a read during the core reset answers SLVERR with 0, the core reset clears the counter and ``axi_rst_n`` does not.
   * - ``test=refill_member``
     - With ``GRANT_WINDOW`` at 1,024, X (slot 32, sender 72, 4,608 bytes) and Y (slot 622, the same sender, 60,000 bytes) open 43 and 42 cycles before X's packet of 3,968 bytes, whose grant takes X out of the set and calls a refill of Y. Z (slot 1222, sender 522) opens 1 to 7 cycles after that packet and a write raises ``GRANT_WINDOW`` to 4,096 0 to 10 cycles after it, 77 timings in all. Then W, a new sender with Y's key, over 70 timings without a window change, and a newcomer that evicts the younger of Y and W.
     - Y gets exactly one grant until its next packet, at 5,120 or 8,192 bytes; every grant matches one of the six orders of Z, the refill and the write replayed in the model; the newcomer evicts the one of Y and W that was granted last.
   * - ``test=rank7_churn``
     - Seven members (slots 10 to 16, keys 100 to 700), X (slot 24, 1,000,000 bytes) at rank 7 and Y (slot 25, 64 bytes more) pending, then 2,400 headers at one a cycle, Y's and X's segments in turn, so that each packet makes its message enter and evict the other. Again with three more pending messages in the same class and X at 1,001,000 bytes, so that X and Y come and go at the list's tail.
     - At least 0.815 events per offered cycle; ``hdr_ready`` low in no more cycles than ``STALL_CYCLES`` rises; internal events within one in 17 cycles; exact grants.
   * - ``test=refill_walk_inserts``
     - With ``UNSCHED_BYTES`` at 128, eight members, 1,500 pending messages of sender 100 in one class, and B of sender 107 behind them. Six members are aborted, sender 100 opens a message in a smaller class every 90 cycles, and after the fifth opening the member of sender 107 is aborted, which leaves B the one message of an inactive sender; 250 openings in all.
     - B is refilled within 2,047 cycles plus one for each insert after the abort plus 32, from the start of that abort's write; exact grants.
   * - ``test=regrant_cap``
     - A (sender 500, rank 0) and B (sender 501, rank 1) held with grants disabled, F adds 872 bytes of sender 500, ``SENDER_CAP`` goes to 4,500, and single-packet messages then arrive at one a cycle; 100 cycles later ``CONTROL`` enables grants.
     - B's regrant comes while the stream lasts, within two waits of an internal event, one cycle for each stall and the 8-cycle latency (42 cycles) of the enabling write's response; internal events within one in 17 cycles; exact grants.
   * - ``test=rank7_rotation``
     - Three, four and then five messages of their own senders that displace each other in turn at rank 7, one segment each in turn at one header a cycle, with the set's other seven entries fixed (DR-32).
     - As in ``test=rank7_churn``, with ``hdr_ready`` low in no more cycles than ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` rise together; in the model, every packet makes its message enter at rank 7 and evict the entry there.
   * - ``test=rank7_turns``
     - Seven members as in ``test=rank7_churn``, then three cases of 900 segments per message at one header a cycle, each message of its own sender and slot from 24 on, the shortest entered at rank 7 and the others pending at their allowance, 32 bytes apart, the longest sending first.
       Three messages of 1,000,000 to 1,000,064 bytes, four of 1,001,000 to 1,001,096 bytes, and three of 1,002,000 to 1,002,064 bytes listed behind three more messages of their class (slots 40 to 42, 1,007,000 to 1,007,200 bytes), so that they come and go at the list's tail.
     - As in ``test=rank7_rotation`` for each case, with the eviction count printed, and no packet beyond its grant offset.
   * - ``test=rank7_pairs``
     - Six members stay fixed, A and B of two senders displace each other at rank 7, and C and D of one sender, at rank 6, replace each other, with 1,200 segments each in the order A, C, B, D at one header a cycle (DR-31).
     - As in ``test=rank7_churn``.
   * - ``test=rank7_small_keys``
     - Seven members with keys of 8 to 56 bytes stay fixed, and three messages of their own senders displace each other in turn at rank 7, one header a cycle, with keys from 1,936 down to 976 bytes and from 616 down to 296 bytes. Then 28 groups of three fresh messages wait pending, and the shortest of each group is refilled when the group before it leaves, with keys from 1,472 bytes down to their last grants (DR-35).
     - As in ``test=rank7_turns`` for each case, with the evictions of each case counted exactly.
   * - ``test=rank7_small_turns``
     - With ``DELAY_LIMIT`` at 65,535, the seven members of ``test=rank7_small_keys``, then 28 groups in one stream at one header a cycle. Group *g* opens with segment 0 of messages of 5,696, 5,728 and 5,760 bytes on slots 24 + 3\ *g* to 26 + 3\ *g* (senders 200 + 3\ *g* on) in the cycle after the last header of the group before, and then sends segments 1 to 12 of each message in turn, longest first.
     - As in ``test=rank7_turns``, with every packet of segments 1 to 11 evicting the entry at rank 7 (924 evictions).
   * - ``test=rank7_incast``
     - With ``DELAY_LIMIT`` at 65,535, twelve senders (200 to 211) send two messages each, one after the other, on slots 24 to 35 and then 36 to 47, of 20,000 to 20,096 bytes. They send one segment each in turn, and a sender whose next segment lies beyond the grant offset that it has seen is passed over. Where an entry frees while messages are pending, the senders pause until the refill is granted, so that the model can place it. Messages of one length meet at equal keys, and the run takes their order from the specification: a candidate that moves is placed behind every entry of its key.
     - As in ``test=rank7_turns``, with the packets that evicted the entry at rank 7 counted, and every message completed.
   * - ``test=rank7_incast_wide``
     - As ``test=rank7_incast`` with 24 senders (200 to 223) on slots 24 to 47 and then 48 to 71, three in each link bank, so that the slot bias spreads their class crossings over eight rounds (DR-42).
     - As in ``test=rank7_incast``.
   * - ``test=listed_last_grant``
     - With grants disabled, P and Q of one sender (slots 1 and 2, 4,097 bytes) open, P enters held with key 1 and Q stays pending with key 1, behind seven members and R (slot 40, 100,000 bytes), whose sender holds the member M. Grants are enabled under a stream of single-packet messages, Q takes its last grant at rank 0, and then P and M take theirs. Slot 2 then opens again with a message that stays pending (DR-34).
     - Q's grant at rank 0 before P's and M's; R refilled and granted within 18 cycles of M's grant; the new message of slot 2 refilled and granted to 4,224; exact grants.
   * - ``test=last_grants``
     - With ``DELAY_LIMIT`` at 65,535, eight members (slots 1,800 to 1,807, senders 100 to 107) hold keys of 8 to 64 bytes. Every header carries one segment with its flags clear.
       Then 100 messages of 8,000 bytes on slots 24 to 123 (senders 200 to 299) send one segment each per round, segment *r* of every message in round *r*. Round 0 opens them pending, rounds 1 to 29 change no list, and in round 30 each takes its last grant at rank 0 and gets an unlink of its class head (DR-46). The stream runs at one header a cycle and again at 815 headers in 1,000 cycles, evenly spread.
       The same with lengths of 8,000 + 32 *u* bytes, *u* from 0 to 3 drawn from the seed and printed, so that messages of 8,096 bytes enter at round 30 and evict the members of keys 40 to 64, take their last grants at round 31, and the evicted members are refilled while the stream goes on.
       Last, class 0 lists 201 messages of 4,320 bytes in the order P\ :sub:`0`, X\ :sub:`0`, P\ :sub:`1`, ..., X\ :sub:`99`, P\ :sub:`100`, every P in link bank 0 and X\ :sub:`i` in link bank 1 + (*i* mod 6). The last grants of X\ :sub:`0` to X\ :sub:`99` are offered in 100 consecutive cycles, each an unlink from the middle whose two neighbours share a link bank. The P messages then end with gaps between them, and every message completes.
     - ``hdr_ready`` low in no more offered cycles than ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` rise together, at least 0.815 events per offered cycle and internal events within one in 17 cycles, in each of the five streams; no packet beyond its grant offset; exact grants.
       The slots and senders of the middle case are checked against the bank rules (flow-state bank ``slot[2:0]``, sender bank ``sender[1:0]``) and the class rule before the case runs.
   * - ``test=rank7_crossings``
     - Seven members as in ``test=rank7_turns``, then groups of 16, 24 and 32 messages C\ :sub:`i` on slots 8 (3 + *i*) + 5 and senders 200 + 4\ *i*, so that every one is in flow-state bank and link bank 5 and in sender bank 0. Their lengths are 9,984 bytes plus *i* times 8, 5 and 4 bytes in the three groups. C\ :sub:`0` enters at rank 7, and the others wait at their allowance in class 6 between H (slot 21) and T, two longer messages of link bank 5 that stay pending there.
       Four rounds of one segment of each C message follow at one header a cycle, longest first, and every C packet is followed by a filler. A filler is a new message of one 128-byte segment, which its allowance covers, on flow-state banks 0 to 4, 6 and 7 in turn and sender banks 1 to 3 in turn, so that no two neighbouring headers share a bank. Every C packet evicts the entry at rank 7, and in round 3 every C message moves from class 6 to class 5 at 32, 64 and 128 classes (DR-42).
     - As in ``test=last_grants``, with every C packet evicting the entry at rank 7. In the model, the crossings must come exactly at the C headers of round 3, and the group must queue one unlink for each crossing and one insert for each displaced message that is not listed.
       The class of every key at each class count and the banks of neighbouring headers are checked before the stream.

No grant may pass the receive offset plus ``GRANT_WINDOW`` in any run: the exact prediction gives every grant offset, and the bounds require it to equal ``min(message length, receive offset + GRANT_WINDOW)`` for a receive offset that the message has had (SR-3).

Known misses
------------

``test=last_grants`` fails on the RTL of ``b3834bd``, which holds E1 once fewer than 12 of its 32 list queue entries are free.
Each last grant of a pending message queues an unlink, which takes the engine two cycles at a class head and five in the middle of a class whose neighbours share a link bank, so a round of last grants fills the queue and ``hdr_ready`` falls with no stall or internal event to count.
Every grant matches the model, and only the rate fails.
The figures are the same at 32, 64 and 128 classes.

.. list-table::
   :header-rows: 1

   * - Stream
     - Offered cycles
     - ``hdr_ready`` low
     - Longest run low
     - ``STALL_CYCLES``
     - ``INTERNAL_EVENTS``
   * - 8,000 bytes, one header a cycle
     - 6,363
     - 63
     - 9
     - 0
     - 0
   * - 8,000 bytes, 815 in 1,000 cycles
     - 6,352
     - 52
     - 9
     - 0
     - 0
   * - 8,000 + 32 *u* bytes, one header a cycle
     - 6,414
     - 91
     - 14
     - 0
     - 4
   * - 8,000 + 32 *u* bytes, 815 in 1,000 cycles
     - 6,399
     - 76
     - 18
     - 0
     - 4
   * - middle unlinks, one header a cycle
     - 388
     - 288
     - 24
     - 0
     - 0

The lengths drawn with seed 1 include 23 messages of 8,096 bytes. The middle case runs at 0.258 events per offered cycle.

``test=rank7_crossings`` fails on the same RTL, at commit ``bc15540``.
Each C message that crosses in round 3 queues an unlink from class 6, whose neighbours share its link bank and are read and written one after the other, and an insert into class 5 when the next packet displaces it.
Although a filler stands between every two crossings, a group of 16 already holds E1, and ``hdr_ready`` falls with no stall or internal event to count.
Every grant matches the model, and each group crosses in round 3 as intended.
The figures are the same at 32, 64 and 128 classes.

.. list-table::
   :header-rows: 1

   * - Group
     - Offered cycles
     - ``hdr_ready`` low
     - Longest run low
     - ``STALL_CYCLES``
     - ``INTERNAL_EVENTS``
     - Events per offered cycle
     - List operations
   * - 16 messages
     - 137
     - 9
     - 9
     - 0
     - 0
     - 0.934
     - 33
   * - 24 messages
     - 233
     - 41
     - 16
     - 0
     - 0
     - 0.824
     - 49
   * - 32 messages
     - 329
     - 73
     - 16
     - 0
     - 0
     - 0.778
     - 65

The list operations are those that the model queues in the stream, one unlink for each of the group's crossings and one insert more than that, since C\ :sub:`0` is inserted once at the first eviction and once more at the first eviction after round 3.

``test=rank7_small_keys``, ``test=rank7_small_turns`` and ``test=rank7_incast`` were listed here until the class rule, because messages that changed class together filled the list queue (DR-35 and DR-39).
On the RTL with the class rule they pass at 32, 64 and 128 classes (Results).

``test=failed_senders`` was listed here until the abort was added, because none of the four messages was granted while the eight entries stayed held at the cap.
It now aborts the failed senders' messages, passes, and joins the sign-off runs.

``test=aborts`` failed in four-state simulation until commit ``4d972bc``: a refused abort before the first header left ``TOTAL_OUTSTANDING`` unknown, and at the next header ``hdr_ready`` and ``gnt_valid`` were unknown.
The abort carries no packet fields, so the accepted bytes took an unknown shift of the short last segment.
The segment is now gated with the fresh segments, and the run passes in four states.

``+test=holds,failed_senders`` failed until commit ``e9c9258``, and 36 of the 182 ordered pairs of tests failed with it.
The block was not at fault.
The bench kept its exact-prediction mode and its packet source's settings through the core reset between tests, and the model called the sender-cap decision open where the specification settles it (*Malabor-GS specification*, section *Sender entry*).
The bench now starts each test from a run's start state, the model takes the cap test on the outstanding bytes as the older events left them, and all 182 pairs pass (*Bench order after a core reset* in ``runs/``).

Results
-------

The first two rows are from the bench with ``test=rank7_crossings``, at commit ``bc15540``, whose RTL is that of ``b3834bd``.
The next two rows are from the bench with ``test=last_grants``, on the RTL of ``b3834bd``.
The rows after them are from the bench with the class rule, on the RTL with the class rule and the 32-entry list queue (commit ``d539503``), before its queue entries were gated (``c72ac78``).
The two rows after them are from the bench with the listed mark, and the next ones from the bench at the repair of the scheduling faults, on the RTL with the counter and the repairs.
The rows below them are from the bench on the RTL with the abort, before the counter and the repairs.
The Verilator runs were built with ``make bench-build`` and run one by one with ``+period_ns=1.2048``.
Those sign-off rows are from the release 1.0.1 run of commit ``2809bfc`` (*Release 1.0.1 run* in ``runs/``), whose bench has the run of every directed test.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``, the 12 entries of ``design.json`` at ``bc15540``, and ``make bench-classes`` at the same commit
     - The entry ``+test=last_grants,rank7_crossings`` fails at 64 classes, and ``test=last_grants`` and ``test=rank7_crossings`` fail at 32 and 128 classes, with the figures under Known misses. Every other entry passes, and so does every other run of ``make bench-classes``.
   * - ``test=rank7_crossings`` on a scratch copy of the RTL of ``bc15540`` whose list queue has 256 entries and whose ``lop_free`` is held at 63, so that E1 is never held for the queue, at 32, 64 and 128 classes
     - Passes. The three groups offer 128, 192 and 256 cycles at 1.000 events per offered cycle with ``hdr_ready`` never low, and queue the same 33, 49 and 65 list operations.
   * - ``make bench``, the 12 entries of ``design.json`` at ``b3834bd``, and ``make bench-classes`` at the same commit
     - ``test=last_grants`` fails at 32, 64 and 128 classes with the figures under Known misses. Every other entry passes, the joined ``+test=holds,errors,failed_senders,aborts`` among them, and so does every other run of ``make bench-classes``.
   * - ``test=last_grants`` on a scratch copy of the RTL of ``b3834bd`` whose list queue has 256 entries, with E1 still held below 12 free, at 64 classes
     - Passes. The four round streams offer 6,300, 6,300, 6,328 and 6,324 cycles, and ``hdr_ready`` is low only in the 4 cycles that 4 internal events took in the third. The middle case runs at 1.000 events per offered cycle with ``hdr_ready`` never low.
   * - ``make bench``, the 12 entries of ``design.json`` at ``4a3446d``
     - All pass. ``mpps`` is 799.9, ``idle_latency_cycles`` 6, ``refill_walk_cycles`` 260 (823.6 Mpps) and ``listed_last_grant_refill_cycles`` 6. ``test=list_queue`` takes 131,585 cycles.
   * - The rank-7 runs (``test=rank7_churn``, ``rank7_rotation``, ``rank7_turns``, ``rank7_pairs``, ``rank7_small_keys``, ``rank7_small_turns``, ``rank7_incast`` and ``rank7_incast_wide``) at 64 classes, one run each from the build of ``4a3446d``, and at 32 and 128 classes by ``make bench-classes`` at ``8695524``
     - All pass at each count. Every case runs at 1.000 events per offered cycle (830.0 Mpps) with ``hdr_ready`` never low and ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` unchanged. The small-key cases offer 24, 9 and 1,008 cycles, ``rank7_small_turns`` 1,092, ``rank7_incast`` 3,768 with 8 pauses for refills and ``rank7_incast_wide`` 7,536 with 36. The eviction counts are the same at every count: 2,700, 3,600 and 2,700 in ``rank7_turns``, 924 in the supply and in ``rank7_small_turns``, 1,482 and 1,483 in the two incasts.
   * - ``test=rank7_incast_wide`` on the RTL of ``0e67561`` (16-entry list queue, classes without the bias and the linear classes), at 64 classes
     - Fails. With this bench, 20 grants differ from the model from cycle 3,508 on, because the refills follow that RTL's classes. With the model's class rule set to that RTL's in a scratch copy, it runs at 0.969 events per offered cycle (804.4 Mpps) with ``hdr_ready`` low in 240 of 7,776 offered cycles, none of them stall or internal-event cycles, and ``test=rank7_incast`` at 0.978 with 85.
   * - ``make bench-pairs`` at ``4a3446d``
     - 182 of 182 ordered pairs pass.
   * - The unit benches of ``tb/unit/`` at ``af48125``, built with the simulator from ``tb/unit/NAME_tb.sv``, ``rtl/``, ``tb/macros/`` and ``tb/cells/``, seeds 1 to 3
     - The size-class bench passes at 32, 64 and 128 classes, the grant unit bench with ``MANTISSA_BITS`` 0, 1 and 2, and the event-pipeline bench at 32, 64 and 128 classes in every test, ``+test=threshold`` with ``+events=1000``. With the slot bias left out of its own class rule, each bench fails on seed 1.
   * - ``make bench``, the 12 entries of ``design.json`` at ``d3d9f55``
     - All pass. ``mpps`` is 799.9. ``rank7_rotation``, ``rank7_turns`` (three, four and three at a class's tail), ``rank7_pairs`` and ``rank7_churn`` run at 1.000 events a cycle with ``hdr_ready`` never low, every packet of the rotation and turn streams evicting the entry at rank 7, and ``listed_last_grant_refill_cycles`` is 6 against 18.
   * - The rank-7 runs on the RTL before the listed mark (commit ``b4bf136``)
     - Fail on the rate with every grant matched: ``rank7_rotation`` 0.438, 0.334 and 0.334, ``rank7_turns`` 0.438, 0.334 and 0.250, and ``rank7_pairs`` 0.438 events a cycle, with ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` at 0.
   * - ``make bench``, the 18 entries of ``design.json`` at ``17761f6``
     - All pass. ``mpps`` is 799.7 and ``idle_latency_cycles`` is 6, as before the repairs. ``rank7_churn`` runs at 1.000 events a cycle alone and at the list's tail, ``refill_member_doubled_cases`` is 0, ``refill_walk_inserts_cycles`` is 1,170 against a bound of 2,092, ``regrant_cap_cycles`` is 36 against 42, and ``rank7_rotation`` gives 0.438, 0.334 and 0.334 events a cycle for three, four and five messages in turn.
       On the RTL before the repairs (commit ``8e03d40``) the four runs of the faults failed: a second grant of Y in 13 of the 77 timings, 0.438 and 0.334 events a cycle in ``rank7_churn``, B refilled 23,619 cycles after the abort against 2,324, and B's regrant 3,178 cycles after grants were enabled, once the stream had ended.
   * - Sign-off bench, coverage, mutants and gate-level simulation of ``malabor_gs_kit2_eco1`` in the class rule's record run at ``b062dda``
     - Pass: all 12 runs, 99.6% of lines and 98.6% of branches, 29 of 30 mutants over all modules and 19 of 20 in control logic, with one more control mutant proved equivalent, and all 24 gate-level runs. The survivors are the two below, and the grade and the derivative give the same counts. The eight uncovered branches include the three that hold the biased key at its largest value.
   * - Sign-off bench, coverage, mutants and gate-level simulation of ``malabor_gs_kit2_eco1`` in the listed mark's record run at ``9e6f109``
     - Pass: all 12 runs, 99.6% of lines and 99.1% of branches, 29 of 30 mutants over all modules and 19 of 20 in control logic, and all 24 gate-level runs. The survivors are the two below, and the grade and the derivative give the same counts.
   * - Sign-off bench, coverage, mutants and gate-level simulation of ``malabor_gs_kit2_eco1`` in the repair's record run at ``0389e43``
     - Pass: all 12 runs, 99.6% of lines and 99.1% of branches, 29 of 30 mutants over all modules and 19 of 20 in control logic, and all 24 gate-level runs.
       The control survivor is the ``key_high_open`` mutant below.
       The other survivor holds ``e4_refill_ok`` at 1 in the grant unit's ``e4_refill_stale``. It changes nothing at the ports: it raises ``e4_refill_stale`` only for a refill that E4 did not confirm, which ``refill_restart`` already marks as dropped in the same cycle, since ``e4_valid`` is never high without the event that ``refill_done`` counts, and ``e4_refill_stale`` feeds only that restart. This argument was not run as a proof.
   * - ``make bench``, the twelve entries of ``design.json`` at ``1e774f1``, with the run of every directed test
     - All pass, in 13.9 s of simulation together on a loaded machine. ``mpps`` is 799.7 and ``idle_latency_cycles`` is 6. ``short_messages_mpps`` and ``short_above_allowance_mpps`` are 830.0, with ``hdr_ready`` never low. ``refill_walk_cycles`` is 360, at 825.4 Mpps. ``failed_senders_grant_cycles`` is 2,144.
   * - ``make bench-pairs`` at ``808deb7``
     - 182 of 182 ordered pairs pass. The bench of ``9deb4de`` passed 146.
   * - ``test=aborts`` alone, with seeds 1, 2 and 3, and with random initial values
     - Pass. Behind a header, the abort waited 1, 2 and 3 cycles for headers offered 7, 8 and 9 or 10 cycles after the write's start, and entered first from 11 cycles on. The refill came first for headers offered up to 5 cycles after the write's start, and the abort from 6 cycles on. The admission came first for headers offered up to 10 cycles after the write's start, and the abort from 11 cycles on. In the eviction race both orders give the same ports. The regrant came first. Under a held grant link the abort entered behind all 5 accepted headers, and under a full completion queue ahead of the last 2 of 13.
   * - ``test=abort_resets`` alone, with seeds 1 and 2, and with random initial values
     - Pass. An AXI reset up to 4 ``axi_clk`` cycles into the write left the abort without effect, and from 5 cycles on it acted. Across a core reset the write answered SLVERR up to 13 cycles in and OKAY from 14 cycles on, and the completion came out before the reset from 17 cycles on.
   * - ``test=failed_senders`` alone, with seeds 1, 2 and 3, with exact prediction
     - Pass, with ``failed_senders_grant_cycles`` at 2,144.
   * - ``test=resets`` alone, with seeds 1 to 12
     - Pass. Seed 9 failed before the packet source kept off the slot and sender that the test opens outside it.
   * - Four-state simulation (``make bench-four-state``) of ``+test=failed_senders,aborts``, ``+test=resets,abort_resets``, ``+test=latency,races`` and ``+test=holds`` at commit ``4d972bc``
     - All pass.
   * - Sign-off bench and coverage
     - Pass, with 99.6% of lines and 99.1% of branches.
   * - Sign-off mutants
     - 30 of 30 caught over all modules, and 19 of 20 in control logic (95%, against a bar of 70%).
       The survivor holds ``key_high_open`` in ``flow_state`` at 1. No test can catch it, because it changes nothing at the ports, and ``make proof-key-high`` proves that.
       The flag counts only for an event right behind a grant of its own message, with the window full. Held at 1, it also raises ``e4_can_grant`` where that grant left the key at zero. ``e4_key_now`` and ``e4_key_granted`` are then zero and the slot has just left the active set, so the grant unit answers as it does without the mutation.
       The proof runs by unbounded induction (SBY, smtbmc with Z3) on a copy of ``rtl/flow_state.v`` with that one line changed, in two parts.
       The flow-state part runs the design's and the mutant's flow state side by side on the same inputs, with any answers from the grant unit. Every register but the two that the flag feeds stays equal, every output but ``e4_can_grant`` stays equal, and the mutant's ``e4_can_grant`` differs only for an eligible event right behind a grant that left the key at zero.
       The grant part runs the design's flow state and grant unit with a second grant unit beside it, which is given any ``e4_can_grant`` that differs only in that way. The second unit keeps the same state and gives the same answers. This part also proves the invariants that it needs: the valid entries come first and sorted by key, no two of them share a slot or a sender, and an event right behind a grant of its slot sees that grant's key.
       Since each part holds for any inputs, the mutant's flow state and grant unit give the other units the same signals as the design's in every cycle, and so the ports are the same.
       Both parts passed at commit ``92b171d`` (RTL of ``4d972bc``), in about 12 minutes on two cores, and again on the repaired RTL at the commit that adds the served marks and the stale-refill output to the grant part's comparison, in about 17 minutes on two cores. Without the served marks among the compared registers, the grant part's induction failed on the repaired RTL, since the two grant units could then start from different marks.
       The proof starts with every register at zero and the core reset low in the first cycle, and leaves the SRAM read data free but the same in both copies. It does not cover other start states, and the two parts are joined by the argument above, not in one run.
       The flow-state part was seen to fail with the flag held at 0 instead, and the grant part when the second unit could take the mutant's ``e4_can_grant`` without a grant right ahead.
       Before the proof, the twelve bench runs were made on the design and on the mutant, built in Verilator from the RTL of ``4d972bc``, and their port traces were the same in every cycle. The mutant's ``e4_can_grant`` was high and the design's low in 66 of those cycles.
       Sign-off still lists the mutant as a survivor, because its own equivalence check leaves it undecided within its time limit.
   * - Sign-off gate-level simulation, every run on the synthesized and on the final netlist, from three random starts and from all ones
     - All 24 pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``mpps``
     - ``test=workload``
     - header events accepted over the 12,000 measured cycles, in millions per second at the ``clk`` period
   * - ``idle_latency_cycles``
     - ``test=latency``
     - longest count of ``clk`` edges from a header's accepting edge to the first edge at which its grant's ``gnt_valid`` is seen high
   * - ``one_sender_mpps``, ``one_message_mpps``
     - ``test=one_sender``, ``test=one_message``
     - header rate at line rate from one sender and on one message
   * - ``one_message_latency_cycles``
     - ``test=one_message``
     - the same latency for the grants of that message
   * - ``stall_cycles``, ``internal_event_cycles``
     - ``test=workload``
     - ``STALL_CYCLES`` and ``INTERNAL_EVENTS`` over the measured cycles
   * - ``hdr_not_ready_cycles``
     - ``test=workload``
     - measured cycles in which a header was offered and ``hdr_ready`` was low
   * - ``short_messages_mpps``, ``short_above_allowance_mpps``
     - ``test=one_sender``
     - header rate of the two-packet messages within the unscheduled allowance, and just above an allowance of 128 bytes, with the set full
   * - ``short_messages_not_ready_cycles``, ``short_above_allowance_not_ready_cycles``
     - ``test=one_sender``
     - cycles of those streams in which a header was offered and ``hdr_ready`` was low, which the list queue would cause if it filled
   * - ``refill_walk_cycles``
     - ``test=list_queue``
     - ``clk`` cycles from the departure of the listed sender's entry until its message behind the 400 is first seen granted
   * - ``refill_walk_mpps``
     - ``test=list_queue``
     - header rate over those cycles
   * - ``failed_senders_grant_cycles``
     - ``test=failed_senders``
     - ``clk`` cycles from the quiet point after the four messages sent their unscheduled bytes until each of them is seen granted beyond those bytes, with the 2,000 cycles in which the host looks for progress
   * - ``refill_member_doubled_cases``
     - ``test=refill_member``
     - timings of the 77 in which Y got a second grant before its next packet
   * - ``rank7_churn_events_per_cycle``, ``rank7_churn_mpps``, ``rank7_churn_tail_events_per_cycle``, ``rank7_churn_tail_mpps``
     - ``test=rank7_churn``
     - header events per offered cycle, and in millions per second, for the pair alone and for the pair at the tail of a longer list
   * - ``refill_walk_inserts_cycles``
     - ``test=refill_walk_inserts``
     - ``clk`` cycles from the start of the abort's write until B is seen granted
   * - ``regrant_cap_cycles``
     - ``test=regrant_cap``
     - ``clk`` cycles from the enabling write's response until B's regrant is seen
   * - ``rank7_rotation_events_per_cycle``, ``rank7_rotation_4_events_per_cycle``, ``rank7_rotation_5_events_per_cycle`` and their ``_mpps``
     - ``test=rank7_rotation``
     - header events per offered cycle for three, four and five messages in turn
   * - ``rank7_pairs_events_per_cycle``, ``rank7_pairs_mpps``
     - ``test=rank7_pairs``
     - header events per offered cycle, and in millions per second, for the two interleaved pairs
   * - ``rank7_turns_events_per_cycle``, ``rank7_turns_mpps``, and the same for ``rank7_turns_4`` and ``rank7_turns_tail``
     - ``test=rank7_turns``
     - header events per offered cycle, and in millions per second, for three messages, four messages and three messages at the tail
   * - ``rank7_turns_not_ready_cycles``, ``rank7_turns_stall_cycles``, ``rank7_turns_internal_events``, ``rank7_turns_evictions``, and the same for ``rank7_turns_4`` and ``rank7_turns_tail``
     - ``test=rank7_turns``
     - offered cycles with ``hdr_ready`` low, the rise of ``STALL_CYCLES`` and ``INTERNAL_EVENTS``, and the packets that evicted the entry at rank 7 in the model, for each case
   * - ``listed_last_grant_refill_cycles``
     - ``test=listed_last_grant``
     - ``clk`` cycles from M's last grant until R is seen granted after its refill
   * - ``rank7_small_keys_1500_events_per_cycle``, ``rank7_small_keys_450_events_per_cycle``, ``rank7_small_keys_supply_events_per_cycle``, their ``_mpps``, ``_offered_cycles``, ``_not_ready_cycles``, ``_stall_cycles``, ``_internal_events`` and ``_evictions``
     - ``test=rank7_small_keys``
     - as for ``test=rank7_turns``, for each case, with the cycles in which a header was offered
   * - ``rank7_small_turns_events_per_cycle`` and the same figures
     - ``test=rank7_small_turns``
     - as for ``test=rank7_small_keys``
   * - ``rank7_incast_events_per_cycle`` and the same figures, and ``rank7_incast_refill_pauses``
     - ``test=rank7_incast``
     - as for ``test=rank7_small_keys``, with every packet that evicted the entry at rank 7 from any rank, and the pauses for refills
   * - ``rank7_incast_wide_events_per_cycle`` and the same figures
     - ``test=rank7_incast_wide``
     - as for ``test=rank7_incast``
   * - ``last_grants_round_offered_cycles``, ``_low``, ``_longest_low``, ``_stall_cycles``, ``_internal_events``, and the same for ``last_grants_round_paced``, ``last_grants_mixed``, ``last_grants_mixed_paced`` and ``last_grants_middle``
     - ``test=last_grants``
     - cycles with a header offered, those of them with ``hdr_ready`` low, the longest run of such cycles, and the rise of ``STALL_CYCLES`` and ``INTERNAL_EVENTS``, for each stream
   * - ``rank7_crossings_16_events_per_cycle``, ``_mpps``, ``_offered_cycles``, ``_low``, ``_longest_low``, ``_stall_cycles``, ``_internal_events``, ``_evictions``, ``_crossings`` and ``_list_operations``, and the same for ``rank7_crossings_24`` and ``rank7_crossings_32``
     - ``test=rank7_crossings``
     - as for ``test=last_grants``, with the packets that evicted the entry at rank 7, the keys that changed class and the list operations queued, all in the model, for each group
   * - ``clear_cycles``
     - every run
     - cycles from the end of ``rst_n`` until ``hdr_ready`` rose

Interpretations
---------------

Where the specification leaves a point open, the bench takes the reading below.
The directed runs avoid every other open point, and the model reports one that they meet.

* A grant that brings a message's key to zero has priority level 0.
* A duplicate or a window drop is an event of its message at E4, so it may enter the set or issue a grant; a protocol error changes nothing.
* A regrant of an entry whose sender is at its cap grants nothing, and the entry stays held.
* "At most one grant's bytes" over ``DELAY_LIMIT`` means that every grant is decided with the total before it within the limit.
* An ``ABORT`` write that an AXI reset cuts either sets the register and acts, or does neither.
* The ingress skid buffer holds up to two accepted headers, since ``hdr_ready`` is registered at the port, and while the outputs are held back they wait there for room. An abort that has waited 16 cycles may enter ahead of both.

What is not checked
-------------------

* The regrant order when ``CONTROL`` disables and enables grants again within a round of regrants. The grant unit's unit bench checks the served marks in every cycle.
* The unit benches of ``tb/unit/``, which no make target runs. Their results are under Results. The event-pipeline bench's ``+test=threshold`` opens two slots a step and passes the 2,048 slots at its default of 20,000 steps, where it fails, so it was run with ``+events=1000``.
* The slot bias in ``test=list_queue``, beyond the model's own check of each key's class. The run passed on a copy of the RTL whose class function and grant-unit class compare left out the bias, and ``test=rank7_incast_wide`` failed there on its grants.
* Crossings of one round by near-equal messages whose slots share their low three bits, other than the three groups of ``test=rank7_crossings`` on link bank 5, in one turn order, with a filler between every two crossings. Fewer than 16 such messages, and orders in which the unlinks fall at the ends of a class, are not driven.
* ``test=refill_walk_inserts`` bounds its walk loosely, at 2,092 cycles against the 1,170 measured, and its one-class setup straddles a class boundary at 128 classes, where it is not run. ``test=refill_member`` checks the order of its refills by bounds, not by exact prediction.
* ``test=rank7_churn`` and ``test=rank7_pairs`` take ``STALL_CYCLES`` as the count of bank conflicts and print only their rates.
* The 200 cycles that the bench waits after a refill, and the 120 cycles of ``walk_restart``, are shorter than a full walk of the refill search in general. Only ``class_walk`` waits for two full walks.
* Link banks 5 to 7, and their slot bias, in the event-pipeline unit bench, whose slots lie in banks 0 to 4.
* The biased key held at 16,777,215, which needs a key within 896 bytes of that, so a message of nearly 16 MB with ``UNSCHED_BYTES`` set low. The three branches that hold it stay uncovered in the sign-off coverage.
* The exact values of ``STALL_CYCLES`` and ``INTERNAL_EVENTS``, except that they stay 0 where no stall or internal event may happen and that internal events stay within one in 17 header cycles.
* The order among equal keys, except in the two incasts, a refill and a regrant due at once, and a ``SENDER_CAP`` change while a held entry waits with grants enabled.
* Which message a refill takes in the random runs, where it depends on how far the search has walked when the set or the lists change.
* An opening packet that ends beyond the unscheduled allowance.
* Counter saturation, which needs 2\ :sup:`32` events, and ``DELAY_ESTIMATE`` above 65,535 ns.
* Scan, and any ``NUM_CLASSES`` other than the RTL's own in the sign-off runs, since the bench overrides no parameter. Only the rank-7 runs and ``test=last_grants`` of ``make bench-classes`` run at 32 and 128 classes.
* Orders of three or more tests, except in the last entry, and the ordered pairs at any seed but 1.
* Bits 31:21 of ``ABORT``, which the bench always writes as 0.
* An abort amid random traffic. Every abort is written on a quiet pipeline or in one of the directed races.
* An abort ahead of a regrant that was raised before the ``ABORT`` write. The race after the enabling write found the regrant first.
* The cycles that an abort takes from a continuous header stream.
