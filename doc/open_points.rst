Malabor-GS open points
======================

The present sources hold the ``UNSCHEDULED`` counter, the repairs of four scheduling faults, the listed mark and the size classes of at least 1,024 bytes, and the three databases that chip integration can take are built anew from them: ``malabor_gs_kit2_eco1``, ``malabor_gs_900`` and ``malabor_gs_900_2to1`` (records *Repair of four scheduling faults*, *List engine rate under evictions* and *Classes of at least 1,024 bytes*).
No level is signed off, because the sign-off runs drive two cases in which the block misses the header rate.
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``3f5c746`` gave ``SIGNOFF OPEN`` on all three, with every own check passing, and ``tb/pending`` lists the rate run and the checks that it keeps from judging (record *Last-grant and crossing rate runs*).
Release 1.3 is the last release, and the release bars have not run since, so none of these databases is released.
The points below are what the databases still leave open, and what was noticed on the way and left alone, each with the record or document section that gives its figures.
Records are in ``runs/``.

List engine rate
----------------

* The requirements ask for one event in and one grant out per cycle, at least 676 Mpps (0.815 events a cycle), with cycles lost only to bank conflicts. Every rank-7 run of the bench but ``test=rank7_crossings`` holds one event a cycle with ``hdr_ready`` low only in stall and internal-event cycles, at 32, 64 and 128 classes (*Malabor-GS verification*, section Results).
* A class change still costs the list engine an unlink and an insert, one operation at a time. The classes of at least 1,024 bytes keep that to one change in eight events of a message, and the bias by ``slot[2:0]`` spreads the crossings of near-equal messages over eight rounds. More than 12 messages whose slots share their low three bits, crossing one boundary in the same round, still fill the 20 free entries of the queue and lose cycles. Before the bias, when every near-equal message crossed together, the design review's cycle model lost 11 cycles in 1,560 with 13 senders at 64 classes and 171 to 179 in 1,920 with 16, which is what such a group of one low slot value would lose now (*Malabor-GS design review*, DR-42). The bench's ``test=rank7_crossings`` drives that case and fails, with ``hdr_ready`` low in 9 of 137 offered cycles for 16 messages of link bank 5 that cross in one round with a filler between every two, 41 of 233 for 24 and 73 of 329 for 32, and no stall or internal event to count (*Malabor-GS verification*, section Known misses).
* Messages that take their last grants within a few events of each other each queue an unlink whatever the class rule. By the first review's model, 40 near-equal messages that end together lose 7 cycles (DR-46). The bench's ``test=last_grants`` drives that case and fails, with ``hdr_ready`` low in 63 of 6,363 offered cycles for 100 messages that end in one round and no stall or internal event to count (*Malabor-GS verification*, section Known misses).
* The list engine runs one operation at a time on eight single-port link banks, so no engine of this structure holds a burst of unlinks whose neighbours share a bank, and a pipelined engine leaves both cases open and lazy unlinks the crossings. Only a class word of each slot, written by the slot's own events, with a refill search that reads the eight banks at once, held the rate in every case of the design review's model. That structure replaces the doubly linked lists, their head and tail registers and the occupancy bitmap that the requirements describe, and the insertion order within a class that the interface gives, so it is not built until the requirements allow it (*Malabor-GS design review*, DR-47 to DR-50).
* The interface does not state the stream for which the rate is promised, and packets of 2 to 4 KB at one event a cycle, beyond the line rate, would cost two list operations an event (DR-51). Both failing cases carry 128-byte packets within the line rate.
* The 32 setting uses 19 classes, fewer than the 32 that the requirements name, as it used 24 before, and the 64 setting uses 36 of its 64 class numbers (DR-43). Keys below 1,024 bytes less the bias share one class, and the bias may let a message be refilled ahead of a message on another slot with up to 896 bytes less to grant.

Databases that chip integration takes
-------------------------------------

* The repairs change no port or register, so ``ID`` stays 0x4D475302 and a host driver cannot tell the repaired databases from those of release 1.2 and 1.3 by ``ID``.
* The SRAM power, the IR drop and the slack at the SRAMs rest on the SRAMs' typical-only views and the specification's power estimates, so they are estimates (*Malabor-GS integration notes*, sections Power and Timing views).
* On ``malabor_gs_kit2_eco1`` the worst path at SS, +48.3 ps, runs from the reset input ``rst_n`` to ``u_regs.abort_value[16]``, and hold at FF, +10.0 ps, is at the AXI input ``axi_wdata[4]``. Its cells take 6,359.5 of 6,520 um2 and 13.35 of 14.2 mW. Its functional constraints hold the clock pin offset budget as uncertainty between the clocks, like the grade's, and its budget reads 133.2 ps late and 49.2 ps early.
* On the grade the worst path at SS, +33.0 ps, runs from ``u_flow.e3_near2`` through the slot bias into the refill's class check ``u_flow.e4_class_low``. Its hold at FF is +15.7 ps at the header input ``hdr_data[9]``, against its goal of +8.0 ps. Its SRAM clocks stay on the leaves, with 1,921 hold buffers.
* On the derivative the worst path at SS, +32.1 ps, runs from ``u_flow.e4_near1`` to ``u_flow.e4_complete_new``, and hold at FF, +8.9 ps at the header input ``hdr_data[55]``, is 0.9 ps above its goal of +8.0 ps. Its cells and taps take 51.55% of the core against its cap of 52.0%, and its worst clock-path pin reads 73.7 ps against 80 ps.

Verification
------------

* While the bench entry ``+test=last_grants,rank7_crossings`` fails, the sign-off command judges neither coverage nor mutants, since both need every run to pass. The same command on a copy of ``design.json`` without ``test=last_grants``, at commit ``867720c`` before ``test=rank7_crossings`` was written, gave 99.6% of lines, 98.6% of branches, 29 of 30 mutants and 19 of 20 in control logic, as at the last signed-off run. ``test=rank7_crossings`` was not in that copy.
* The control mutant that holds ``key_high_open`` at 1 survives the mutant check because nothing at the ports can see it, and ``make proof-key-high`` proves that by induction from a reset start at 64 classes, in two parts joined by a written argument (*Malabor-GS verification*, section Results).
* The mutant that holds ``e4_refill_ok`` at 1 in the grant unit's ``e4_refill_stale`` survives, and an argument, not a proof, shows that it changes nothing at the ports (*Malabor-GS verification*, section Results).
* The Murphi models of the specification's model-checked properties do not model the repaired rules or the listed mark, under which a listed member is both in the set and in a class list, and they did not run at the repair, since this machine has no ``rumur`` (DR-37).
* The size-class and grant unit benches of ``tb/unit/`` check the repaired rules, but no make target runs them, and they were run by hand on seeds 1 to 3.
* ``make bench-pairs`` leaves out the counter's run and the scheduling runs, because the locked bench make file names the 14 tests before them.

Older databases
---------------

These points concern the databases of releases 1.0 to 1.3, which build at commit ``19f0a19`` and which chip integration no longer takes.

* The counter's ECO of release 1.2 adds 300 cells, 76 of them setup repair buffers on the new paths, and the router moved 11 start cells by one or two sites. Its scan chain 0 grows from 1,368 to 1,401 flops, against 1,370 for the longest other chain. Its hold at FF rose from +8.4 to +11.6 ps and its late clock pin offset bound from 82.7 to 113.1 ps as side effects of the ECO's wires and buffers (records *Functional ECO: the unscheduled-flag counter* and *Release 1.2 run*).
* The kit-update ECO of release 1.0 adds one clock buffer to split a feed across the SRAM band, where the scaled wires took one SRAM clock pin to 81.4 ps against the 80 ps clock-path limit and another to 78.4 ps. Its skew over all registers is 52.5 ps, against 30.2 ps on the frozen database and 33.7 ps on an earlier ECO without the split, and 12.1 ps at the port registers (record *Kit update ECO*).
* The kit-update ECO keeps +20.7 ps of setup at SS against +83.4 ps on the frozen database, because the swaps to a stronger drive and the scaled capacitance took the difference (record *Kit update ECO*).
* On the kit-update ECO's database ``axi_clk`` may reach its pin at most 15.8 ps before ``clk`` and at most 128.6 ps after it (record *Offset between the clock pins*).
* The smaller clock buffers of ``malabor_gs_kit2`` draw 0.3 mW less but put ``clk`` about 40 ps later at SS than on its first layout, so ``axi_clk`` may reach its pin at most 82.7 ps late and 24.1 ps early (records *Recovery on the updated kit* and *Offset between the clock pins*).

Noticed and left alone
----------------------

* The clock is the tree builder's balanced tree from the north-centre pin, not the spine along the strip that the plan drew (*Malabor-GS floorplan and clocking*, section Clock plan).
* The layout added about a quarter of the placed cells of the released databases, 7,508 repair and 2,357 hold buffers. Of the hold buffers, 536 went to ends that already met the margin, and 534 were needed only for the 20 ps hold uncertainty at the SRAM clock pins (record *Layout census of release 1.0*).
* Hold at FF on ``malabor_gs_kit2`` is +8.4 ps, against +12.4 and +12.7 ps on the released databases, since its hold repair pads only the ends that miss the margin, and a block in a flat top has read 4 to 6 ps worse than alone. Padding every end under the margin gave +14.5 ps in the flow for 33.5 um2, which would have left 0.2 um2 below the area goal (record *Recovery on the updated kit*).
* On ``malabor_gs_kit2`` 1,434 repair buffers stand at SRAM inputs and 2,869 on high-fanout and long nets, which synthesis leaves to the layout. A clock gate on the bank entries, not placed, would take out about 130 um2 by estimate (record *High-fanout nets of the level on the updated kit*).
* The placement estimate reads up to 38.6 ps more hold slack than extraction at the SRAM inputs with the least slack, so the 20 ps of extra SRAM hold uncertainty stays (record *Write-bus estimate error on the level on the updated kit*).
* The tap step removes row pieces of exactly 14.04 um when it is given a least width of 14 um, so the strip's 15.12 um flow-state and sender channels hold no rows in any released layout, and the released floorplan check, which measures a channel from the macros, does not see it. The released layouts keep it, since they must stay byte for byte (*Malabor-GS floorplan and clocking*, section Channels and keep-outs).
* The derivative's taps and row-end caps take 215.6 um2, against 121.1 um2 in the strip, so its cap of 52.0% of the core leaves 6,534 um2 of cells, less than its area goal of 6,600 um2. Its cells take 6,331.1 um2, and a change that adds more than about 200 um2 fails the floorplan check before the goal (*Malabor-GS floorplan and clocking*, section 2:1 outline of the 900 MHz grade).
* No SRAM input pin has a slew limit of its own in the SRAMs' Liberty, so neither the flow nor sign-off judges them. On the released grade one sender bank write data pin reads 245.0 ps, over the SRAM library's default of 227 ps, which applies only to outputs (record *Scan enable slew limit*).
* The placement report's IR estimate read 3.08% on VDD for the derivative's first placement, with the released SRAM powers at 20% activity, where sign-off read 1.49% on its final layout, so that estimate only ranks layouts (record *900 MHz grade in a 2:1 outline*, run 1).
