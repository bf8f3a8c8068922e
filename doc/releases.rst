Malabor-GS releases
===================

Each release of Malabor-GS is a commit whose clean run built and signed off every level that it holds.
A level is one database with its own sign-off configuration.
Release 1.3 is the last release.
Release 1.4 was to add ``malabor_gs_900_2to1``, the grade's netlist laid out anew in a 2:1 outline, whose record run passed on all six levels, but its release bars never ran, and the repair of four scheduling faults came first (section Repair of the scheduling faults).
The present sources build the three databases that chip integration can take, ``malabor_gs_kit2_eco1``, ``malabor_gs_900`` and ``malabor_gs_900_2to1``, anew with the repairs, and commit ``19f0a19`` rebuilds the databases of releases 1.0 to 1.3.
Each section below gives a release's commit and the record of its run in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Levels
     - Record
   * - 1.0
     - ``04829eb``
     - ``malabor_gs``, ``malabor_gs_eco``
     - *Release 1.0 run*
   * - 1.0.1
     - ``2809bfc``
     - ``malabor_gs``, ``malabor_gs_eco``, the databases of release 1.0
     - *Release 1.0.1 run*
   * - 1.1
     - ``61f2a3f``
     - ``malabor_gs``, ``malabor_gs_eco``, ``malabor_gs_kit2``
     - *Release 1.1 run*
   * - 1.2
     - ``5059b40``
     - the three of release 1.1 and ``malabor_gs_kit2_eco1``
     - *Release 1.2 run*
   * - 1.3
     - ``bb727dd``
     - the four of release 1.2 and ``malabor_gs_900``
     - *Release 1.3 run*

Release 1.0
-----------

Release 1.0 is commit ``04829eb``, the frozen design ``malabor_gs`` and its kit-update ECO database ``malabor_gs_eco``.
The frozen design is built on the kit as installed, with every drive and all three Vts on offer, and the kit update is taken by ECO on a copy of its database (record *Kit update ECO*).
The RTL was frozen at commit ``dec5365`` and changed once after freeze, for the host abort that the second review asked for (SR-4, record *RTL freeze*).

One ``make signoff SIGNOFF_FLAGS=--record`` run from a clean checkout of ``04829eb`` with an empty ``build/`` rebuilt both databases and signed off both.
``make release`` on the same build then ran the sign-off command's release bars on both (record *Release 1.0 run*).
``make routed_picture`` draws the frozen database into ``runs/malabor_gs_routed.png``.

Release 1.0.1
-------------

Release 1.0.1 is commit ``2809bfc``.
It keeps both databases of release 1.0, and its clean run rebuilt them with the same DEF files, byte for byte, and signed off both again (record *Release 1.0.1 run*).
It changes the testbench, adds measurements for the chip team, and corrects documents:

* Every test now starts from the bench's start state after a core reset, and the reference model takes the sender-cap decision as the specification settles it. One test had failed behind another, and the sign-off runs had hidden that by their order. The last bench run now runs every directed test behind a new predecessor, and ``make bench-pairs`` runs every ordered pair (record *Bench order after a core reset*).
* The integration notes give the offset that the two clock pins may have (record *Offset between the clock pins*).
* A census of the cells that the layout added gives their stage, purpose, hold slack before repair and power (record *Layout census of release 1.0*).
* The README's picture of the frozen database leaves out the signal and clock wires, and the ECO sign-off's scan reason says when the chains are stitched.

Release 1.1
-----------

Release 1.1 is commit ``61f2a3f``.
It keeps the frozen and the ECO database of release 1.0, which its run rebuilt byte for byte, and adds the level ``malabor_gs_kit2``, the frozen RTL implemented anew on the updated kit.
Chip integration takes the new level's database, whose hand-off LEF is release 1.0's byte for byte.
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``61f2a3f`` with an empty ``build/``, then ``make release``, built and signed off all three levels (record *Release 1.1 run*).
The new level met its goals with 6,466.3 um2 of standard-cell area and 14.05 mW of standard-cell power.

* The new level reads the updated kit from synthesis on, through a platform folder that holds the updated kit's Liberty, cell abstracts and RC files (*Malabor-GS floorplan and clocking*, section Level on the updated kit).
* It plans the scan enable tree, pads hold only at ends that miss the margin, aims setup repair at 0 ps on estimated wires, gives spare slack back as area, and builds the clock tree from smaller buffers (record *Recovery on the updated kit*).
* Its layout adds 154.8 um2 and 0.49 mW less than that of release 1.0's ECO database (record *Layout census of the level on the updated kit*).

Release 1.2
-----------

Release 1.2 is commit ``5059b40``.
It adds the ``UNSCHEDULED`` counter of the header's unscheduled flag as a functional ECO on a copy of the routed ``malabor_gs_kit2`` database, the level ``malabor_gs_kit2_eco1``, and raises ``ID`` to 0x4D475302 on that level (*Malabor-GS interface*, section Registers).
Chip integration takes the new level's database in the place of that of ``malabor_gs_kit2``, and its hand-off LEF is release 1.0's byte for byte.
Its pins, clock tree and start cells stay where ``malabor_gs_kit2`` has them, but for the changes that its frozen table lists.
``rtl/``, ``tb/`` and ``model/`` stay as released, and ``make kit2-eco1-src`` applies the change, a set of patches in ``eco/``, to a copy of them in ``build/kit2_eco1/src/``.
The level's locked limits hold every target of the frozen design, a standard-cell area of at most 6,520 um2 and a standard-cell power of at most 14.2 mW.
The three databases of release 1.1 stay as released.
The ECO was built in five runs, the last at commit ``5059b40`` (record *Functional ECO: the unscheduled-flag counter*).
Its targets as an ECO were under 1% of the start's instances changed (at most 433), the pins, pin order, outline, clock tree and every start cell's place kept but for listed exceptions, and the final netlist equal to the patched RTL and its synthesis.
It met them with 311 changes (300 cells added, 11 start cells moved by one or two sites, none removed or resized), and the frozen check and both equivalence checks passed.

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``5059b40`` with an empty ``build/`` gave ``SIGNOFF PASS`` on all four levels with every own check passing, rebuilt the three released DEF files byte for byte, and wrote the new level's figures to ``runs/signoff.csv``: 311 changes, 6,500.0 um2 and 14.11 mW.
``make release`` on that build then gave ``SIGNOFF PASS`` with the release bars on all four levels (record *Release 1.2 run*).
The project's own checks (scan shift through all eight chains, the four-state run of the netlist, the figures, and the clock-path slew at every tree pin) passed on all four layouts.
So did the floorplan check, the comparison of the hand-off LEF with release 1.0's pins and outline and the clock pin offset budget of both updated-kit levels, and the comparison of the counter level's frozen table with the start cells that its ECO changed.
Nothing was listed as pending.
Commits after ``5059b40`` change records, documents, the picture's make rule, the script and make default that fill the integration notes' figures, and a script that traces the counter level's bounds, none of which changes a database.

Release 1.3
-----------

Release 1.3 adds the 900 MHz speed grade ``malabor_gs_900``: the counter level's function, implemented anew on the updated kit from synthesis on with ``clk`` at 1.1111 ns and ``axi_clk`` at 2.2222 ns, with that level's outline, pins, hand-off LEF and clock pin offset budget.
Its scripts and settings are in ``grade900/``, its constraints add the offset budget to the uncertainty between the clocks, and its locked limits hold every target of the counter level at the new periods, a standard-cell area of at most 6,690 um2, a standard-cell power of at most 16.0 mW and hold at FF of at least +8.0 ps.
The four released databases stay as released, and ``make signoff`` compares their DEF files with their release sums.
The grade was closed in three runs (record *900 MHz speed grade*).
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``bb727dd`` with an empty ``build/`` gave ``SIGNOFF PASS`` on all five levels with every own check passing, and rebuilt the four released DEF files byte for byte (record *Release 1.3 run*).
``make release`` on that build then gave ``SIGNOFF PASS`` with the release bars on all five levels (record *Release 1.3 run*).
Release 1.3 is commit ``bb727dd``, and chip integration can take either ``malabor_gs_kit2_eco1`` or the grade.

Release 1.4
-----------

Release 1.4 adds ``malabor_gs_900_2to1``, the grade's synthesized netlist and constraints laid out anew in a 2:1 outline of 306.72 x 151.20 um for a chip whose floorplan leaves the block a 2:1 slot.
Its scripts and settings are in ``outline2to1/``, and its locked limits hold every target of the grade, a die of 45,500 to 46,660 um2, a standard-cell area of at most 6,600 um2, a standard-cell power of at most 15.5 mW and hold at FF of at least +8.0 ps.
The five released databases stay as released, and ``make signoff`` compares their DEF files with their release sums.
The derivative was closed in three runs, and its sign-off passed every check but ``record``, with +30.1 ps of setup at SS, +13.4 ps of hold at FF, 6,418.8 um2 and 14.76 mW (record *900 MHz grade in a 2:1 outline*).
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``19f0a19`` with an empty ``build/`` gave ``SIGNOFF PASS`` on all six levels with every own check passing, and rebuilt the five released DEF files byte for byte (record *Release 1.4 run*).
``make release`` never ran on that build, so release 1.4 was not cut.

Repair of the scheduling faults
-------------------------------

Four scheduling faults were seen at the ports on the function of release 1.2 on: a second refill of a message that its first refill had just put in the set, the header rate while two messages displace each other at rank 7, a needed refill walk held back by inserts below it, and regrants that never reached the entries behind one at ``SENDER_CAP``.
Commit ``8e03d40`` folds the counter patches into the sources, and the repairs follow in ``rtl/``, with a test of each fault and a review of the rule changes (record *Repair of four scheduling faults*).
The repairs do not fit an ECO on the databases of releases 1.2 and 1.3, so the three databases that chip integration can take are built anew from the repaired sources with the stages and settings of their releases, and ``malabor_gs_kit2_eco1`` now clocks its SRAMs one tree level above their wrappers' registers, as the derivative does.
The older levels' make files, configurations, ECO scripts, patches and release checksums stay in the tree, outside the build, and run at commit ``19f0a19``.
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``0389e43`` with an empty ``build/`` gave ``SIGNOFF PASS`` on all three levels with every own check passing: +38.5, +29.4 and +35.0 ps of setup at SS, +15.2, +11.8 and +10.8 ps of hold at FF, 6,459.9, 6,605.2 and 6,447.0 um2, and 14.14, 15.26 and 14.95 mW. ``make release`` did not run, so no release is cut from these databases.

Listed mark
-----------

Streams in which messages displace each other in turn at rank 7 held ``hdr_ready`` low at 0.25 to 0.44 events a cycle, because every eviction queued an unlink and an insert for the list engine.
Commit ``414e6f4`` keeps a message that enters the set from its class list in that list while its class holds, so that such evictions queue nothing (record *List engine rate under evictions*).
The three databases were built anew from it with the same stages and settings.
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``9e6f109`` with an empty ``build/`` gave ``SIGNOFF PASS`` on all three levels with every own check passing: +45.5, +14.6 and +34.6 ps of setup at SS, +13.9, +8.7 and +12.2 ps of hold at FF, 6,455.1, 6,648.3 and 6,480.7 um2, and 13.97, 15.25 and 14.88 mW. ``make release`` did not run, so no release is cut from these databases.

Class widths
------------

Messages at rank 7 that changed class still cost the list engine an unlink and an insert, and below 2,048 bytes at 64 classes, or where near-equal messages crossed a class boundary together, that held ``hdr_ready`` low down to 0.72 events a cycle (0.58 at 128 classes).
Commit ``d539503`` makes every size class at least 1,024 bytes wide, with linear classes below a split, biases each class boundary by 128 bytes times ``slot[2:0]``, and deepens the list queue to 32 entries, and ``c72ac78`` gates the clock of each queue entry (record *Classes of at least 1,024 bytes*).
The functional constraints of ``malabor_gs_kit2_eco1`` hold the clock pin offset budget as uncertainty between the clocks since ``847188d``, as the grade's do.
The three databases were built anew with the same stages and settings.
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``b062dda`` with an empty ``build/`` gave ``SIGNOFF PASS`` on all three levels with every own check passing: +48.3, +33.0 and +32.1 ps of setup at SS, +10.0, +15.7 and +8.9 ps of hold at FF, 6,359.5, 6,460.1 and 6,331.1 um2, and 13.35, 14.61 and 14.15 mW. ``make release`` did not run, so no release is cut from these databases.

Rate runs in the sign-off
-------------------------

The sign-off runs now drive the two cases in which the list engine misses the header rate: pending messages that take their last grants together (``test=last_grants``) and messages whose slots share their low three bits changing class together at rank 7 (``test=rank7_crossings``).
Both fail, and the rate review found no mend within the structure that the requirements describe (*Malabor-GS design review*, DR-47 to DR-50), so the sources, constraints and flows stay those of commit ``b062dda`` (record *Last-grant and crossing rate runs*).
One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``3f5c746`` with an empty ``build/`` gave ``SIGNOFF OPEN`` on all three levels, with the rate entry and the coverage and mutant checks that it stops listed in ``tb/pending``, and rebuilt the three DEF files of ``b062dda`` byte for byte. No level is signed off, and ``make release`` did not run.

Figures of the released levels
------------------------------

The table gives the targets and figures of the three levels before the counter level, one column each.
``malabor_gs`` is built on the kit as installed, and ``malabor_gs_eco`` is the same database after the kit update, judged with the updated kit and the scaled wire capacitance.
``malabor_gs_kit2`` is built on the updated kit from synthesis on.
Every figure is that of the release 1.1 run, one ``make signoff SIGNOFF_FLAGS=--record`` and then ``make release`` from a clean checkout of ``61f2a3f`` with an empty ``build/``, which rebuilt the frozen and the ECO database of release 1.0 byte for byte (record *Release 1.1 run* in ``runs/``).
The release 1.2 run rebuilt all three DEF files byte for byte, so these figures hold for release 1.2 as well (record *Release 1.2 run*).
The frozen and ECO databases have no area or power goal, and their figures are given for comparison.
The targets and figures of ``malabor_gs_kit2_eco1``, the database that chip integration takes, stand in the README beside those of the speed grade.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``malabor_gs``
     - ``malabor_gs_eco``
     - ``malabor_gs_kit2``
   * - Core clock setup, SS 0.63 V 100 C, 5% OCV, 36 ps uncertainty
     - 830 MHz (1,204.8 ps)
     - met, +83.4 ps
     - met, +20.7 ps
     - met, +38.2 ps
   * - Hold at FF, 8 ps uncertainty
     - no negative slack
     - met, +12.4 ps
     - met, +12.7 ps
     - met, +8.4 ps
   * - AXI4-Lite clock
     - 415 MHz, synchronous to the core clock
     - met, both clocks timed together
     - met
     - met
   * - Scan shift
     - 100 MHz, 8 chains
     - met, shift simulation through all eight chains passes
     - met, shift simulation passes
     - met, shift simulation through all eight chains passes
   * - Port budgets and edges
     - header and grant 480 ps, completion 600 ps, AXI4-Lite 1.2 ns, header north, grants south, the rest west
     - met (port skew 12.3 ps), every pin on its edge
     - met, pins unmoved
     - met (port skew 8.9 ps), pins and LEF as release 1.0
   * - Outline and utilization
     - 4:1 at 52%, fixed at RTL freeze
     - 432.00 x 108.00 um, 51.7%
     - outline unmoved, 51.9%
     - outline and macros as release 1.0, 51.5%
   * - Layers
     - signals M1 to M7, supply M8 and M9
     - met
     - met
     - met
   * - Vt mix
     - SLVT at most 35% of cells
     - 14.7%
     - 14.3%
     - 11.1%
   * - Static IR drop, SRAMs at 3.0, 2.0 and 1.2 mW
     - 3% per rail
     - 1.34% (estimate)
     - 1.34% (estimate)
     - 1.35% (estimate)
   * - Clock-path transition, every pin of both trees, both modes, SS, TT and FF
     - 80 ps (derived in *Malabor-GS floorplan and clocking*)
     - worst 76.5 ps
     - worst 62.5 ps
     - worst 57.5 ps
   * - Header rate, sustained workload
     - 676 Mpps
     - 799.7 Mpps, one sender and one message 830 Mpps
     - same RTL
     - same RTL
   * - Header accepted to grant valid, no contention
     - at most 8 cycles
     - 6 cycles
     - same RTL
     - same RTL
   * - Active-set re-rank
     - one cycle of compare, encode and shift
     - one cycle, every path into the 376 active-set registers
     - one cycle
     - one cycle
   * - Size
     - about 48,000 cells and 20 SRAMs as placed
     - 45,164 cells placed (34,427 synthesized), 20 SRAMs, ``NUM_CLASSES`` = 64
     - 45,165 cells placed
     - 43,390 cells placed (34,355 synthesized)
   * - Kit update
     - no banned instance, under 5% of instances changed beyond one-for-one swaps, macros, pins and outline unmoved
     - 16,872 banned instances, all with a one-for-one twin
     - 0 banned, 3.1% of instances changed beyond the swaps (1,531 moved, 1 clock buffer added), macros, pins and outline unmoved
     - built on the updated kit, 0 banned in the synthesized and the final netlist
   * - Standard-cell area (``cell_area_um2``), goal of the level's locked limits
     - at most 6,500 um2 on ``malabor_gs_kit2``
     - 6,530.9 um2
     - 6,637.5 um2
     - met, 6,466.3 um2
   * - Standard-cell power at TT on the workload run (``power_mw - macro_power_mw``), goal of the level's locked limits
     - at most 14.2 mW on ``malabor_gs_kit2``
     - 14.23 mW
     - 14.55 mW
     - met, 14.05 mW

Every figure that involves the SRAMs rests on their typical-only views and is an estimate, and the IR drop assumes the SRAM powers of the specification.
