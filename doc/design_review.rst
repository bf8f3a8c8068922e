Malabor-GS design review
========================

The plan of the block was reviewed before any design work by reviewers who saw only the requirements and the plan.
Each finding below came with a failing case, and the specification now carries its fix.
A second review then worked cases through the specification, and the model-checking runs of the event pipeline added two faults of the bank ports (MC-1 and MC-2).
The host abort command, added for SR-4, had a review of its own (AR-1 to AR-5).
Release 1.1 implements the block anew on the updated kit as the level ``malabor_gs_kit2``, and its plan had a review of its own too (DR-13 to DR-17), as did that level's floorplan and clock plan (KR findings).
Release 1.2 adds the ``UNSCHEDULED`` counter as a functional ECO on that level's database, the level ``malabor_gs_kit2_eco1``, and its plan was reviewed as well (DR-18 to DR-22).
Release 1.3 adds the 900 MHz speed grade ``malabor_gs_900``, whose plan was reviewed too (DR-23 to DR-26).
Release 1.4 lays the grade out anew in a 2:1 outline as the level ``malabor_gs_900_2to1``, and that plan had a review of its own (DR-27 to DR-30).
The repair of four scheduling faults after that changes rules of the specification and the list engine's plan, and had a review of its own (DR-31 to DR-33).
The listed mark, which mends the list engine's rate under evictions, changes the rules of the active set and the class lists, and had a review of its own before its RTL (DR-34 to DR-38).
The class rule that mends the rate where keys change class, and the deeper list queue, had two rounds of review before their RTL (DR-39 to DR-46).
The rate of the list engine where pending messages take their last grants together was reviewed before any change to the engine (DR-47 to DR-52), and no change was made.
The last column names the bench runs (``test=...``, entries of the bench's plusargs) and the other checks and run records that cover each finding.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - Two packets of one active message are accepted in consecutive cycles. The second takes the first's E3 result, which lacks the grant offset formed at E4, and grants the same bytes again. Two events of one sender lose an outstanding-bytes update the same way.
     - high
     - Every stage that modifies a field takes it from the youngest older result of the same slot or sender. The E3, E4 and E5 registers and the write entries are compared by slot and by sender.
     - bench run test=forwarding (one slot and one sender at distances 1 to 5); make model, pipeline model
   * - DR-2
     - One sender sends single-packet messages on random slots at one per cycle. Every event reads and writes the same sender bank, the write buffer stays full and every second cycle stalls, giving 0.5 events per cycle.
     - high
     - A read whose address is in flight or in the write entry is not issued, and a second write to the entry's address replaces it.
     - bench runs test=one_sender and test=one_message, with their rates and no stall cycle; test=forwarding, with no stall cycle for pairs of one slot or one sender
   * - DR-3
     - A refill pops message M while a header of M is in E2, so M is admitted twice. An evicted message re-enters the set from its next packet while its insert is still queued, so it is both active and listed.
     - high
     - A refill is a search that names a message, confirmed at E4. Every list operation is issued at E5 and the list engine takes them in order. One refill is in flight at a time.
     - make model, both models; bench run test=forwarding (refill against a header of the same message, eviction against the next packet of the evicted message); test=races (eviction races, refill races)
   * - DR-4
     - A header makes pending M beat the last entry L, so E5 must unlink M and insert L. That needs up to eight link accesses on one bank in one cycle.
     - high
     - The list engine has a 16-entry operation queue that pushes back into the accept stage, and its accesses per operation are stated.
     - bench run test=list_queue (groups of 2 to 8 in one link bank); test=workload
   * - DR-5
     - A pending message of a sender that is already active beats the last entry and takes a second place. A refill that pops a message of an active sender is rejected, and a free entry stays empty.
     - medium
     - The candidate's sender is compared with every entry, and it replaces its sender's entry only when smaller. The link word carries the sender, and the search skips active senders.
     - make model (distinct senders in the active set); bench run test=races (several messages of one sender, refill past classes of active senders)
   * - DR-6
     - ``gnt_ready`` stays low for 20 cycles while headers arrive every cycle. The grant buffer overflows and a grant is lost with its bytes counted as outstanding. A full completion queue loses a completion the same way.
     - high
     - A header is accepted only while the grant buffer and the completion queue have room for every event in flight.
     - bench run test=backpressure, seeds 1 and 2
   * - DR-7
     - Headers arrive in every cycle, and every refill and regrant takes a header cycle that the rate never counted.
     - medium
     - Internal events take cycles without a header and take a header cycle only after waiting 16 cycles, so they take at most one cycle in 17.
     - bench run test=workload (``internal_event_cycles``); test=list_queue (refill under a header stream)
   * - DR-8
     - At 52% utilization the outline is about 406 um long, while the floorplan columns needed 417 um.
     - medium
     - The macro skeleton stays at about 300 um and the logic columns are derived from the outline. Utilization is the sign-off figure.
     - CI floorplan check of utilization, macros and channels
   * - DR-9
     - Only M6 runs along the strip over the macros. The buses of four flow-state banks need about 1,100 wires per cut, 86% of the tracks over one macro.
     - medium
     - Read data is combined in an AND-OR chain at each pair, and one write bus and one read address bus serve every bank of a store, so about 300 wires cross each cut.
     - global-route congestion report of the trial placement
   * - DR-10
     - An AXI input with 1,200 ps of input delay into a core register has -31.2 ps before any logic.
     - medium
     - Every port is registered at the boundary in its own domain, with no path from input to output.
     - sign-off timing of every port in the ``func`` mode at the slow corner
   * - DR-11
     - Gates that the kit has only in the xp33 drive need remaps of two or three cells each, and 800 to 1,200 of them would use up the ECO's 5% before any timing repair.
     - medium
     - Synthesis of the frozen design does not use gates that exist only in the xp33 drive, so every banned instance has a one-for-one swap.
     - count of banned instances without a one-for-one swap in the trial netlist; changed-instance count of the ECO
   * - DR-12a
     - A refill's sender was unknown at E1, since the link word held no sender.
     - low
     - The link word carries the sender (with DR-5).
     - the runs of DR-5
   * - DR-12b
     - The header-to-grant latency was counted loosely.
     - low
     - A grant is valid five edges after acceptance, six if decode takes a cycle.
     - bench run test=latency (``idle_latency_cycles``)
   * - DR-12c
     - A message of 16 MiB cannot be encoded in 24 bits.
     - low
     - The limit is 16 MiB less one byte.
     - bench run test=one_message with 16,777,215 bytes
   * - DR-12d
     - ``NUM_CLASSES`` reaches 48,000 cells only within a narrow band of mapping ratios.
     - low
     - Outside the band the nearer end of the range stands and the planned size is corrected.
     - trial synthesis at 32, 64 and 128 classes

Second review and model runs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - SR-1
     - Short messages at line rate give the list engine an insert and an unlink for every packet, faster than it can take them.
     - high
     - None needed. A message no longer than the unscheduled allowance never enters a list, and an insert is one write, of the old tail's word held in flops, so the engine takes an insert in every cycle.
     - bench run test=one_sender (two-packet messages at line rate with the set full, ``short_messages_mpps`` and ``short_above_allowance_not_ready_cycles``)
   * - SR-2
     - The refill search blocks headers for microseconds, or never finds an eligible message.
     - high
     - None needed. The search runs only in cycles when the engine has no operation to start, keeps its position between steps and walks every class.
     - make model (no free entry while an eligible message waits); bench run test=list_queue (refill past 400 listed messages under a header stream, ``refill_walk_cycles``)
   * - SR-3
     - Grants reach beyond what the 32-segment reorder bitmap can record.
     - medium
     - None needed. The grant window is at most 4,096 bytes, 32 segments of 128, and a packet beyond the grant offset is dropped and counted.
     - bench run test=errors (packets beyond the grant, ``WINDOW_DROPS``); the grant offset check of every run
   * - SR-4
     - A failed sender or a lost packet leaves its message active and its bytes outstanding, so grants can stop until the core is reset.
     - high
     - A host abort command (*Malabor-GS interface*, section Abort) releases the message: it frees the slot, takes the message out of the active set or its class list, subtracts its granted-but-unreceived bytes and sends a completion. Its design was reviewed again before its RTL (AR-1 to AR-5).
     - bench runs test=failed_senders, test=aborts and test=abort_resets; make model (abort in both models)
   * - SR-5
     - A read that is skipped because the older event is in E5 loses its data when that event leaves E5.
     - high
     - None needed. The write entry keeps the retired write until the next write to its bank. The pipeline model fails without the retired entry and passes with it.
     - make model-without-fixes; bench run test=forwarding (skipped read behind a retiring write)
   * - MC-1
     - A read hits the write entry while E5 writes the same bank at another address. The entry is replaced, and the skipped read has no data.
     - high
     - The E5 write goes around the entry into the SRAM, and the entry keeps its word until E2 has taken it.
     - make model and make model-without-fixes; bench run test=forwarding (entry hit while E5 writes the bank elsewhere)
   * - MC-2
     - A pending write meets an E5 write to another address of its bank in a cycle without a read. The new write goes into the SRAM and replaces the entry, and the pending write is lost.
     - high
     - The pending write retires and the new write becomes pending, as in the stall cycle. *Malabor-GS specification*, section Bank ports and write entries, states the rule.
     - make model and make model-without-fixes; bench run test=forwarding (pending write meets a write to another address)

Abort review
------------

The abort command changed the architecture, so the requirements, the specification and the abort design went to a further reviewer before the RTL was written.
The reviewer worked the abort against a header of its slot in each stage, refills, regrants, evictions, queued list operations, refused and back-to-back aborts, full output queues, both resets and the released-bytes arithmetic, and reported the five faults below.
The cases that held include every pipeline and forwarding case and the arithmetic: the released bytes lie between 0 and 4,096, and neither a sender's outstanding bytes nor the total can go negative or keep a residue.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - AR-1
     - An ``ABORT`` write is held in ``host_regs`` behind a full grant skid buffer while ``axi_rst_n`` resets ``host_axi``. The host then starts a new write, and the late ``ack`` of the abort answers it, so the new write never runs.
     - high
     - ``host_regs`` withdraws a held abort whose ``req`` falls before ``abort_take``, and raises no ``ack``. It runs no other request while it holds an abort.
     - bench run test=abort_resets (AXI reset at each ``axi_clk`` cycle of an abort write)
   * - AR-2
     - An abort of a slot whose headers arrive one a cycle waits 16 cycles and then three more in E1, so the stream loses four cycles in 20, against the stated one in 17.
     - low
     - The specification states the exception for an abort.
     - bench run test=aborts (abort right behind headers of its slot)
   * - AR-3
     - ``STALL_CYCLES`` counted bank conflicts only in the register table, and also an abort's wait in the abort section.
     - low
     - The register table names both.
     - bench run test=aborts (``STALL_CYCLES`` bounds)
   * - AR-4
     - A refill that reaches E4 ahead of the abort need not enter the set, and a regrant can finish the message's grants, yet the interface said that the abort then always finds the message in the set.
     - low
     - The interface gives all three outcomes.
     - bench run test=aborts (abort against a refill and a regrant)
   * - AR-5
     - The interface said that the refill search never offers an aborted slot again, but an offer stands until the abort's unlink has run.
     - low
     - The interface says that such a refill is dropped at E4.
     - bench run test=aborts (abort against a refill in flight)

Release 1.1 plan review
-----------------------

The plan of release 1.1 places the frozen RTL anew on the updated kit, with goals for standard-cell power and area below release 1.0's.
Its review reported the five faults below, and the plan now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-13
     - The power goal of 13.5 mW lay below the plan's own estimate. The ECO database draws 14.55 mW in standard cells (103.523 mW less 88.975 mW), so the goal needed a cut of 1.05 mW where the plan expected about 1 mW. Registers (7.01 mW) and clock gates are fixed by the RTL and the workload. Most buffer power is switching on wires that stay, so removing every buffer returns only about half of their 2.1 mW.
     - high
     - The budget counts a third of the buffer power and 0.2 mW from the clock tree, about 0.55 mW. The locked goal is 14.2 mW, below the frozen database's 14.23 mW on the installed kit, and the plan aims at 14.0 mW.
     - the level's sign-off power; ``make kit2-census``, power by group before and after in its comparison table
   * - DR-14
     - The area budget counted the SRAM input pins twice. The 1,471 one-sink repair trees and the 1,331 hold endpoints share at least 1,066 of the 1,736 SRAM input pins. The placement buffers came before hold repair, so removing one takes at least 11 ps off its hold path, and an end at +25 ps then falls under the 20 ps margin and keeps its hold buffer. The budget also left out the setup repair that the higher wire capacitance asks for (a 30 ps target in the flow cost 104 um2 on release 1.0). That left 12.5 um2 of margin against 6,350 um2.
     - high
     - The budget takes the SRAM input buffers net of the hold delay that they gave, about 190 um2 in all. A setup target is budgeted once the flow's extraction agrees with sign-off's. The locked goal is 6,500 um2, below the frozen database's 6,530.9 um2, and the plan aims at 6,450 um2.
     - ``make kit2-census`` on each run of the level that decides something, with repair and hold buffers at the SRAM pins counted together (group "SRAM inputs, repair and hold buffers")
   * - DR-15
     - The hold cut rested on estimated wires, since the census read hold on the estimated parasitics that repair used. Bank 7 write data was estimated at 35 ps and extracted at 14 to 17 ps, so an end at +20 ps before repair lands between -1 and +2 ps after extraction. A recorded run without the extra SRAM hold uncertainty ended at -1.8 ps in the flow's own timing.
     - medium
     - Only buffers at ends that already met the margin count as candidates, because the level's hold repair pads only the ends that miss it. The extra SRAM hold uncertainty stays until hold is repaired on extracted wires or the level measures the write-bus estimate error.
     - hold at the fast corner in the level's sign-off; run record *Write-bus estimate error on the level on the updated kit*
   * - DR-16
     - Stage scripts shared with release 1.0 would change its scripts. Every stage script sources the released settings, and so do the ECO scripts. Five scripts read the installed kit's RC files directly, while the derived kit holds no technology LEF or macro views.
     - medium
     - The released flow and ECO scripts stay as released. The level's stage scripts and settings are in ``kit2/`` and read the updated kit through a platform folder laid out in the build, with the installed kit's structure and the updated kit's Liberty, cell abstracts and RC files. They source released scripts only where these serve unchanged.
     - ``make signoff`` compares the frozen and ECO DEF files with the SHA-256 sums in *Release 1.0.1 run* (``make release-checksums``). A copy of the ECO DEF with its design name changed read DIFFERENT and failed.
   * - DR-17
     - The locked limits do not name the kit that the goals are judged on. They say only ``kit = "asap7"``, and the updated Liberty and scaled RC come in through the project's corners. A configuration left on the installed kit would pass the lock and read about 0.32 mW less on the same netlist.
     - low
     - The corners stay in the project's configuration, since their paths follow the build. Every corner of the level's configuration names the updated kit's Liberty and scaled extraction rules.
     - banned-cell count on the level's synthesized netlist (its synthesis rule) and final netlist (``make kit2-checks``, figures) in ``make signoff``; the configuration's corners in the release record of release 1.1

Floorplan and clock review of release 1.1
-----------------------------------------

A reviewer who saw only the requirements and the section *Level on the updated kit* of *Malabor-GS floorplan and clocking* reviewed the level's floorplan and clock plan.

It reported the eight findings below, each answered in the plan, by a check, or with the reason why nothing changed.
The figures in the last column are those of the candidate layout of the level, whose DEF the release run rebuilt byte for byte (record *Recovery on the updated kit*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - KR-1
     - Setup repair aims at 0 ps on estimated wires and gives slack beyond that back as area, and no repair follows routing. Detours through the crowded centre and the higher wire capacitance could push such paths negative at sign-off.
     - high
     - No change. The level's final stage extracts as sign-off does, and on five trial layouts the estimated wires read 17 to 52 ps less setup slack on the worst path than that extraction. The plan now gives this derivation.
     - sign-off setup at SS on the level, +38.2 ps on the candidate layout
   * - KR-2
     - The scan enable text said the pins are halved until a cluster holds at most 64, which would give 256 clusters of about 39, not the 156 leaves and 13 trunk buffers that it names. One ``BUFx12f`` drives trunk buffers across the whole strip, and the tree is kept from repair, so a later slew or load miss there would stand.
     - medium
     - The text now says that the pins are split into the least number of clusters of at most 64, which gives 156 leaves of 63 or 64 pins. The tree stands as planned. The router's repair reports that the top buffer's slew is within the limit but not within its own 10% margin.
     - sign-off's electrical check on the routed level at every corner, 13 of 13 items passed on the candidate layout
   * - KR-3
     - Repair frees ``scan_en``, so in functional mode it times the links between chained flops at 830 MHz, which sign-off times only in shift mode at 100 MHz.
     - medium
     - No change. The links run from a flop's output to the scan input of its neighbour and have ample setup slack, and hold repair needs them timed. Sign-off times both modes at every corner.
     - sign-off slack in shift mode at SS and FF
   * - KR-4
     - The plan's 60 ps slew figure covers register pins only, the SRAM clock pins hang outside the tree builder's balancing, and smaller buffers add levels and insertion delay without a stated reason.
     - medium
     - The project's clock slew check already reads every pin of the tree, SRAM clock pins included, in both modes at every corner, and the plan now says so. The SRAM pins hang on copies of leaf feeds as in release 1.0. The plan now gives the power figures that chose the smaller buffers.
     - ``make kit2-checks`` (clock slew at every tree pin against 80 ps); sign-off's clocks check, 16 of 16 items passed on the candidate layout
   * - KR-5
     - The trees of ``clk`` and ``axi_clk`` are built apart, so their mismatch becomes skew on the paths between the two clocks.
     - medium
     - No change. Both clocks enter at pins from one source, sign-off times every path between them, and the integration notes give the offset between the two pins that the level allows.
     - sign-off slack between the clocks; ``make kit2-clock-offset``
   * - KR-6
     - The plan names no measurement of area, power, SLVT share, banned cells or IR drop for the level.
     - medium
     - The level has its own sign-off configuration, which includes its locked limits with both goals, and the plan now says so. The own checks give SLVT share and banned cells.
     - ``make kit2-signoff``; ``make kit2-checks``
   * - KR-7
     - The extra 20 ps of hold uncertainty at the SRAM clock pins has no stated reason, and "no run placed moved macros" is no reason to keep the macros where they are.
     - low
     - The plan now refers to the reason in the section *Clock plan*, and the run record *Write-bus estimate error on the level on the updated kit* measures the error that the uncertainty stands for. The macros stay where release 1.0 put them. That reason stands as written, since no run of release 1.1 placed them elsewhere.
     - the run record named here; sign-off hold at FF
   * - KR-8
     - With the outline fixed and less cell area, utilization falls below the 52% of the outline's derivation.
     - low
     - No change. The floorplan check allows 46% to 53% after placement, and the outline is fixed by the chip's floorplan.
     - ``make kit2-check-floorplan``; utilization 51.5% on the candidate layout

Release 1.2 plan review
-----------------------

The plan of release 1.2 adds the ``UNSCHEDULED`` counter as a functional ECO on a copy of the routed ``malabor_gs_kit2`` database, the level ``malabor_gs_kit2_eco1``.
A reviewer who had no part in the plan read the requirements, the plan, the earlier findings, the locked limits of ``malabor_gs_kit2``, the released RTL of the header ingress and the register block, the sign-off configurations and that level's scripts and records.
The reviewer recomputed the area, power and change budgets and reported the five faults below, and the plan now carries each fix.
Their tests run on the new level, and each result follows in the record of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-18
     - The level's ``[frozen]`` table keeps the clock tree, which compares the tree's cells, places and sinks, and its ``except`` list named only the cells that the change removes or resizes. The ECO adds 33 sinks, the count-pulse register on the leaf that clocks the ``cnt_header`` register and the 32 counter bits near the register block. The frozen check of the clock tree therefore fails, and the level cannot pass.
     - medium
     - The 33 new registers are listed under ``except`` with a reason. The tree's cells and places stay kept, and the new flops still count among the added cells.
     - the ``frozen`` check in the new level's sign-off, which passed 6 of 6 items in the record run of release 1.2, with the 33 new sinks and the 11 start cells that the router moved as exceptions, and ``make kit2-eco1-except`` (record *Release 1.2 run*).
   * - DR-19
     - The counter's clear decodes ``req_addr`` from ``axi_clk`` registers into ``clk`` registers, the same kind of path that bounds the start database's clock pin offset budget (82.7 ps late at SS, 24.1 ps early at FF). At FF ``clk`` reaches the registers about 118 ps after ``axi_clk``, so each such path needs about 70 ps of hold padding. Repaired to the 3 ps margin of the released ECO, the early budget falls from 24.1 ps to about 3 ps, and a chip that delivers ``axi_clk`` 15 ps early, within the published budget, misses hold on the counter by about 12 ps. The start's +8.4 ps of hold also covers a flat top that has read 4 to 6 ps worse than the block alone.
     - medium
     - The ECO's targets include hold at FF of at least +8.0 ps and a clock pin offset budget of at least 24.0 ps early and 82.0 ps late. The integration notes give the new level's budget once it is measured.
     - sign-off slack at FF on the new level, +11.6 ps, and the clock pin offset budget run on its views, 25.4 ps early and 113.1 ps late, both in the record run of release 1.2 (record *Release 1.2 run*).
   * - DR-20
     - ``malabor_gs_kit2`` marks every ``scan_enable_*`` net and buffer do-not-touch, and its final database still holds the mark, so connecting a new enable pin stops the edit. The 9,923 enables over 156 leaves are 63.6 a leaf against the planned 64, and 33 more on one leaf give about 102 fF against the 100 fF that the plan allows a leaf.
     - low
     - The edit clears the mark on the leaves that it uses and sets it again, spreads the new enables over leaves near their flops, and checks the slew of those nets.
     - clock-path and signal slew in the new level's sign-off, the own clock-slew check (60.1 ps at worst against 80 ps), and the scan shift run through every chain, all passed in the record run of release 1.2. The new enables sit on 13 leaves, 66 loads at most (record *Functional ECO: the unscheduled-flag counter*).
   * - DR-21
     - Synthesis reads ``rtl/*.v`` in its working folder, and every configuration names ``design.json``, whose files and bench are in ``rtl/`` and ``tb/``. A level built that way would compare the ECO netlist with the unpatched RTL and run the locked bench, which expects ``ID`` 0x4D475301 and reads 0x060 as an unlisted address that returns 0, so the bench and equivalence would fail.
     - low
     - Make builds a patched copy of ``rtl/``, ``tb/`` and ``model/`` with its own ``design.json`` in the level's build folder (``make kit2-eco1-src``) and synthesizes inside it (``make kit2-eco1-synth``). The level's configuration reads that copy. CI builds the copy, runs the lock, design and bench checks on the level's configuration (``make kit2-eco1-function``) and the early sign-off on its synthesis (``make kit2-eco1-early``).
     - the ``rtl`` and ``equiv`` checks and the bench run of the new level, which passed in the record run of release 1.2, and CI's early sign-off on the patched synthesis, which passed in a CI run of a clean clone.
   * - DR-22
     - The plan put the counter at about 20 um2 and the level at 6,486 um2. Recomputed, the 33 scan flops take 12.0 um2 (0.365 um2 each) and the logic at least 12.6 um2, so the level comes to 6,492 to 6,497 um2 before the hold padding of DR-19. That leaves 3 to 8 um2 under the 6,500 um2 goal of ``malabor_gs_kit2``. The change-count limit is also at most 433 instances, under 1% of the start's 43,390, and not 434.
     - medium
     - The new level has locked limits of its own, with an area goal of 6,520 um2, the 6,466.3 um2 of ``malabor_gs_kit2`` and the counter's budget of 25 to 35 um2 with margin. That goal stays below release 1.0's 6,530.9 um2. The power goal stays at 14.2 mW, against an estimate of about 14.10 mW.
     - ``cell_area_um2`` and ``cell_power_mw`` in the new level's sign-off, 6,500.0 um2 and 14.11 mW in the record run of release 1.2, and the change count by kind, 311 of at most 433 (record *Functional ECO: the unscheduled-flag counter*).

Release 1.3 plan review
-----------------------

The plan of release 1.3 implements the counter level's function anew on the updated kit with ``clk`` at 900 MHz and ``axi_clk`` at 450 MHz, the level ``malabor_gs_900``.
Two reviewers who had no part in the plan read the requirements, the whole plan with its release 1.3 section, and the new level's limits beside the counter level's, and recomputed the timing, area, power and port budgets at 1.1111 ns.
They reported the four faults below, and the plan now carries each fix.
The figures in the last column are those of run 3 of the record *900 MHz speed grade*, signed off by ``make g900-signoff`` at commit ``32e8d53``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-23
     - The clock pin offset budget is the setup slack of the ``axi_clk`` to ``clk`` paths at SS (late) and their hold slack at FF (early). Every crossing path loses 93.7 ps at 1,111.1 ps, so the counter level's late budget of 113.1 ps would become about 19 ps, and ``clk`` to ``axi_clk`` setup loses as much. The plan had budgeted 55 ps for the worst path alone, so a chip that delivers ``axi_clk`` 82 ps late, within the published budget, would miss setup by about 70 ps.
     - high
     - The grade's functional constraints add the budget to the uncertainty between the clocks, each line with its reason: setup ``axi_clk`` to ``clk`` 118 ps and ``clk`` to ``axi_clk`` 60 ps, hold ``axi_clk`` to ``clk`` 32 ps and ``clk`` to ``axi_clk`` 90 ps. Synthesis, repair and sign-off hold it, the crossings are a class of their own in the first run, and tree trials are judged with both clocks.
     - setup and hold in the grade's sign-off under those constraints, and ``make g900-clock-offset`` on its hand-off views: 145.4 ps late and 41.2 ps early. On the counter level's database timed at 900 MHz the same check reads 19.4 ps late and fails (record *900 MHz speed grade*, section *Clock pin offset budget* of *Malabor-GS floorplan and clocking*).
   * - DR-24
     - The counter level takes 6,500 um2, so 190 um2 remain under the 6,690 um2 goal. At release 1.0's repair cost of about 3.5 um2 for each ps of setup target, 55 ps costs 191 um2 and the crossings' 93.7 ps about 325 um2, which gives 6,821 um2 and 52.3% of the core.
     - high
     - The plan orders the levers by area, threshold voltage first, and the first run projects the area of closing each class. Each idea is judged with its area beside its slack.
     - the ``cell_area_um2`` goal in the grade's sign-off, and area beside slack for each run in the record *900 MHz speed grade*. Repair closed every class mostly by threshold voltage (15.6% SLVT against 35%), for about a quarter of the 190 um2.
   * - DR-25
     - The locked limits asked only for hold slack of at least 0 ps after the 8 ps uncertainty, so a database with +0.5 ps of hold at FF and a 10 ps late budget would have signed off, against the plan's +8.0 ps and 82.0 ps.
     - medium
     - The locked limits add a goal of ``hold_slack_ns`` of at least 0.008 ns. The offset budget is held by the constraints of DR-23 and measured by ``make g900-clock-offset``, which ``make signoff`` runs and which fails below 24.0 ps early or 82.0 ps late.
     - the goals in the grade's sign-off, and the offset check, which failed on the counter level's database at 900 MHz (19.4 ps late) and on the counter level's own views with the late bound raised above its budget.
   * - DR-26
     - The area goal leaves 110 um2 for taps. Macro moves change the rows and so the taps, and with 120 um2 of taps and 6,690 um2 of cells the core is 52.02% used while the goal passes.
     - low
     - The floorplan check holds the placed design, taps included, to 52.0% of the core (``--max-utilization``), and the limits' comment says that the goal's figure counts no taps. The sign-off command's own utilization is not used, since it is taken over the die's bounding box.
     - ``make g900-check-floorplan`` on the grade's placement in CI (51.25%) and on its final layout in ``make signoff`` (51.72%). The check failed on the first run's final layout with the cap set to 51.0%. The taps take 121 um2.

Release 1.4 plan review
-----------------------

The plan of release 1.4 places the grade's synthesized netlist on a floorplan of its own in a 2:1 outline, the level ``malabor_gs_900_2to1``.
One reviewer who had no part in the plan read the requirements, the whole plan with its release 1.4 section, and the new level's limits beside the grade's, and recomputed the outline, the sketch's widths and heights, the region areas, the pins, and the area, power, clock, IR and CI budgets.
The pins, the vertical stack, the clock's reach, IR and CI time held, and the reviewer reported the four faults below.
The figures in the last column are those of the record *900 MHz grade in a 2:1 outline*, whose run 3 is the layout at commit ``6db8200``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-27
     - The sketch gave channels that hold cells at least 14 um. The eight class link macros take 66.88 um of the sketched 123 um, which leaves four channels of 14.03 um, whose rows are 12.95 um long after the 0.54 um cut at each macro edge, so the flow removes them and the list engine has nowhere to go. With 15.12 um channels the class group is 127.36 um wide, and the south band overruns the core.
     - high
     - A channel that holds cells keeps rows of at least 14 um after the cut, so it is 15.12 um wide. The host column stops at the channel between the bands, the south band spans the core, and the west pins use the upper part of the west edge. The tap step removes pieces of exactly 14.04 um when it is given 14 um, so the derivative gives it 13.5 um and the check holds every row to 14 um.
     - ``make o21-check-floorplan`` on the placement in CI and on the final layout in ``make signoff``: every macro faces a channel whose rows are at least 14 um in every row slot (311 of 311 slots in the flow-state channels, 155 of 155 in the sender and class channels), no row under 14 um, and the pin sides. It failed a copy with every channel's rows removed, and the rule also fails the strip, whose 15.12 um channels hold no rows.
   * - DR-28
     - Scaled from the grade, the grant, sender and class logic sketched in the south band is about 3,770 um2 against about 3,870 um2 of rows in the south centre and the sender channels, 97% local density, while the north centre sits near 14%.
     - high
     - The class heads, tails, counts and occupancy sit beside the channel between the bands, and the floorplan document budgets each region's cell area.
     - the region densities and congested gcell edges of run 1 beside the strip's: the south centre 23.1%, the sender channels 16.4%, the class channels 13.7%, the channel between the bands 35.5% and the north centre 28.3%, against 43.3% in the strip's centre column.
   * - DR-29
     - The plan's 304 x 152 um die is off the row and M4 track grids, and with the strip's tap area it is 52.02% used. Only 306.72 x 151.20 um and 302.40 x 153.36 um fit the ratio window, the die limit and the cap with the height on the 2.16 um grid.
     - medium
     - The derivative takes 306.72 x 151.20 um (46,376 um2), derived in the floorplan document from the grade's measured content. Its taps and row-end caps take 215.6 um2 against the strip's 121.1 um2, since both bands cut the rows, so with the grade's cells the core would be 52.04% used, and the cap of 52.0%, not the area goal, bounds the cells at 6,534 um2.
     - ``die_area_um2`` in the derivative's sign-off (46,376, from 45,500 to 46,660), and the ratio (2.029) and the cap with taps (51.75% on the final layout) in the floorplan check, which failed a copy with the die widened to a ratio of 2.06.
   * - DR-30
     - With the grant unit near x = 148 um only four of the twelve south macros lie within 60 um of it, and the farthest class pins lie about 146 um away. The area and power goals leave only 46.5 um2 and 0.24 mW over the grade, while repair, the hold buffers and the clock tree are all redone.
     - medium
     - The plan states the real distances and puts the class link group nearest the centre, with banks 0 and 1 beside the south centre. The placer put the list engine's registers at the south end of the north centre and in the channel above that pair. The first placement's wire length, buffers and power were compared with the grade's before the clock tree, with a floorplan that came out worse to be redrawn.
     - run 1's comparison: 415,469 against 448,584 um of wire, 6,422 against 7,931 repair buffers and 94.60 against 96.90 mW at placement. In the derivative's sign-off ``cell_area_um2`` is 6,418.8 um2 (at most 6,600) and ``cell_power_mw`` 14.76 mW (at most 15.5).

Scheduling repair review
------------------------

Four scheduling faults were seen at the ports after release 1.4's record run: a second refill of a message that its first refill had just put in the set, the header rate while two messages displace each other at rank 7, a needed refill walk that inserts below its position kept restarting, and regrants that never reached the entries behind one whose sender stays at ``SENDER_CAP``.
The repair changes four rules of the specification (sections Active set and re-rank, Internal events, List engine and Refill search), and the list queue's take-back changes the list engine's plan.
One reviewer who had no part in the repair read the requirements, the specification and the interface, and the four rule changes, and worked cases through them cycle by cycle, with a cycle model of the list queue and engine of the reviewer's own.
The first form of the take-back, the compare with the newest queued entry, was already in the RTL when the review ran. The review's finding on the regrant rule changed the RTL before any layout of the repair was signed off, and the two on the list engine's rate stay open.
The reviewer found no fault in the stale-refill rule or in the needed walk, and reported the three below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-31
     - The take-back compares an unlink only with the newest queued entry. Two pairs that displace each other, A and B at rank 7 and two messages C and D of one sender that replace each other, with their events in the order A, C, B, D, leave each unlink behind the other pair's insert, so every event costs an unlink and an insert and the rate falls to 0.25 to 0.5 events a cycle.
     - high
     - Fixed by the listed mark (DR-34 to DR-38): a message that enters from its class list without a change of class stays listed, and its displacement queues nothing, so neither pair reaches the list engine. A compare of the unlink with every queued insert had raised this case only to 0.584 events a cycle, for 45.5 um2 more cells in the queue.
     - bench run test=rank7_pairs, 1.000 events a cycle, in the sign-off runs
   * - DR-32
     - Three or more messages that displace each other in turn at rank 7, as in an incast of equal-length messages or one sender's three messages of like size, still cost an unlink and an insert per event. By the reviewer's model the rate is 0.50 events a cycle at best and about 0.25 with unlinks from the middle of a list, against the 0.815 that 676 Mpps needs.
     - high
     - Fixed by the listed mark (DR-34 to DR-38), for messages of any number that keep their classes. The reviewer's fix of inserts held back in a queue of 32 entries was not built, since it needs more than 100 um2 and still fails above about 17 messages.
     - bench runs test=rank7_rotation and test=rank7_turns, 1.000 events a cycle for three, four and five messages in turn and at a class's tail
   * - DR-33
     - With the first regrant rule an entry left the round once its held mark was cleared at ``regrant_take``. A held at rank 0 under a sender at the cap, C held at rank 5 by the delay limit: A's regrant clears A's mark, C is shown for three cycles, A comes back held and unserved, and under a continuous header stream the next internal-event cycle takes A again, so C waits until an idle cycle falls in that window.
     - high
     - Each entry carries a served mark apart from its held mark. ``regrant_take`` sets it, it moves with the entry, also when the entry's own event places it again, and only a new round or the entry's leaving clears it. A and C then alternate, and C waits at most two internal-event slots.
     - bench run test=regrant_cap (B's regrant within 42 cycles of the enabling write under a header in every cycle); the grant unit's unit bench

Listed mark review
------------------

The repair of DR-31 and DR-32 lets a message that enters the set from its class list stay there while its key keeps that class, marks its entry listed, unlinks a listed member only when its own event changes its class or takes it out of the set, and leaves a displaced listed member pending at its place without an insert.
As first written, the rule also took out the list queue's take-back.
One reviewer who had no part in the rule read the requirements, the specification, the interface and the rule, worked cases through them by hand, and reported the five findings below before the RTL was written.
The reviewer found no fault in queued inserts of a message that enters again, unlinks at a class change followed by a displacement, aborts of listed and unlisted members and slot reuse after them, same-sender replacements, refills racing headers of the same message, the search's restarts, or the held and served marks.
By the reviewer's working, three, four and five messages in turn, three messages at a class's tail and two interleaved pairs all run at one event a cycle under the rule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-34
     - A pending message Q with key 1 takes its last grant at rank 0. A class compare of key 0 with key 1 that reads the class of 0 as that of 1 keeps Q listed and queues no unlink. The search then offers Q again and again, each refill is dropped at E4, and no other pending message is refilled.
     - medium
     - The rule keeps a message listed only for a ranking key above zero. The RTL's compare never matches a ranking key of zero, since the key before is above zero, and a pending message that takes its last grant keeps its unlink.
     - bench run test=listed_last_grant
   * - DR-35
     - At small keys a message changes class at most events: with 64 classes a class below 512 bytes is at most 256 bytes wide, so every 128-byte packet moves its message on. Three messages in turn at rank 7 with keys of about 450 bytes then queue an unlink and an insert at every event, and run at 0.17 to 0.5 events a cycle by the reviewer's working. The keys below which this happens are 1,024, 2,048 and 4,096 bytes at 32, 64 and 128 classes, so the rate there depends on the class count.
     - high
     - Fixed by the class rule of the class width review below (DR-39 to DR-46): no class is narrower than 1,024 bytes, so a message of 128-byte packets keeps its class for at least eight of its events at every class count.
     - bench runs test=rank7_small_keys, test=rank7_small_turns and test=rank7_incast, with the other rank-7 runs
   * - DR-36
     - Without the take-back, two messages that displace each other while changing class at every event (keys below 512 bytes at 64 classes) queue an unlink and an insert per event and fall from 1.0 to 0.33 to 0.5 events a cycle.
     - medium
     - The take-back of the newest queued insert stays. An unlink that meets a queued insert of its slot comes only at entry or at a listed member's class change, and both carry the class of that insert.
     - the size-class unit bench, which follows every insert taken back
   * - DR-37
     - The Murphi models check that every message is in exactly one place. A listed member is in the set and in a class list, so the property no longer holds, and the pipeline model's keys of one or two windows in two classes never let a member take a grant within its class.
     - medium
     - Not fixed. The models were not updated and did not run, since this machine has no ``rumur``. The specification marks them as predating the rule.
     - none
   * - DR-38
     - The specification and the interface still said that an entering pending message gets an unlink and a displaced member an insert, gave the old rates and the longest walk of 2,047 steps, and did not say that a returning message keeps its place in its class.
     - low
     - The specification's sections Active set and re-rank, Size-class lists, List engine and Refill search, and the interface's rows on the refill and on the abort against an eviction, state the rule.
     - none

Class width review
------------------

DR-35 left the list engine short of the rate wherever messages that take turns at rank 7 change class, because each class change costs an unlink and an insert.
The first plan of the repair put every key below 2^(10 + *M*) bytes into one class and grew the list queue from 16 to 32 entries.
One reviewer who had no part in it read the requirements, the specification, the interface and the plan, worked cases by hand and with a cycle model of the plan, and reported DR-39 to DR-41.
The plan was changed to 1,024-byte classes below a split, and a second reviewer, with the same papers and the first review's two main findings, reported DR-42 to DR-46.
The bias of DR-42 was then taken into the plan as that reviewer gave it, and was not put to a further review.
The reviewers found no fault in the class numbering, the listed mark's class compare, the refill confirmation, the search order, the take-back or the queue's free count, and by their models three messages in turn from 1,472 bytes down and four messages in turn near 1 MB at 128 classes lose no cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-39
     - 14 senders with messages of 20,104 down to 20,000 bytes send one 128-byte segment each in turn. Their keys cross a class boundary in 14 consecutive events, each crossing queues an unlink and, at its next displacement, an insert, and the queue holds 21 operations when the engine has finished 7, so E1 holds for 4 cycles. 20 senders lose 49 to 81 cycles and 32 senders 155 to 283, more at larger class counts.
     - high
     - A deeper queue absorbs only a bounded burst, so the boundaries are spread per message instead (DR-42).
     - bench run test=rank7_incast
   * - DR-40
     - One class below 2,048 bytes at 64 classes leaves 27 classes in use at the 64 setting and 15 at 32, below the 32 to 128 that the requirements accept, and a message with 128 bytes left waits behind one with 1,920 bytes left that became pending first.
     - high
     - Keys below the split 2^(13 + *M*) bytes fall into linear classes of 1,024 bytes, so 19, 36 and 68 classes are used at the 32, 64 and 128 settings, and only keys below 1,024 bytes share one class.
     - bench run test=list_queue (every class, with the unlinks at both ends)
   * - DR-41
     - The interface tables still gave ``lop_free`` as 5 bits for 16 entries, and the specification the 24 of every 32 class numbers.
     - low
     - The specification's Size-class lists, List engine and unit interface tables state the new rule and widths.
     - none
   * - DR-42
     - With 1,024-byte classes, 13 senders with near-equal messages of about 20,000 bytes queue 24 operations in 21 cycles at the boundary at 15,360 bytes. The queue peaks at 21 of its 32 entries, so E1 holds and 11 cycles are lost at 64 classes (15 at 128). 16 senders lose 171 to 229 cycles, and 53% of random turn orders of 24 senders lose cycles. 12 senders peak at 19 and lose nothing.
     - high
     - Every class is formed from the key plus 128 bytes times the low three bits of the slot, in the listed mark's compare, the list operations and the refill confirmation, so near-equal messages cross a boundary in eight different rounds. The sort error stays within one class. By the reviewer's model 13 to 24 senders on random slots then lose nothing and the queue peaks at 11. Messages whose slots share their low three bits still cross together, and the queue absorbs the crossings of 12 of them in one round, which the specification states as the condition of the rate (*Malabor-GS open points*).
     - bench runs test=rank7_incast and test=rank7_incast_wide, and test=rank7_crossings for the messages of one low slot value, which fails
   * - DR-43
     - The 32 setting uses 19 classes, below the 32 that the requirements accept, and the 64 setting uses 36 rather than 64.
     - medium
     - Not changed. The settings used 24, 48 and 96 of their class numbers before, so the used count was already below the setting, and 36 lies within the accepted range. Filling all 64 numbers would add about 28 class entries of 64 flops to the design that is laid out, more than the cell area goals leave. The block is built at the 64 setting.
     - the layouts of the three levels (record *Classes of at least 1,024 bytes*)
   * - DR-44
     - The area argument came from a trial of the first plan with 27 classes.
     - low
     - The three levels were laid out with the second plan, and their cell areas stand in the run record.
     - record *Classes of at least 1,024 bytes*
   * - DR-45
     - The interface did not define the classes, although the order of refills between two pending messages can be seen at the ports, so a testbench written from the interface alone cannot predict it.
     - low
     - The interface's refill row states the class rule.
     - none
   * - DR-46
     - Near-equal messages that take their last grants together queue one unlink each, and 40 of them lose 7 cycles even with two-cycle unlinks.
     - medium
     - Not fixed. The unlinks of leaving messages are needed whatever the class rule. The rate review below found no mend within the structure that the requirements give (DR-47 to DR-50).
     - bench run test=last_grants, which fails

Rate review of the list engine
------------------------------

The bench run ``test=last_grants`` drives DR-46 at the ports and fails (*Malabor-GS verification*, section Known misses).
Before any change to the list engine, one reviewer who had no part in the plan read the requirements, the specification and the interface, and checked them against the RTL.
The review was given three claims: that no list engine that unlinks at once holds the rate on these banks, that a sustained stream can queue more than one operation an event, and that a mend must either take list work off the event's path or change the structure.
It was also given three candidate mends, and it worked cases by hand and with a cycle model of the list queue and the engine, without RTL simulation.
It found the first and third claims to hold and the second not to hold for streams within the line rate (DR-52).
Only a change of structure that the requirements do not allow held the rate in every modelled case, so the design was left as it is.
The model's figures below are header cycles that E1 was held for the list queue.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-47
     - Eight members with keys of 8 to 64 bytes fill the set. Then 2 *m* + 1 pending messages with keys of 128 bytes are opened in turn as P\ :sub:`0`, X\ :sub:`0`, P\ :sub:`1`, ..., P\ :sub:`m`, every P on a slot of link bank 0 and the X messages on banks 1 to 5, so that after the slot bias all are listed in class 0 in that order. The last grants of X\ :sub:`0` to X\ :sub:`m-1` come in *m* consecutive cycles with no flow-state or sender bank conflict. Each is an unlink from the middle whose neighbours both lie in bank 0, and a link word is written whole, so each neighbour's word must be read before it is written. With DELAY_LIMIT at its reset value *m* reaches 57, and the model of the present engine loses 123 cycles. Listing two bank-0 slots between the X messages needs two reads and two writes of bank 0 for every unlink, whatever is kept in flops, and that model loses 405 cycles at *m* = 127.
     - high
     - Not fixed. A bank serves one access a cycle, so no engine on these banks holds such a burst, which only the 256 slots of one bank bound. A list queue of 200 to 260 entries would hold every burst, at 5,600 to 7,300 flops against the 896 of the present queue, which the cell area goals do not leave.
     - bench run test=last_grants (its last stream, 100 such unlinks)
   * - DR-48
     - A list engine that starts one operation every cycle and overlaps reads and writes on both access channels still loses 91 cycles in the case of DR-47 at *m* = 57, and 55 with a store of the last four words written. In a round in which 60 slots of bank 0 cross a class boundary and each displaces the one before, it loses 31. A read that misses a write in flight also links a freed slot back into its class, so the engine needs forwarding of link words, which the plan rules out.
     - high
     - Not taken, because it does not hold the rate.
     - none
   * - DR-49
     - Lazy unlinks, in which an unlink only marks the slot and the engine removes the node when it is idle, lose nothing in the case of DR-47 up to *m* = 255. They do not mend the crossings of DR-42, because the insert of a displaced member whose node is still in its old class must remove that node first: 55 of the 111 cycles remain in the round of DR-48 listed in interleaved order. The mark has no place in the link word, is lost in the flow-state word when the slot is freed, and the refill search, which cannot read it, restarts at a marked head without end.
     - high
     - Not taken, because it leaves DR-42 open. The mark would have to be kept in the flow-state word across freeing and in each active-set entry, and a dropped refill of a marked slot would have to queue its removal.
     - none
   * - DR-50
     - Only a structure in which every event writes a class word (listed, class, sender) of its own slot into its link bank at E5, with members kept in their classes and passed over by the sender compare, and a refill search that reads the eight banks at once for the smallest class of an inactive sender, lost no cycle in any modelled case, at 32, 64 and 128 classes. It needs one write an event and no list queue, and removes about 2,000, 3,100 and 5,200 flops at the three class counts. It must write a word only when it changes and yield the bank to the search every other cycle, or a stream on one bank starves that bank's search. It must keep the eight best candidates in registers, or a refill waits a whole pass of about 293 cycles. It must form the word from the flow-state word, not from the header, so that a protocol error cannot change a sender.
     - high
     - Not taken. The requirements describe the size-class unit as doubly linked lists in eight 256x32 banks with heads, tails and an occupancy bitmap in flops, and this structure has none of them and no insertion order within a class. It can be taken only once the requirements allow it. Until then the block misses the rate for the streams of DR-46, DR-47 and DR-42 (*Malabor-GS open points*).
     - none
   * - DR-51
     - The interface does not state the stream for which the rate is promised. Three messages in turn at rank 7 with packets of 2 to 4 KB at one event a cycle change class at every event and queue two operations an event, at more than eight times the line rate. The specification's section List engine relies on about 120 bytes a cycle at 800 Gb/s without stating it at the ports.
     - medium
     - Not changed. The streams of DR-46 and DR-47 carry 128-byte packets within the line rate and miss the rate anyway, so a bound on the bytes would not change the verdict.
     - none
   * - DR-52
     - The claim that a sustained stream of 128-byte packets queues more than one operation an event was not shown. The worst shape found queues four operations in four events, as an upper bound that no stream was found to sustain.
     - low
     - None needed. DR-47 shows the miss without it.
     - none
