Malabor-GS specification
========================

Malabor-GS is the receiver-driven grant scheduler of one 800G port of the SmartNIC.
The receive parser sends it one header event per packet.
The block keeps the state of 2,048 messages and 1,024 senders in twenty SRAMs, ranks the messages by the bytes that are still to be granted, and sends grants to the transmit scheduler.
It also reports finished messages to the host and holds the host's configuration registers.
The product places two copies of this hardened block, one per port.

The block runs on one core clock, ``clk``, at 830 MHz (period 1,204.8 ps).
It sustains one header event in and one grant out per cycle, and loses at most one cycle for each bank conflict.
At the 676 Mpps of minimum-size 128-byte packets it needs 0.815 events per cycle.

The ports and registers are listed, with every rule that a testbench needs, in the interface description (*Malabor-GS interface*).
This document gives the structure behind them.

Terms
-----

Message
  One slot of the flow-state store.
  A message is opened by the first header event seen for a free slot and freed when all its bytes have been received, or when the host aborts it.

Key
  The ungranted bytes of a message, its message length less its grant offset.
  A message whose key is zero needs no more grants.

Active set
  The eight messages, of distinct senders, that receive grants.
  They are held in a register array sorted by key, smallest first.

Pending message
  An open message with a key above zero that is not in the active set.
  Every pending message is in exactly one class list, or has its insert queued.
  A member of the active set can stay in the class list that it entered from (a listed member).

Segment
  128 bytes of a message, aligned to the start of the message.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Content
   * - Header ingress
     - ``hdr_ingress``
     - ``clk``
     - skid buffer on the header link, field decode, arbiter between headers and internal events
   * - Flow state
     - ``flow_state``
     - ``clk``
     - eight ``sram_256x128`` banks behind ``bank_port`` wrappers, the E1 to E5 read-modify-write pipeline, forwarding, reorder and completion logic
   * - Sender
     - ``sender_unit``
     - ``clk``
     - four ``sram_256x64`` banks behind ``bank_port`` wrappers, outstanding bytes, total outstanding bytes, queuing-delay estimate
   * - Size class
     - ``size_class``
     - ``clk``
     - eight ``sram_256x32`` link banks, heads, tails, their link words and the occupancy bitmap in flops, the list engine, its operation queue and the refill search
   * - Grant
     - ``grant_unit``
     - ``clk``
     - active set of eight, one-cycle re-rank, grant formation, grant skid buffer, refill and regrant requests
   * - Host
     - ``host_axi``, ``host_regs``, ``cpl_queue``
     - ``axi_clk``, ``clk``
     - AXI4-Lite slave (``axi_clk``), configuration and counters (``clk``), completion queue (``clk``)

The SRAMs are reached only through ``sram_256x128``, ``sram_256x64`` and ``sram_256x32``, which wrap the kit macros ``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_256x32``.
Each macro is single-port, reads in one cycle and has no write mask.
A write cycle returns no usable read data.
Clock gates are reached only through ``clock_gate``, which holds one ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``.

Header event
------------

.. list-table::
   :header-rows: 1

   * - Bits of ``hdr_data``
     - Field
     - Meaning
   * - 10:0
     - slot
     - message slot, 0 to 2,047
   * - 20:11
     - sender
     - sender, 0 to 1,023
   * - 44:21
     - offset
     - byte offset of the packet's first byte in its message
   * - 60:45
     - length
     - payload bytes of the packet
   * - 84:61
     - message length
     - bytes of the whole message, 1 to 16,777,215
   * - 92:85
     - flags
     - bit 0 is ``unscheduled``; the other bits are ignored
   * - 127:93
     - reserved
     - ignored

A packet covers whole segments from its offset, except the message's last packet, which ends at the message length.
The ``unscheduled`` flag is carried for the host's counters and does not change the scheduling.
On ``malabor_gs_kit2_eco1`` the unscheduled flag, flags bit 0 (``hdr_data[85]``), is counted in the register ``UNSCHEDULED`` (*Malabor-GS interface*, section Registers).
``hdr_ingress`` registers a count pulse, ``cnt_unscheduled``, beside ``cnt_header`` for each accepted header whose flag is set, and ``host_regs`` counts it.
No register counts the flag on the released databases, and on every database it still does not change the scheduling.

A header event is a protocol error, changes no state, counts in ``PROTOCOL_ERRORS`` and queues a completion with status 2, when any of these hold:

* the message length or the packet length is zero;
* the offset is not a multiple of 128;
* the packet ends beyond the message length, or its length is not a multiple of 128 and it does not end at the message length;
* the slot is open and the sender or the message length differs from the open message's.

Message life
------------

The header event for a free slot opens the message with the event's sender and message length.
Its grant offset starts at the unscheduled allowance, ``min(message length, UNSCHED_BYTES)``, and these bytes count as outstanding for the sender from then on.
A message whose message length is at most the allowance therefore never needs a grant, and is never in the active set or a class list.

Every header event of an open message updates its receive state at stage E3.
Segments are counted from the receive offset's segment *r* (the receive offset divided by 128):

* The receive offset is the number of contiguous bytes received from offset 0. Segment *r* itself is never received.
* Bit *i* of the reorder bitmap records segment *r* + 1 + *i*, for *i* from 0 to 31.
* A packet that ends beyond the grant offset is dropped. It changes nothing and counts in ``WINDOW_DROPS``. Because the grant offset is never more than 4,096 bytes beyond the receive offset, every other packet lies within segments *r* to *r* + 32.
* The packet's segments at or above *r* that are not yet recorded are accepted, and their bytes are the accepted bytes (128 a segment, less for the message's last segment).
* A packet with no accepted segment is a duplicate. It changes nothing and counts in ``DUPLICATES``.
* The receive offset then advances over every received segment from *r* on, and stops at the message length.

The accepted bytes of a packet are subtracted from the sender's outstanding bytes and from the total outstanding bytes.
Since no packet beyond the grant offset is accepted, a sender's outstanding bytes are the sum, over its open messages, of the grant offset less the bytes received, and never fall below zero.
When the receive offset reaches the message length, the message completes: its slot is freed and a completion with status 0 is queued.
Its key is then zero, so it is neither active nor pending.

Abort
-----

A sender that fails, or a packet that is lost for good, leaves a message open with granted bytes that will never arrive.
Those bytes stay in the sender's outstanding bytes and in the total, so the sender can stay at ``SENDER_CAP`` and the delay estimate can stay above ``DELAY_LIMIT``.
The host releases such a message by writing its slot and sender to the ``ABORT`` register.

``host_regs`` turns the write into an abort event (event kind 3) with that slot and sender.
It passes through E1 to E5 like a header, and at E3 it finds the slot in one of two states:

* The slot is open under the named sender. The abort takes effect: the message's granted-but-unreceived bytes, its grant offset less the bytes received, are subtracted from the sender's outstanding bytes and from the total, the slot is written back free, and a completion with status 1 is queued with the message length. If the message is in the active set it leaves the set, which requests a refill, and an unlink is queued at E5 if its entry is listed. If it is pending, an unlink from the class list of its present key is queued at E5.
* The slot is free, or open under another sender. The abort is refused and changes nothing, and a completion with status 3 is queued with a message length of zero.

An abort never issues a grant and never enters the set.
The bytes received are the receive offset plus the bytes of every segment recorded in the reorder bitmap, where the message's last segment counts only its bytes below the message length.
Because a packet is accepted only if it ends at or below the grant offset, the released bytes are exactly the message's share of the sender's outstanding bytes, and never negative.

The block keeps no record of an aborted message.
A header that reaches E3 after the abort finds the slot free and opens a new message, as for any free slot, with the header's sender and message length.
So the receive parser should stop the slot's flow before the host aborts it, and a packet that still arrives opens the slot again, which the host can abort once more.

Abort events are rare, so the pipeline keeps them off its forwarding paths.
An abort waits in E1 while an event of its slot is in E2, E3 or E4, and such a cycle counts in ``STALL_CYCLES``.
It therefore reads the slot's word at E2 from the bank or its write entry, which hold the final result of every older event of the slot.
E3 works out the released bytes from that word alone, and E4 passes them to the sender unit as a negative change of the outstanding bytes.
Events behind the abort take the free slot from it by the usual forwarding.

Grants
------

A grant may be issued for a message at stage E4 of any of its events, if the message is in the active set after that stage's re-rank.
The new grant offset is ``min(message length, receive offset + GRANT_WINDOW)``, with the receive offset after this event.
A grant is issued only if it advances the grant offset, and is held back while any of these hold:

* ``CONTROL.GRANT_ENABLE`` is 0;
* the sender's outstanding bytes are at least ``SENDER_CAP``;
* the queuing-delay estimate of the previous cycle exceeds ``DELAY_LIMIT``.

The queuing-delay estimate in ns is ``(total outstanding bytes * 41) >> 12``, which is the total divided by the 100 bytes per ns of the downlink, within 0.1%.
Because the estimate is one cycle old, the total can exceed the limit by at most one grant's bytes.

The granted bytes are added to the sender's outstanding bytes and to the total.
The grant carries the slot, sender, new grant offset, message length and priority level.
The priority level is the message's rank in the active set after the re-rank, 0 for the smallest key.

``GRANT_WINDOW`` is at most 4,096, the 32 segments of the reorder bitmap, so a sender that obeys its grants never sends a packet beyond the window.

Active set and re-rank
----------------------

The active set holds up to eight entries of {valid, key, slot, sender}, sorted by key with the smallest at rank 0, and with no two valid entries of one sender.
An entry's key is the message's key after its last grant.

At stage E4 the event's message is the candidate.
Its ranking key is the key that it would have after this event's grant, if one is possible (it advances and is not held back), and its present key otherwise.
In one cycle the grant unit compares the candidate's ranking key, slot and sender with all eight entries, encodes the candidate's place and shifts the array:

#. A candidate that is already in the set is taken out and inserted again at its new key's place. If its key becomes zero, it leaves the set and a refill is requested.
#. A candidate whose sender holds another entry replaces that entry only if its ranking key is smaller. The replaced message becomes pending.
#. Otherwise a candidate enters if the set has a free entry, or if its ranking key is smaller than that of the entry at rank 7, which then leaves and becomes pending.
#. A candidate that does not enter stays pending, or becomes pending if this was its opening event.

Equal keys keep the older entry ahead.

Each entry carries a listed mark, which moves with it.
A pending message that enters keeps its place in its class list when its ranking key is above zero and of the same class as its present key, the class that it is listed in.
Its entry is then marked listed, and no list operation is queued.
When the class changes, an unlink from its class list is queued at E5 and the entry is not listed.
A message that enters at its opening event is not listed.
A listed member whose own event (a header, a regrant or an abort) gives it a ranking key of another class, or takes it out of the set, gets an unlink queued at E5, with the class of its key before the event.
So a listed member's key is always of the class that it is listed in.
A displaced member (rule 2 or 3) that is listed is pending again at its place in its class, and no operation is queued.
A displaced member that is not listed, and a message that becomes pending at its opening event, get an insert into the class list of the key, queued at E5.
An eviction between messages that keep their classes therefore costs the list engine nothing.

A message whose key becomes zero while it is not in the active set (which happens at opening) is never inserted.

The candidate is found in the set by its slot and sender, and its entry takes its ranking key.
An event whose slot is in the set under another sender is not a candidate, because it is a stale regrant or a protocol error.
The grant unit cannot tell any other protocol error from a header, so the pipeline gives it a header that is a protocol error with ``e4_valid`` low.
The candidate counts as the youngest entry, so it is placed behind every entry of an equal key, also when it was in the set already.
A candidate whose ranking key is zero because of this event's grant takes that grant at rank 0 with ``e4_in_set`` high, and holds no entry afterwards.
It displaces nobody, and a pending one gets an unlink.
For a candidate that is not in the set after the re-rank, ``e4_rank`` has no meaning.

A refill event with ``e4_refill_ok`` low changes nothing, and neither does a regrant event whose message is no longer in the set.
A confirmed refill whose slot is in the set is stale, because an earlier refill has just put the message there while the search saw the set a cycle late.
It changes nothing either, and the grant unit raises ``e4_refill_stale``, so that the search starts again as after a dropped refill.

An abort (event kind 3) is given to the grant unit only when it takes effect, with ``e4_open`` low, ``e4_can_grant`` low and ``e4_key_granted`` equal to ``e4_key_now``, which for an abort is the message's key before the abort.
If the message is in the set, it leaves it as any candidate whose message closed, with an unlink if its entry is listed.
Otherwise, if its key is above zero, it is pending, and the grant unit answers ``e4_op_unlink``.
An abort takes no grant, marks nothing held and displaces nobody.
A refused abort reaches the grant unit with ``e4_valid`` low, like a protocol error.

The grant unit takes a grant as held back when ``e4_can_grant`` is low and ``e4_key_granted`` is below ``e4_key_now``.
The pipeline therefore gives ``e4_key_granted`` as the key after the grant that the window allows, whether or not that grant is held back.
The entry is marked held when it takes its place, and the mark moves with it.
Held entries get their regrants in turn.
Each entry also carries a served mark, which ``regrant_take`` sets and which moves with the entry, also when the entry's own event places it again. A message that enters the set starts without it.
While ``hold_clear`` is high and an entry is held, ``regrant_valid`` is high with the slot and sender of the held entry nearest rank 0 that is not served.
When every held entry is served, a new round begins: the held entry nearest rank 0 is shown, and the ``regrant_take`` of that entry clears every other served mark.
``regrant_take`` is given in a cycle in which ``regrant_valid`` is high, and clears that entry's held mark.
Because ``hold_clear`` does not cover ``SENDER_CAP``, a regrant may find its sender still at the cap, and its entry is then marked held again.
Such regrants repeat, within the share of cycles that internal events may take, and the entries behind one whose sender stays at the cap get their turn in between.

The grant unit keeps ``refill_need`` high while the set has a free entry and no refill is in flight.
A refill is in flight from its ``refill_take`` until its ``refill_done``, so one refill at most is in flight at a time.
``set_changed`` is a register output, high in the first cycle in which an entry that came or went shows on ``active_valid`` and ``active_sender``.
A member that only changes its key does not raise it.

The grant skid buffer counts its output register as one of its eight entries, and ``gnt_free`` is a register output.

Internal events
---------------

The grant unit raises two kinds of internal event, and the host a third, which pass through the same pipeline as headers:

Refill
  When the set has a free entry, the list engine's refill search names a pending message (slot, sender, class).
  The refill event reads its state, confirms at E4 that it is still open, pending and of that class, and offers it as a candidate.
  Only one refill is in flight at a time.
  One that finds the message changed, or already in the set, is dropped, and the search starts again.

Regrant
  An active message whose grant was held back is marked held.
  When the hold-back conditions clear, the grant unit raises regrant events for the held entries in turn, nearest rank 0 first, so that no message waits for a packet that will not come.

Abort
  The host's ``ABORT`` write, held in ``host_regs`` until ``hdr_ingress`` takes it (see "Abort").
  Only one abort is held at a time, because the write completes only once its event has been taken.

When more than one internal event waits, an abort goes first, then a refill, then a regrant.
An abort can wait behind a header stream like the others, and the next abort needs another AXI write, so it never holds a refill or regrant back for long.
``hdr_ingress`` gives an internal event the cycle when no header is offered, or when the pipeline would stall anyway.
An internal event that has waited 16 cycles takes the next header cycle.
Internal events therefore take at most one cycle in 17 from a continuous header stream, and only header events count towards the rate.
The exception is an abort, which can take up to four cycles of the stream, because it then waits in E1 for up to three cycles while headers of its slot leave E4.

Event pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - accept
     - the header handshake loads the ingress skid buffer, which holds two headers because ``hdr_ready`` is a register output
   * - E1
     - decode, bank conflict check, hit check against every event in flight and every write entry, read address to the flow-state bank and the sender bank; an abort waits here while an event of its slot is in E2 to E4
   * - E2
     - bank data returns, bank mux, merge with every younger result of the same slot or sender
   * - E3
     - receive update: receive offset, reorder bitmap, accepted bytes, completion; precompute of the new grant offset and the key after a grant
   * - E4
     - grant unit re-ranks the active set, decides admission, eviction and the grant; outstanding bytes of the sender and the total
   * - E5
     - write-back into the flow-state and sender banks, grant into the grant skid buffer, list operation into the list queue, completion into its queue

A header accepted at clock edge *n* has its grant on the grant link from edge *n* + 5 when there is no contention, so ``gnt_valid`` is first sampled high at edge *n* + 6. The latency is therefore 6 cycles, against a limit of 8.

Fields and forwarding
~~~~~~~~~~~~~~~~~~~~~

Each field is written by exactly one stage:

.. list-table::
   :header-rows: 1

   * - Store
     - Field
     - Written at
   * - flow state
     - receive offset, reorder bitmap
     - E3
   * - flow state
     - state, sender, message length
     - E3 (opening and freeing)
   * - flow state
     - grant offset
     - E4
   * - sender
     - outstanding bytes
     - E4

At every stage, an event takes each field from the youngest older event of the same slot (flow state) or sender (sender state) that has already computed that field in a stage register, and otherwise from the value merged at E2.
At E2 the merge takes, youngest first, the E3, E4 and E5 registers, then the bank's write entry, then the bank's read data.
So the result of an event at E4 reaches the next event at its E4, and the event after that at its E3.

Bank ports and write entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank sits behind a ``bank_port`` with a one-entry write entry.
The entry holds the last write to its bank, either pending (not yet in the SRAM) or retired (already in it), with its address.

* An E5 write to a bank that has no read this cycle goes into the SRAM, and the entry holds it as retired.
* An E5 write to a bank that is read this cycle goes into the entry as pending. A pending write retires in the bank's next cycle without a read.
* A second write to the pending entry's address replaces it.
* A read whose address matches an event in E2 to E5 or the bank's entry (pending or retired) is not issued. The event takes the data from forwarding.
* An event stalls in E1 for one cycle only when its read must be issued to a bank whose entry is pending at another address while E5 writes that bank at a third address. In that cycle the bank retires the pending write, and the new write becomes pending.
* A pending write that meets an E5 write to another address of its bank, in a cycle without a read, retires in that cycle, and the new write becomes pending.
* While an event in E1 takes its data from the entry, an E5 write to another address of the bank goes into the SRAM and leaves the entry as it is.

Because the entry keeps a retired write until the next write to its bank, a read that is skipped never loses its data when the older event leaves E5.
Random traffic over eight flow-state banks and four sender banks loses about 0.04 cycles per event to stalls, and the rate of 676 Mpps holds for traffic spread over the banks.
A stream that keeps reading one bank can fall to one event in two cycles, which the rule of one cycle per bank conflict allows.
Six or more messages in turn on slots that share their low three bits, or on senders that share their low two bits, lose a cycle on nearly every event, and five such messages run at about 0.56 events a cycle.
An event stalls at most one cycle, even when both of its banks conflict.
One sender or one message at line rate loses nothing, because its reads hit in flight.

Backpressure
~~~~~~~~~~~~

E1 takes an event only while the grant skid buffer and the completion queue each have room for every event in E1 to E5 (six entries), and while the list queue has room for two operations of each.
Accepted headers wait in the ingress skid buffer while E1 is held back, and an internal event, an abort included, may enter E1 ahead of them.
``hdr_ready`` depends only on the ingress skid buffer, and falls once it holds two headers.
So a low ``gnt_ready`` or ``cpl_ready``, or a full list queue, holds E1 back and then ``hdr_ready`` low, and loses nothing.

Flow-state entry
~~~~~~~~~~~~~~~~

A flow-state word holds one slot.
A free slot reads as zero, after the SRAM clear and after its message completes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - open
   * - 10:1
     - sender
   * - 34:11
     - message length
   * - 58:35
     - grant offset
   * - 75:59
     - receive offset in segments (*r*)
   * - 107:76
     - reorder bitmap
   * - 127:108
     - 0

Every event writes its slot's word back at E5, also when nothing changed, so that the write entry holds it for a younger event whose read was skipped.
When the event in E1 takes its data from a write entry and E5 writes the same bank at another index, the E5 write goes straight into the SRAM and the entry keeps its word until E2 has taken it.
An event that is held back for room still reads its bank or takes its write entry, so that the banks do not wait for the acceptance rule, and E2 ignores the data of a cycle in which no event issued.

A header that opens a message sets the grant offset to the allowance and counts the allowance as outstanding, even when its own packet ends beyond it.
The packet is then a window drop, and the message stays open.

The event in E4 may change the grant offset while the next event of the slot is in E3.
E3 therefore works out the window drop, the present key, whether a grant advances and the bytes that it grants, both with and without that grant, and E4 chooses with the grant bit of the event ahead, which is then in E5.

``e4_key_granted`` equals ``e4_key_now`` for an event that cannot grant: a closed message, or an internal event whose sender is not the slot's.
A refill is confirmed (``e4_refill_ok``) when the slot is open under the refill's sender, its present key is above zero and the class of that key is the refill's class.
A refill right behind an event of its slot that takes a grant is not confirmed, because its message is then in the set.
Otherwise whether the message is pending rather than active is left to the grant unit, which looks it up in the set and takes a refill of a member as stale.

Sender entry
~~~~~~~~~~~~

A sender word holds the sender's outstanding bytes in bits 23:0, and bits 63:24 are 0.
No message has more than 4,096 bytes granted and not yet received, so a sender's outstanding bytes, and the total, are at most 2,048 times 4,096 bytes and fit in 24 bits.

The ``SENDER_CAP`` test of an event compares the sender's outstanding bytes as the older events left them, before this event's own allowance, accepted bytes and grant.
E3 keeps both values that the event in E4 can leave (with and without its grant) and their cap tests, and E4 chooses in the same way as for the grant offset.

The total is a register that adds each E4 event's allowance and grant and subtracts its accepted bytes.
The over-limit flag is registered together with the total, so the event in E4 sees the estimate of the total after every older event, and only its own grant can take the total beyond the limit.
To keep the multiply off that path, the flag compares the total with the smallest total whose estimate exceeds the limit, ceil((``DELAY_LIMIT`` + 1) * 4,096 / 41) bytes.
The block works this threshold out one bit a cycle after reset and after every change of ``DELAY_LIMIT``, and holds grants back for those 30 cycles.
``DELAY_ESTIMATE`` is registered from the total one cycle later, and saturates at 65,535 ns, which a total above about 6.5 MB reaches.

Model-checked properties
~~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models in ``murphi/`` check the messages between the units and the pipeline that carries them, at three slots, two senders, an active set of two and two classes.
You run both with ``make model``, and ``make model-without-fixes`` runs them with one rule taken out at a time.
Neither runs in CI.
The models predate the listed mark of "Active set and re-rank", so in them a member is never in a class list, and their ownership property below describes the block as it was before that rule.

The message model lets every unit act at any time, so that every order of its messages is tried.
A message that a unit does not expect in its state is an error, for example an unlink of a slot that is not in its class or an insert of a slot that is already listed.
Two events can be in flight between acceptance and E5, and the list queue holds two operations.
The host can abort any slot, under the slot's sender or another one, and the abort passes the pipeline and acts at E4 as "Abort" states.
The packets of an aborted message that follow its abort find the slot free.
Outstanding bytes are counted in windows, per sender and in total.
A grant adds one, an accepted packet takes one away, and an abort takes away its message's window if that window has been granted and not received.
When traffic stops, one sender may fail and send nothing more, and the host then aborts each of its open messages.

The pipeline model runs E1 to E5 cycle by cycle with two flow-state banks (slots 0 and 2 share one), one sender bank for both senders, the write entries, the hit check, the forwarding of "Fields and forwarding", the stall, the list input register, queue and engine timing, and the refill search with its one-cycle-late view of the set.
Each field is a count of updates.
The model marks every copy of a field in the stage registers, entries and banks as newest or not, and an event that takes an older copy at the stage that modifies the field is an error.
The receive offset stands for every field that E3 writes, and so also for the open state that an abort clears.
The host writes ``ABORT`` at any time, and the abort enters E1 in the next cycle without a header, ahead of a refill or a regrant.
It waits in E1 as "Abort" states, uses the receive and grant offsets at E3 and the outstanding bytes at E4, and clears the open state at E3.
It leaves the set or queues its unlink at E4, and writes the free word back at E5.
Its grant offset is checked at the end of E3, after the event in E4 has written its own.
A run ends after seven headers, or after five headers and one abort, or four headers and two aborts.
A bank of two slots cannot stall, so further runs put all three slots in one bank.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - ownership
     - Every message with ungranted bytes is in exactly one place: the active set, one class list, or an insert still on its way to the engine. The check replays the operations in the queue, the input register and E5 in order, so an aborted message must be in no place once its unlink has been applied. A message that an abort freed at E3 keeps its place until the abort's E4.
   * - data
     - E3 takes the newest receive offset, E4 the newest grant offset and outstanding bytes, and a pipeline without events leaves the newest count in each bank or its entry. An abort takes the newest receive and grant offsets at E3 and the newest outstanding bytes at E4, and a header behind it takes the freed slot at E3. In the message model, the outstanding bytes of each sender are the sum, over its open messages, of the grant offset less the bytes received, and the total is the sum over the senders. Neither goes below zero, so both are zero when no message is open.
   * - order
     - The engine applies list operations in the order that E4 decided them, so an unlink never misses its slot and an insert never finds it listed. This holds for the unlink of an aborted pending message as well. The active set stays sorted, with distinct senders.
   * - deadlock
     - Once headers and aborts stop, no state of the message model is stuck before every message has drained. After a sender fails, every state can still reach one in which every message is closed, through the host's aborts of that sender's messages (a liveness property). The pipeline model never comes to rest with a free entry while a message of an inactive sender is pending, nor cycles without change outside such a rest.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Result
   * - message model
     - 5,440,753
     - 69
     - pass
   * - message model, two aborts, no hold-back changes
     - 12,174,628
     - 163
     - pass
   * - message model, a failed sender, no hold-back changes
     - 3,003,437
     - 87
     - pass, liveness proved
   * - pipeline model, two banks
     - 3,850,368
     - 82
     - pass
   * - pipeline model, one bank
     - 1,320,001
     - 23
     - pass, the stall taken
   * - pipeline model, two banks, one abort
     - 3,908,318
     - 70
     - pass
   * - pipeline model, one bank, one abort
     - 4,195,704
     - 78
     - pass, the stall taken
   * - pipeline model, two banks, two aborts
     - 4,915,519
     - 89
     - pass
   * - message model, a walk waits after a set change
     - 5,490,014
     - 67
     - pass
   * - pipeline model, no retired entry
     - 49,752
     - 0
     - fails, stale receive offset
   * - pipeline model, E5 replaces an entry that E1 has hit
     - 702,376
     - 11
     - fails, stale receive offset
   * - pipeline model, one bank, a pending write dropped
     - 1,325,945
     - 21
     - fails, lost write
   * - pipeline model, an abort that does not wait in E1
     - 99,312
     - 1
     - fails, stale grant offset

Times are with four threads on a machine shared with other jobs, from one run of ``make model`` and one of ``make model-without-fixes``.
A failing run stops at its first error, so its count of states changes from run to run with the order in which the four threads work.

Both list races of the design review occur in the runs: a header that admits a message whose refill is in flight, and an unlink decided while the insert of the same slot has not reached the engine.
No message is ever in two places.
The retired write entry is needed: without it, a read skipped because the older event is in E5 finds no data at distance four.
The entry keeping of "Flow-state entry" is needed as well: if the E5 write replaced the entry that E1 has hit, the skipped read would find no data.

The wait of an abort in E1 is needed too.
Without it, an abort that enters E1 right behind a header of its slot is at E3 while that header grants at E4.
The abort then works out its released bytes from the grant offset before the grant, and the granted bytes stay outstanding with no message open.
The run without the wait gives the abort every forwarding path of a header, and still fails, because the grant is written at E4 in the same cycle.
With the wait, no event of the abort's slot is ahead of it in E3 to E5 while it is in E2 or E3.
So its word comes from the bank or the write entry, and an event in E5 that its read hit at E1 has reached the write entry by then.
The covers of the runs with aborts show an abort against a packet, a refill and a regrant of its message, aborts of an active, a pending and a free slot and under another sender, two aborts in flight, an abort waiting in E1, and a header right behind an abort that opens the freed slot.

The models take these rules where the sections above leave a case open:

* In a cycle without a read, an E5 write to a bank whose entry is pending at another address retires the pending write, and the new write becomes pending, as in the stall cycle. The first rule of "Bank ports and write entries" alone would drop the pending write, which the one-bank run shows.
* An insert carries its message's sender, and the search takes the sender from the link word, because a slot can still be listed after its message has entered the set, completed or been aborted, while its unlink is on its way. The refill carries that sender, and the check at E4 drops the refill.
* A walk that saw the set change starts again at its end. With a walk that waits instead, the message model still passes at this size, because the missed slot is found at the next change of the set.
* A packet of an aborted message that reaches E3 after the abort opens the free slot with its own message length, as "Abort" states for a header. If a new message of the packet's sender is open on the slot by then, the message model takes the packet as a duplicate, and under another sender as a protocol error.
* After traffic stops, the host aborts only open messages of the failed sender, under the right sender and one at a time.

The pipeline model leaves out the accept stage and the 16-cycle rule for internal events, the grant and completion buffers, the host registers and the reorder bitmap.
A key is a whole number of windows, up to two, and each slot has a fixed sender, so the pipeline model aborts only under the slot's own sender and refuses only aborts of a free slot.
A packet's meaning is decided at E3 from the message's state, so a packet may answer a grant of the same cycle, which only widens the cases tried.
The message model leaves out the one-cycle-late view of the set, host hold-back changes while events are in flight, and duplicates of active messages.
It does not let a late packet that meets a new message of its sender be accepted into that message's window, which the block may do.

The whole message model runs past five minutes, so each run leaves a part out.
A run with one abort and the hold-back changes had explored 19.7 million states when it was stopped at five minutes, and one with one abort and a failed sender took 360 s.
So the run with aborts has no hold-back changes, the run with a failed sender has no abort before traffic stops, and the other two runs have neither.
In the runs without a failed sender, the deadlock check is that no state is stuck, which does not rule out a cycle that never drains.
A pipeline run with six headers and one abort had explored 14.3 million states when it was stopped at five minutes, so the abort runs have five headers or fewer.

Each counterexample is a directed case in ``tests/cases``: "Skipped read behind a retiring write", "Entry hit while E5 writes the bank elsewhere", "Pending write meets a write to another address", "Regrant behind a header of its message" and "Abort right behind a header that grants", with "Refill against a header of the same message" and "Eviction against the next packet of the evicted message" for the two list races.

Size-class lists
----------------

The pending messages are held in size classes of at least 1,024 bytes.
``NUM_CLASSES`` (32, 64 or 128) sets their resolution through *M* = ``log2(NUM_CLASSES) - 5``.
A message on slot *s* with a key *k* above zero is classed by its biased key *b* = *k* + 128 (*s* mod 8), which is held at 16,777,215 when the sum is larger:

* below the split 2^(13 + *M*) bytes, the class is ``b >> 10``, so these classes are 1,024 bytes wide;
* from the split up, the class is ``2^(3 + M) + (((e - 13 - M) << M) | m)``, where *e* is the position of the leading one of *b* and *m* is the *M* bits below it, so 2^*M* classes cover each power of two.

.. list-table::
   :header-rows: 1

   * - ``NUM_CLASSES``
     - Split (bytes)
     - Classes used
     - Class number (bits)
   * - 32
     - 8,192
     - 19
     - 5
   * - 64
     - 16,384
     - 36
     - 6
   * - 128
     - 32,768
     - 68
     - 7

No class is narrower than 1,024 bytes, so a message of 128-byte packets keeps its class for at least eight of its events, which the list engine's rate needs.
The bias moves the class boundaries of each message by up to 896 bytes, so that messages of near-equal keys on different slots cross a boundary in different rounds.
The classes therefore sort the pending messages to within one class, and a message may be refilled ahead of a slightly smaller one on another slot.
The block is built with ``NUM_CLASSES`` 64.

Each class is a doubly linked list of slots, in insertion order.
A listed member that is displaced keeps the place of its insert, so it can stand ahead of messages that became pending while it was in the set.
The link word of a slot is in link bank ``slot[2:0]`` at index ``slot[10:3]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - previous slot
   * - 21:11
     - next slot
   * - 31:22
     - sender

The head and tail slot of each class, their link words and the occupancy bitmap are in flops.
The head's previous field and the tail's next field are not used, and the tail's own word is kept only in flops until another slot is inserted behind it.

List engine
~~~~~~~~~~~

The engine takes operations from its queue in order and runs one at a time.
The queue has 32 entries behind a register that takes up to two operations a cycle from E5, and ``lop_free`` counts the operations in that register as taken.
Each entry sits behind its own clock gate, because an entry is written far less often than once a cycle.
Either operation of a cycle may come alone.
An unlink that reaches the queue while the newest entry is an insert of the same slot takes that insert back, unless the engine takes the insert in that cycle, and neither operation reaches the engine.
The queue keeps the newest entry's slot and kind in a register for this compare, and after a take-back with nothing pushed behind it the entry below is not taken back.
The class is formed from the key and slot in that register, so the queue holds only the class number.
Only the used classes have head and tail registers, in groups of eight with a shorter last group.

.. list-table::
   :header-rows: 1

   * - Operation
     - Bank accesses
     - Cycles
   * - insert at the tail of an empty class
     - none
     - 1
   * - insert at the tail of a class
     - 1 write (the old tail's word, from flops), none when the old tail is also the head
     - 1
   * - unlink of the only slot
     - none
     - 1
   * - unlink of the head or the tail
     - 1 read (the new head's or tail's word), none when it is the other end
     - 2, or 1 without a read
   * - unlink from the middle
     - 1 read of the slot, then 1 read and 1 write for each neighbour that is not an end of the list
     - 2 to 5

The engine reads a head's word only from the head flops, so the bank copy of a head's word may be stale.
The neighbours of an unlinked middle slot are read in one cycle and written in the next when they lie in different banks, which takes three cycles in all.
Neighbours in one bank are read and written one after the other, so the worst operation takes five accesses and five cycles.
A neighbour's new word is formed from its read data in the cycle that the data returns.

Each operation finishes its writes before the next one starts, so no link word is in flight between operations and nothing needs to be forwarded.
The next operation starts in the cycle after one ends, so the engine keeps up with an insert in every cycle.
An event queues at most one unlink, for its own message, and one insert, for a displaced member that is not listed or for its own message at its opening event.
A message that passes through the active set costs the engine at most one unlink and one insert, however often it is displaced and enters again without a change of class.
An eviction between messages that keep their classes queues nothing, so a stream of such evictions runs at one event a cycle.
A message changes class only when its biased key crosses a class boundary.
Each change costs an unlink at that event and an insert when the message is displaced, up to six engine cycles.
Because no class is narrower than 1,024 bytes, a message of 128-byte packets changes class at most once in eight of its events, at every class count, which is at most 0.75 engine cycles an event, within the 1.23 cycles an event that 0.815 events a cycle leave.
Longer packets change class more often per event, but the line rate bounds the bytes granted, about 120 bytes a cycle at 800 Gb/s.

Messages of near-equal keys that take turns at rank 7 would otherwise cross a boundary within a few events of each other and queue their operations faster than the engine runs them.
The bias spreads those crossings over eight rounds, one for each value of ``slot[2:0]``.
E1 holds only once fewer than 12 queue entries are free, so the queue absorbs a backlog of 20 operations, which is the crossings of 12 messages in one round.
The rate therefore holds while no more than 12 messages whose slots share their low three bits cross one boundary in one round.
The engine does not hold the requirements' rate for every stream.
Pending messages that take their last grants within a few events of each other each queue an unlink, which takes two cycles at a class head and up to five in the middle of a class, so a round of such last grants fills the queue and holds E1.
Where the neighbours of the unlinked slots lie in one link bank, every unlink must read and write that bank twice, so no engine on these banks holds the burst (*Malabor-GS design review*, DR-47 to DR-50, and *Malabor-GS open points*).

Two messages that displace each other while they change class cost one operation an event, because each unlink takes back the insert of its own message, which the event before queued last.
In the unit testbench, random traffic of equal numbers of inserts and unlinks took about 2.1 accesses and 1.9 cycles per operation.
The workload run reports the mean accesses per operation and the cycles that ``hdr_ready`` was low for a full list queue.

Refill search
~~~~~~~~~~~~~

The search runs in the cycles when the engine has no operation in progress and none ready to start.
It keeps its position (class and slot, with the slot's sender and next field) between steps, and takes one step a cycle.
A step checks the sender of the position against the active set, and either offers the slot or moves on.
It moves to the next slot of the class by a bank read, or from the tail flops when the next slot is the tail.
At the tail of a class it moves to the head of the next occupied class, from flops.
It starts at the head of the smallest occupied class.
The search registers ``active_valid``, ``active_sender`` and ``set_changed``, so it sees the active set one cycle late.

An offered slot stays offered while its sender is not active, and ``refill_valid`` is the offer while ``refill_need`` is high.
Because the search sees the set one cycle late, a refill taken just after its sender entered the set can name an active sender, and E4 then treats it like any candidate whose sender holds an entry.
After ``refill_take`` the search does not offer that slot again until it starts again, and moves on from it once ``refill_need`` is high and the engine is idle.

The search starts again from the smallest occupied class when any of these happen:

* ``refill_restart`` is high, for a refill that was dropped at E4 or found stale by the grant unit;
* an operation unlinks the slot at its position;
* an operation inserts into a class below its position while ``refill_need`` is low;
* ``set_changed`` is high while the search holds an offer or a taken slot, while it waits, or while it walks with ``refill_need`` low.

A set change or an insert below the position during a walk while ``refill_need`` is high does not restart the walk, so that frequent changes cannot keep a needed refill from being offered.
Instead, a walk that reaches the last tail without a find after such a change starts again at once.
An operation that changes the next field of the slot at the position (an insert behind it, or an unlink of its next slot) also updates the search's copy of that field, even in the cycle when the slot's word is still arriving from its bank.
Its longest walk is the number of listed slots, pending messages and listed members, at most 2,048 steps, counted in cycles when the engine is idle.
When it has walked every class without a find and the set has not changed during the walk, it waits until an operation starts or the set changes.

Clocks and resets
-----------------

``axi_clk`` runs at half the core clock, from the same source, with its rising edges on every other rising edge of ``clk``.
The block has no asynchronous clock and no synchronizer.
Requests pass from ``host_axi`` to ``host_regs`` and back with a four-phase handshake on registered levels, and each path between the clocks is timed in one core period.

Each domain has its own synchronous, active-low reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domain sees
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the core pipeline, lists, active set, grant buffer, completion queue, configuration and counters; then 256 cycles of SRAM clear
     - AXI accesses complete with SLVERR until the core is out of reset; an access in flight when the reset starts completes with SLVERR
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite slave and its handshake
     - the core keeps scheduling; a write in flight may or may not take effect

``hdr_ready``, ``gnt_valid`` and ``cpl_valid`` are low during ``rst_n`` and during the SRAM clear.
The AXI ready and valid outputs are low during ``axi_rst_n``.
The minimum lengths cover two ``axi_clk`` edges for the other domain to see the reset, and the clearing of every pipeline stage and handshake register.

Scan
----

In the ``shift`` mode both clock ports run at 100 MHz and ``scan_en`` is high.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``.
Chains are stitched by location after placement.
The clock gates pass the clock while ``scan_en`` is high.

Floorplan
---------

The block is a 4:1 strip between the receive pipeline to the north and the transmit engine to the south.
From west to east it holds the host unit, the sender banks, flow-state banks 0 to 3, the centre logic (header ingress under the north header pins, the update logic, the grant unit over the south grant pins), flow-state banks 4 to 7, and the class link banks with the list engine.
The macros' pins are on their west edge, so each pair of macros is mirrored to face a shared channel.
Read data is combined along the strip in an AND-OR chain at each pair, and one write bus and one read address bus serve every bank of a store.
The outline and the derived sizes are in *Malabor-GS floorplan and clocking*.

Unit interfaces
---------------

The units meet in ``malabor_gs`` through the signals below.
All of them are in the ``clk`` domain except the host request, which ``host_axi`` drives from ``axi_clk``.
Widths are in bits, and a name ending in ``_q`` is a register output.

Pipeline to grant unit (stage E4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The E4 inputs come from the E4 stage register after forwarding.
The grant unit answers in the same cycle, and updates the active set at the end of it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``e4_valid``
     - 1
     - to grant
     - an event is in E4 and will leave it this cycle
   * - ``e4_kind``
     - 2
     - to grant
     - 0 header, 1 refill, 2 regrant, 3 abort
   * - ``e4_slot``, ``e4_sender``
     - 11, 10
     - to grant
     - the event's message
   * - ``e4_open``
     - 1
     - to grant
     - the message is open after E3 (not freed, not a protocol error on a free slot)
   * - ``e4_opened``
     - 1
     - to grant
     - this event opened the message
   * - ``e4_key_now``
     - 24
     - to grant
     - key before this event's grant, or before the abort
   * - ``e4_key_granted``
     - 24
     - to grant
     - key after a grant by this event
   * - ``e4_can_grant``
     - 1
     - to grant
     - a grant would advance the grant offset and is not held back
   * - ``e4_refill_ok``
     - 1
     - to grant
     - for a refill, the message is still pending in the class that the search named
   * - ``e4_refill_stale``
     - 1
     - from grant
     - a confirmed refill whose slot is in the set; it changes nothing
   * - ``e4_in_set``
     - 1
     - from grant
     - the message is in the active set after the re-rank
   * - ``e4_grant``
     - 1
     - from grant
     - issue a grant (``e4_can_grant`` and ``e4_in_set``)
   * - ``e4_rank``
     - 3
     - from grant
     - the message's rank after the re-rank
   * - ``e4_op_unlink``
     - 1
     - from grant
     - unlink the message from its class (a pending message entered into another class, a listed member changed class or left, or a pending message took its last grant or was aborted)
   * - ``e4_op_insert``
     - 1
     - from grant
     - insert the message into its class (it became pending)
   * - ``e4_evict_valid``, ``e4_evict_slot``, ``e4_evict_sender``, ``e4_evict_key``
     - 1, 11, 10, 24
     - from grant
     - an entry that is not listed left the set for the candidate and must be inserted into its class

The pipeline registers these answers into E5, forms the grant and the list operations there, and sends the grant to ``grant_unit``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``e5_grant_valid``, ``e5_grant_data``
     - 1, 96
     - to grant
     - a grant for the skid buffer, in the ``gnt_data`` format
   * - ``gnt_free``
     - 4
     - from grant
     - free entries of the grant skid buffer (8 entries)
   * - ``refill_need``
     - 1
     - from grant
     - the set has a free entry and no refill is in flight
   * - ``refill_done``
     - 1
     - to grant
     - a refill event left E4 (found or dropped)
   * - ``refill_take``
     - 1
     - to grant
     - a refill event was accepted into E1; ``refill_need`` stays low from then until ``refill_done``
   * - ``regrant_valid``, ``regrant_slot``, ``regrant_sender``
     - 1, 11, 10
     - from grant
     - a held entry asks for a regrant event
   * - ``regrant_take``
     - 1
     - to grant
     - the regrant event was accepted into E1
   * - ``hold_clear``
     - 1
     - to grant
     - the hold-back conditions are clear this cycle (enable set, delay estimate within the limit)
   * - ``active_valid``, ``active_sender``
     - 8, 80
     - from grant
     - the senders in the active set, for the refill search
   * - ``set_changed``
     - 1
     - from grant
     - the active set changed this cycle

Pipeline to size class
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``lop_valid``
     - 2
     - to list
     - up to two list operations this cycle, operation 0 first
   * - ``lop_unlink``
     - 2
     - to list
     - 1 unlink, 0 insert, for each operation
   * - ``lop_slot``, ``lop_sender``, ``lop_key``
     - 22, 20, 48
     - to list
     - each operation's message and key (the class follows from the key)
   * - ``lop_free``
     - 6
     - from list
     - free entries of the operation queue (32 entries)
   * - ``refill_valid``, ``refill_slot``, ``refill_sender``, ``refill_class``
     - 1, 11, 10, 7
     - from list
     - the search names a message; held until taken
   * - ``refill_take``
     - 1
     - to list
     - the refill event was accepted into E1
   * - ``refill_restart``
     - 1
     - to list
     - a refill was dropped at E4 or found stale; search again from the smallest class

``refill_valid`` is raised only while ``refill_need`` is high.

Pipeline to host
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``cpl_push``, ``cpl_push_data``
     - 1, 64
     - to completion queue
     - a completion at E5
   * - ``cpl_free``
     - 5
     - from completion queue
     - free entries (16 entries)
   * - ``cfg_grant_enable``, ``cfg_unsched_bytes``, ``cfg_grant_window``, ``cfg_sender_cap``, ``cfg_delay_limit``
     - 1, 13, 13, 24, 16
     - from registers
     - configuration
   * - ``core_ready``
     - 1
     - to registers
     - the SRAM clear is done
   * - ``total_outstanding``, ``delay_estimate``, ``active_count``
     - 32, 16, 4
     - to registers
     - status
   * - ``cnt_header``, ``cnt_grant``, ``cnt_completion``, ``cnt_duplicate``, ``cnt_window_drop``, ``cnt_protocol_error``, ``cnt_stall``, ``cnt_internal``
     - 1 each
     - to registers
     - one-cycle count pulses

Host request
~~~~~~~~~~~~

``host_axi`` (``axi_clk``) and ``host_regs`` (``clk``) use a four-phase handshake on registered levels.
``host_axi`` raises ``req`` with the request fields, ``host_regs`` executes the request once and raises ``ack`` with the response, ``host_axi`` lowers ``req``, and ``host_regs`` lowers ``ack``.
A write to ``ABORT`` is the one request that ``host_regs`` does not answer at once.
It holds the abort on ``abort_valid`` until ``hdr_ingress`` takes it, and raises ``ack`` in the cycle after ``abort_take``.
If ``req`` falls before ``abort_take``, because ``axi_rst_n`` reset ``host_axi``, ``host_regs`` withdraws the abort and raises no ``ack``, so a late ``ack`` can never answer the next request.
An ``abort_take`` in the cycle in which the fall is seen still takes the abort, and its ``ack`` then rises and falls while ``req`` is low, which is harmless because ``axi_rst_n`` lasts at least eight ``clk`` cycles.
``host_regs`` runs no other request while it holds an abort, and ``rst_n`` drops a held abort.
``core_busy`` is a ``clk`` register that is high from the start of ``rst_n`` until the SRAM clear ends.
While ``core_busy`` is high, ``host_axi`` answers every access itself with SLVERR, and lowers a raised ``req`` without waiting for ``ack``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``req``, ``req_write``, ``req_addr``, ``req_wdata``, ``req_wstrb``
     - 1, 1, 10, 32, 4
     - to registers
     - request; ``req_addr`` is the word address
   * - ``ack``, ``ack_rdata``
     - 1, 32
     - from registers
     - response
   * - ``core_busy``
     - 1
     - from registers
     - the core is in reset or clearing its SRAMs

Host to ingress
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``abort_valid``, ``abort_slot``, ``abort_sender``
     - 1, 11, 10
     - to ingress
     - an abort from an ``ABORT`` write, held until taken
   * - ``abort_take``
     - 1
     - to registers
     - the abort event was accepted into E1
