Malabor-GS open points
======================

Release 1.3 is signed off at all five levels, and nothing is listed as pending.
The 2:1 derivative ``malabor_gs_900_2to1`` of release 1.4 signed off in the release's record run with the five released levels, and ``make release`` is still to run on that build (record *Release 1.4 run*).
The points below are what its databases still leave open, and what was noticed on the way and left alone, each with the record or document section that gives its figures.
Records are in ``runs/``.

Database that chip integration takes
------------------------------------

These points concern ``malabor_gs_kit2_eco1``, the database that chip integration takes from release 1.2 on.

* The counter's ECO adds 300 cells, 76 of them setup repair buffers on the new paths, and the router moved 11 start cells by one or two sites, which its frozen table lists. Its scan chain 0 grows from 1,368 to 1,401 flops, against 1,370 for the longest other chain, and the chains were not rebalanced (record *Functional ECO: the unscheduled-flag counter*).
* ``axi_clk`` may reach its pin at most 25.4 ps before ``clk`` and at most 113.1 ps after it, against 24.1 and 82.7 ps on its start. Its late bound rose because the repair buffers on a start net that the patch joins took four loads off a hold buffer on the start's bounding path, and its hold at FF rose from +8.4 to +11.6 ps at an end that the ECO did not touch, through coupling to the new wires beside an input's net. Both are side effects of the ECO's wires and buffers, which a later change near those nets can take back (records *Release 1.2 run* and *Functional ECO: the unscheduled-flag counter*).
* The SRAM power, the IR drop and the slack at the SRAMs rest on the SRAMs' typical-only views and the specification's power estimates, so they are estimates (*Malabor-GS integration notes*, sections Power and Timing views).

Speed grade
-----------

These points concern ``malabor_gs_900``, the 900 MHz speed grade that chip integration can take from release 1.3 on.

* Its worst path at SS, +42.1 ps, runs into an SRAM's write data pin behind two hold buffers of 226 ps, which repair adds for the SRAM's 50 ps hold time and the 20 ps of extra hold uncertainty at SRAM inputs. A later change that needs setup margin on the write buses would start there (*Malabor-GS floorplan and clocking*, section Period budget of the worst path).
* The router's timer reads some paths of the grade up to 25.9 ps worse than the sign-off command's timer on the same layout and parasitics, so the grade's class tables are pessimistic there. On the path traced, majority gates read up to 7.3 ps slower in the router's timer at the same slew and load, and why was not traced further (record *900 MHz speed grade*, section Run 3).
* The flow's own limit report lists the 35 scan enable pins over their limit on the grade's first layout, rebuilt, but no step of the grade's flow fails on that report, so only sign-off stops such a fault there. The derivative's ``make o21-limits`` fails on it (record *Scan enable slew limit*).
* No trunk along the band was built for the grade's clock trees. The trials of the record kept the tree builder's tree with stronger buffers (record *900 MHz speed grade*, section Clock tree).

2:1 derivative
--------------

These points concern ``malabor_gs_900_2to1``, the grade's netlist in a 2:1 outline.

* Its worst path at SS, +30.1 ps, is the sender's outstanding-bytes comparison, an adder and majority chain of 39 cells from ``u_flow.e4_accepted[0]`` to ``u_sender.over_limit``, and the tree's skew between its two leaves takes 23.4 ps of it (record *900 MHz grade in a 2:1 outline*, section Worst path at SS).
* Its late clock pin offset budget is 100.2 ps, 45.2 ps less than the grade's, because its shorter ``clk`` tree launches the ``clk`` to ``axi_clk`` hold paths sooner. A change that shortens that tree further takes from it.
* Its SRAM clocks hang one buffer level above the registers' leaves, so a change to the tree's upper levels moves them. The SRAM read class lost 13.9 ps against the grade, and why was not traced (record *900 MHz grade in a 2:1 outline*, run 3).

Verification
------------

* The control mutant that holds ``key_high_open`` at 1 survives the mutant check because nothing at the ports can see it, and ``make proof-key-high`` proves that by induction from a reset start at 64 classes, in two parts joined by a written argument (*Malabor-GS verification*, section Results).

Older databases
---------------

These points concern the databases of releases 1.0 and 1.1, which release 1.2 keeps byte for byte.

* The ECO adds one clock buffer to split a feed across the SRAM band, where the scaled wires took one SRAM clock pin to 81.4 ps against the 80 ps clock-path limit and another to 78.4 ps. Its skew over all registers is 52.5 ps, against 30.2 ps on the frozen database and 33.7 ps on an earlier ECO without the split, and 12.1 ps at the port registers (record *Kit update ECO*).
* The ECO keeps +20.7 ps of setup at SS against +83.4 ps on the frozen database, because the swaps to a stronger drive and the scaled capacitance took the difference (record *Kit update ECO*).
* On the ECO database ``axi_clk`` may reach its pin at most 15.8 ps before ``clk`` and at most 128.6 ps after it (record *Offset between the clock pins*).
* The smaller clock buffers of ``malabor_gs_kit2`` draw 0.3 mW less but put ``clk`` about 40 ps later at SS than on its first layout, so ``axi_clk`` may reach its pin at most 82.7 ps late and 24.1 ps early (records *Recovery on the updated kit* and *Offset between the clock pins*).

Noticed and left alone
----------------------

* The clock is the tree builder's balanced tree from the north-centre pin, not the spine along the strip that the plan drew (*Malabor-GS floorplan and clocking*, section Clock plan).
* The layout added about a quarter of the placed cells of the released databases, 7,508 repair and 2,357 hold buffers. Of the hold buffers, 536 went to ends that already met the margin, and 534 were needed only for the 20 ps hold uncertainty at the SRAM clock pins (record *Layout census of release 1.0*).
* Hold at FF on ``malabor_gs_kit2`` is +8.4 ps, against +12.4 and +12.7 ps on the released databases, since its hold repair pads only the ends that miss the margin, and a block in a flat top has read 4 to 6 ps worse than alone. Padding every end under the margin gave +14.5 ps in the flow for 33.5 um2, which would have left 0.2 um2 below the area goal (record *Recovery on the updated kit*).
* On ``malabor_gs_kit2`` 1,434 repair buffers stand at SRAM inputs and 2,869 on high-fanout and long nets, which synthesis leaves to the layout. A clock gate on the bank entries, not placed, would take out about 130 um2 by estimate (record *High-fanout nets of the level on the updated kit*).
* The placement estimate reads up to 38.6 ps more hold slack than extraction at the SRAM inputs with the least slack, so the 20 ps of extra SRAM hold uncertainty stays (record *Write-bus estimate error on the level on the updated kit*).
* The tap step removes row pieces of exactly 14.04 um when it is given a least width of 14 um, so the strip's 15.12 um flow-state and sender channels hold no rows in any released layout, and the released floorplan check, which measures a channel from the macros, does not see it. The released layouts keep it, since they must stay byte for byte (*Malabor-GS floorplan and clocking*, section Channels and keep-outs).
* The derivative's taps and row-end caps take 215.6 um2, against 121.1 um2 in the strip, so its cap of 52.0% of the core leaves 6,534 um2 of cells, less than its area goal of 6,600 um2. Its cells take 6,418.8 um2, and a change that adds more than about 115 um2 fails the floorplan check before the goal (*Malabor-GS floorplan and clocking*, section 2:1 outline of the 900 MHz grade).
* No SRAM input pin has a slew limit of its own in the SRAMs' Liberty, so neither the flow nor sign-off judges them. On the released grade one sender bank write data pin reads 245.0 ps, over the SRAM library's default of 227 ps, which applies only to outputs (record *Scan enable slew limit*).
* The placement report's IR estimate read 3.08% on VDD for the derivative's first placement, with the released SRAM powers at 20% activity, where sign-off read 1.49% on its final layout, so that estimate only ranks layouts (record *900 MHz grade in a 2:1 outline*, run 1).
