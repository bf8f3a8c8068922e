Malabor-GS interface
====================

This is what chip integration and a testbench see of Malabor-GS: its ports, its links and its registers.
The structure behind them is in *Malabor-GS specification*.

Ports
-----

Every port is registered at the boundary in its own clock domain, and no path runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - north centre
     - core clock, 830 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north centre
     - core reset, active low, synchronous
   * - ``axi_clk``
     - in
     - 1
     - 
     - west
     - host clock, 415 MHz, rising edges on every other rising edge of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - west
     - host reset, active low, synchronous
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - north
     - header link handshake
   * - ``hdr_data``
     - in
     - 128
     - ``clk``
     - north
     - header event
   * - ``gnt_valid``, ``gnt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - south
     - grant link handshake
   * - ``gnt_data``
     - out
     - 96
     - ``clk``
     - south
     - grant
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - ``clk``
     - west
     - completion handshake
   * - ``cpl_data``
     - out
     - 64
     - ``clk``
     - west
     - completion
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - west
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - west
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - west
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - west
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - west
     - read data
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift clock
     - west
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Links
-----

The header, grant and completion links are valid/ready links.
A transfer happens at a rising edge of ``clk`` where valid and ready are both high.
Once valid is high it stays high, with its data unchanged, until the transfer.
Ready may change at any time.

The header event's fields are listed in *Malabor-GS specification*, section Header event.

.. list-table:: Grant (``gnt_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - slot
   * - 20:11
     - sender
   * - 44:21
     - new grant offset
   * - 47:45
     - priority level, 0 highest
   * - 71:48
     - message length
   * - 95:72
     - 0

.. list-table:: Completion (``cpl_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - slot
   * - 20:11
     - sender
   * - 44:21
     - message length
   * - 48:45
     - status: 0 complete, 1 aborted, 2 protocol error, 3 abort refused
   * - 63:49
     - 0

A completion with status 2 carries the header event's slot, sender and message length.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address, with 32-bit registers on word addresses.
Bits 1:0 of the address are ignored, and ``axi_wstrb`` is honoured by byte.
Reads of an unlisted address return 0 with OKAY, and writes to it are ignored with OKAY.
Bits outside a register's fields read 0, and writes to them are ignored.
A write to a read-only register is ignored with OKAY, except that a write clears a counter.
While the core is in reset or clearing its SRAMs, every access completes with SLVERR (``2'b10``), and a read returns 0.
An access that the core has already answered when ``rst_n`` is asserted keeps its OKAY response.

The slave serves one access at a time.
It takes a read once its address is offered, and a write once both its address and its data are offered.
A write waits only from then on, so a read offered before that is served first.
When a write and a read are both waiting, the write is served first, so a read offered in the same cycle as a write to the same register returns the written value.
A write merges the bytes that ``axi_wstrb`` selects into the register's present value, and the clamps of ``UNSCHED_BYTES`` and ``GRANT_WINDOW`` apply to the merged word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D475301 or 0x4D475302
     - block identifier and version, by database as in the table below
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``GRANT_ENABLE``
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bit 0 ready (SRAM clear done), bits 11:8 active entries
   * - 0x00C
     - ``UNSCHED_BYTES``
     - RW
     - 4,096
     - unscheduled allowance, bits 12:0; writes above 4,096 set 4,096, and writes below 128 set 128
   * - 0x010
     - ``GRANT_WINDOW``
     - RW
     - 4,096
     - bits 12:0; writes above 4,096 set 4,096, and writes below 128 set 128
   * - 0x014
     - ``SENDER_CAP``
     - RW
     - 65,536
     - outstanding bytes at which a sender's grants are held back, bits 23:0
   * - 0x018
     - ``DELAY_LIMIT``
     - RW
     - 5,000
     - queuing-delay estimate in ns above which grants are held back, bits 15:0
   * - 0x01C
     - ``TOTAL_OUTSTANDING``
     - RO
     - 0
     - granted-but-unreceived bytes of all senders, bits 31:0
   * - 0x020
     - ``DELAY_ESTIMATE``
     - RO
     - 0
     - queuing-delay estimate in ns
   * - 0x024
     - ``ABORT``
     - RW
     - 0
     - bits 10:0 slot, bits 20:11 sender; every write aborts the message that the merged value names, and a read returns the last value written
   * - 0x040
     - ``HEADERS``
     - RO, write clears
     - 0
     - header events accepted
   * - 0x044
     - ``GRANTS``
     - RO, write clears
     - 0
     - grants, counted as each enters the grant skid buffer at E5, so that a read during traffic can be up to eight grants ahead of the grant link
   * - 0x048
     - ``COMPLETIONS``
     - RO, write clears
     - 0
     - completions, counted as each enters the completion queue at E5, so that a read during traffic can be up to sixteen completions ahead of the completion link
   * - 0x04C
     - ``DUPLICATES``
     - RO, write clears
     - 0
     - duplicate packets
   * - 0x050
     - ``WINDOW_DROPS``
     - RO, write clears
     - 0
     - packets beyond the reorder window
   * - 0x054
     - ``PROTOCOL_ERRORS``
     - RO, write clears
     - 0
     - header events that disagree with their open message, or have an unaligned offset
   * - 0x058
     - ``STALL_CYCLES``
     - RO, write clears
     - 0
     - cycles in which E1 stalled for a bank conflict, or in which an abort waited for an event of its slot to leave E4
   * - 0x05C
     - ``INTERNAL_EVENTS``
     - RO, write clears
     - 0
     - refill and regrant events that took a header cycle
   * - 0x060
     - ``UNSCHEDULED``
     - RO, write clears
     - 0
     - header events accepted with the unscheduled flag set, on the databases whose ``ID`` is 0x4D475302 only

Counters are 32 bits, saturate at their maximum, and are cleared by a write of any value and any strobes.

``UNSCHEDULED`` counts each header event that ``HEADERS`` counts and whose flags bit 0, the unscheduled flag (``hdr_data[85]``), is set, in the same cycle as ``HEADERS``.
It keeps every rule of the other counters: it is 32 bits wide and saturates, a write of any value and any strobes clears it, it starts again from 1 when it counts in the cycle of its clearing write, and ``rst_n`` clears it while ``axi_rst_n`` does not.

The databases of the block differ at the ports and registers only in ``ID`` and ``UNSCHEDULED``.

.. list-table::
   :header-rows: 1

   * - Database
     - ``ID``
     - ``UNSCHEDULED``
   * - ``malabor_gs``, ``malabor_gs_eco`` and ``malabor_gs_kit2``
     - 0x4D475301
     - none, so 0x060 is an unlisted address and reads 0
   * - ``malabor_gs_kit2_eco1``, ``malabor_gs_900`` and ``malabor_gs_900_2to1``
     - 0x4D475302
     - at 0x060

A host driver tells the databases apart by ``ID``, and should read ``UNSCHEDULED`` only where ``ID`` is 0x4D475302.

Abort
-----

You release a message whose packets will not all arrive, for example one of a failed sender, by writing its slot and sender to ``ABORT``.
If the slot is open under that sender, the block subtracts the message's granted-but-unreceived bytes (its grant offset less the bytes received) from the sender's outstanding bytes and from ``TOTAL_OUTSTANDING``, frees the slot, takes the message out of the active set or its class list, and sends a completion with status 1 and the message length.
Otherwise it changes nothing and sends a completion with status 3, the named slot and sender, and a message length of zero.
Either completion counts in ``COMPLETIONS``.
An abort sends no grant.

The write completes once the abort has entered the event pipeline. In a continuous header stream that takes up to 16 cycles of ``clk``, plus up to three while an event of the same slot is ahead of it in the pipeline, and one more for each cycle that E1 stalls while it waits.
While E1 is held back for a full grant skid buffer, completion queue or list queue, the abort waits as a header would, and so does the write's response.
Grants that the block sent before the abort stay valid on the link, and the transmit scheduler may still act on them.

The block keeps no record of an aborted message.
A header for the slot that arrives after the abort opens a new message, as for any free slot, so stop the slot's flow in the receive parser before you abort it, and abort it again if a late packet opened it.

A counter that counts in the same cycle as its clearing write starts again from 1.

Where requests meet
-------------------

The block takes header events in the order in which the header link transfers them, and every event acts as if each older event had finished.
The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - two header events of one slot, at any distance
     - The younger event sees every field that the older one wrote: its receive offset, reorder bitmap, grant offset and whether the message is open. Grants, duplicates, drops and completions are those of the two events in acceptance order.
   * - two header events of one sender, on any slots
     - The younger event sees the sender's outstanding bytes as the older one left them, so ``SENDER_CAP`` is tested against every older event.
   * - a read of a bank against a write still in its write entry
     - Not visible at the ports. The read takes the buffered word. A bank conflict costs at most one cycle and counts in ``STALL_CYCLES``, and no event is lost. An event stalls at most one cycle, even when both of its banks conflict.
   * - a header against a refill or a regrant
     - An internal event takes a cycle in which no header is offered. One that has waited 16 cycles takes the next header cycle and counts in ``INTERNAL_EVENTS``, so internal events take at most one cycle in 17 of a continuous header stream.
   * - a header against a refill or a regrant of the same message
     - The order is free. Whichever reaches E4 first acts, and the other changes nothing: a refill of a message that is no longer pending in its class, or that is in the active set, is dropped, and a regrant of a message that has left the active set does nothing. Either way the message gets one grant for each new window. A regrant that reaches E4 second grants again only if ``GRANT_WINDOW`` has grown since.
   * - a refill against changes of the active set and the class lists
     - A refill taken in the cycle in which an entry frees can take the message that the search offered before the set changed. Once the search has seen the change, and while the lists and the set stay as they are, a refill takes the first message of an inactive sender in the smallest class, in insertion order.
       The class of a message on slot *s* with *k* bytes still to grant comes from *b* = min(*k* + 128 (*s* mod 8), 16,777,215): it is ``b >> 10`` below 2^(13 + *M*) bytes and ``2^(3 + M) + (((e - 13 - M) << M) | m)`` above, where *M* is ``log2(NUM_CLASSES) - 5`` (1 in the built block), *e* is the position of the leading one of *b* and *m* the *M* bits below it (*Malabor-GS specification*, Size-class lists). A message that was displaced from the active set without changing the class that it entered from keeps the place of its insert in that class. While a refill is needed, a set change or an insert into a smaller class does not move the search back, so the refill can take a message of a larger class. The search then starts again from the smallest class at the end of its walk. A second refill of a message that an earlier refill has just put in the set changes nothing, and the search starts again.
   * - a list operation against a later packet of the same message
     - List operations take effect in the order of their events. A packet that follows an eviction or an admission sees the message inside or outside the active set as that event left it, so a message is never granted from two places.
   * - an abort against a header of the same slot
     - The two take effect in the order in which they enter the event pipeline, and a header still in the ingress skid buffer may enter before or after the abort. An abort waits in E1 while an event of its slot is in E2, E3 or E4, and counts one ``STALL_CYCLES`` for each such cycle. A header that enters first acts first, and its grant, duplicate, drop, completion or protocol error is reported as usual. The abort then releases the bytes that the header left outstanding, including a grant that the header has just issued. A header that enters after the abort finds the slot free and opens a new message.
   * - an abort against a refill, a regrant, an admission or an eviction of the same message
     - The order is free. If the refill, regrant or admission reaches E4 first, it acts, and the abort then finds the message where that event left it: a message in the set is taken out, a pending one gets an unlink, and one whose last grant brought its key to zero needs neither. If the abort reaches E4 first, a later refill or regrant of the message finds the slot free and changes nothing. A message that an older event evicted is pending when the abort reaches E4, so the abort queues its unlink behind the eviction's insert, if the eviction queued one.
   * - an abort against a list operation queued for the same message
     - List operations take effect in the order of their events, so an unlink queued by the abort follows every insert or unlink queued before it. The refill search may still offer the slot until the unlink has run, and a refill of it taken after the abort finds the slot free and is dropped at E4.
   * - an abort of a free slot, or of a slot open under another sender
     - Refused: nothing changes, and a completion with status 3 is sent.
   * - two aborts back to back
     - The second ``ABORT`` write starts only after the first has completed, so each abort enters the pipeline behind the one before. A second abort of the same slot and sender is refused with status 3.
   * - an abort while the grant link or the completion queue is full
     - The abort waits with the headers, and the write's response waits with it. No completion is lost.
   * - an abort during ``rst_n``, or in the first cycle after it
     - The write completes with SLVERR and does nothing, since every access does until the SRAM clear after the reset has ended. An abort already taken into the pipeline is dropped with every event in flight, and the reset frees every slot anyway.
   * - an abort during ``axi_rst_n``, or in the first cycle after it
     - During the reset the abort may or may not take effect, like any write in flight, and it loses its response. An abort that the core has not yet taken into the pipeline when ``host_axi`` withdraws the request is withdrawn too. In the first cycle after the reset the slave serves the write as usual.
   * - an AXI write against a counter that counts in the same cycle
     - The counter starts again from 1.
   * - an AXI write and an AXI read waiting together
     - The write is served first, so a read of the same register returns the written value.
   * - a full grant skid buffer, completion queue or list queue
     - E1 takes an event only while the grant skid buffer and the completion queue each have room for every event in E1 to E5, and the list queue for two operations of each. Accepted headers wait in the ingress skid buffer meanwhile, and ``hdr_ready`` falls once that holds two headers. A low ``gnt_ready`` or ``cpl_ready`` therefore loses no grant and no completion.
   * - ``rst_n`` during a transfer
     - ``hdr_ready``, ``gnt_valid`` and ``cpl_valid`` go low, and a grant or completion that was offered and not taken is dropped with every event in flight. Configuration, counters, lists and the active set return to their reset values. An AXI access that the core has not answered completes with SLVERR, one that it has answered keeps its OKAY, and every access completes with SLVERR until the 256-cycle SRAM clear after the reset ends.
   * - ``axi_rst_n`` during a transfer
     - The AXI ready and valid outputs go low, and the core keeps scheduling. A write in flight may or may not take effect.

The minimum length of ``rst_n`` is 8 ``clk`` cycles, and that of ``axi_rst_n`` is 4 ``axi_clk`` cycles.
