Functional ECO: the unscheduled-flag counter
============================================

This record gives how the level ``malabor_gs_kit2_eco1`` was built: the counter ``UNSCHEDULED`` at byte address 0x060 and ``ID`` 0x4D475302 as a functional ECO on a copy of the routed database of ``malabor_gs_kit2`` (*Malabor-GS interface*, *Registers*).
The start database has no spare cells, so the ECO is an all-layer change.

How the patch is found
----------------------

``make kit2-eco1-patch`` runs ``kit2_eco1/patch_cones.py`` on the start's netlist and on the synthesis of the patched RTL (``make kit2-eco1-synth``, 34,516 cells against 34,355 for the released RTL).
Both netlists are simulated on 8,192 shared random words, with the cell functions of the updated kit's Liberty.
Registers, SRAM outputs and ports are the shared inputs, with ``scan_en`` at 0.
The address registers take a listed address in three words of four, the registers of the request's execute condition make it true in about a third of the words, and each 32-bit field of a register bus takes runs of ones from bit 0 in half of the words, so that decodes, carries and all-ones terms are seen both ways.

* A register whose next state differs is changed. The script finds 33 new registers (the counter's 32 bits and the count pulse) and 32 changed ones, ``ack_rdata[31:0]``, and fails on any other set.
* Each new register's fan-in cone is copied from the synthesis, down to the nets whose words equal those of a start net, which the patch then reads. A net that reads constant on every word is never taken as equal.
* The read register keeps its start logic. One gate at each D input adds the new read-mux input, the counter bit when the request reads word 0x018, and at bits 0 and 1 the change of ``ID`` from ...01 to ...02 when it reads word 0x000. The synthesis's own read-mux cones, cut at the nearest equal nets, took 303 gates, against 62 and 4 select gates here.
* Every patched D input is compared with the synthesis's on the words, and every cut and D input again on the words of a second seed. The script fails on any difference.

The decisive check is sign-off's equivalence of the final netlist with the synthesis and with the patched RTL.

How the patch goes in
---------------------

``kit2_eco1/eco.tcl`` applies the patch on a copy of the start database:

* The new cells are placed at the mean of their neighbours and legalized with every start cell locked. The count pulse stands beside ``cnt_header``.
* The count pulse hangs on the leaf of ``cnt_header``, and the counter's bits on the nearest leaves of the other counters with at most 40 loads each.
* The new flops are stitched into the nearest chain after the nearest flop, and their scan enables go on the nearest leaves of the planned enable tree with at most 66 loads each. The stage clears the do-not-touch mark of those leaves for the join and sets it again.
* Repair may change only the new cells, the new nets and the start nets that the patch joined: every other cell and net is do-not-touch while it runs. For repair alone, the paths from ``axi_clk`` to ``clk`` take 28 ps more hold and 92 ps more setup uncertainty, so that they keep the start's clock pin offset budget.
* Only the nets that the change touched are routed again, globally and in detail. The stage then extracts the wires with OpenROAD, as sign-off does, repairs once more if a target is missed, and routes the touched nets again.
* It counts the change by kind, fails over 433 changed instances, and ``kit2_eco1/check_except.py`` fails unless the ``[frozen]`` table of the level names exactly the changed start cells and the new registers.

Runs
----

Each run is ``make kit2-eco1-gds`` at the commit named, then ``signoff run`` on the level's configuration, whose frozen table listed the moved start cells of that run (run 5 at ``5059b40``).
The figures of the stage are those of its own extraction, and the verdicts those of sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage figures
     - Sign-off
   * - 1, ``010bf20``
     - first patch, 212 cells
     - 277 cells added, 7 start cells moved, setup +38.4 ps
     - ``equiv`` failed on all 32 counter bits, ``parasitics`` on 89 nets and ``power`` stopped, and the clock slew of ``cnt_header``'s leaf read 95 ps at TT
   * - 2, ``8a21f55``
     - new cells named with escaped brackets, as the database names the start's cells
     - the same layout
     - ``parasitics`` and ``power`` passed. ``equiv`` still failed on the 32 counter bits
   * - 3, ``2eb1734``
     - runs of ones in the counter's words, no cut at a net that reads constant, the count pulse held beside ``cnt_header``
     - 249 cells added, 1 start cell moved
     - ``equiv`` failed on 18 counter bits, bits 14 to 31
   * - 4, ``3b3b663``
     - each 32-bit field of a bus with its own runs of ones, every cut checked again on a second seed
     - 308 cells added, 27 moved, setup +38.7 ps
     - ``equiv`` passed. The own clock-slew check read 83.2 ps at SS against 80 ps at counter flops up to 52 um from their leaf's buffer
   * - 4 with one free site beside each new cell, trial
     - ``ECO1_PADDING=1``
     - 296 cells added, 32 moved
     - not taken, since more start cells moved
   * - 5, ``8b77c1b``
     - counter bits on the nearest counter leaves, up to 44 loads, each held beside its leaf's buffer
     - 300 cells added, 11 moved, setup +38.5 ps, ``axi_clk`` to ``clk`` hold +25.4 ps and setup +113.2 ps
     - ``SIGNOFF PASS``, the own checks passed, see below

The first run's equivalence miss had one cause, seen in the failing bits.
On uniform random words a 32-bit counter is never all ones and its upper carries are never set, so those terms of the new counter read 0 on every word and were taken as equal to other counters' terms that also read 0.
With one run length for the whole register bus in run 3, every counter was all ones in the same words, and the all-ones terms of two counters matched again.
The parasitics and power misses of run 1 came from the new cells' names: the start's names hold escaped brackets, and a name written without them was read as a bus bit, so the new registers' pins joined no net in sign-off's reading of the DEF.

Result of run 5
---------------

The figures are those of ``signoff run`` on the level's configuration at commit ``5059b40`` on the lead build (``build/signoff/malabor_gs_kit2_eco1/report.json``), beside release 1.1's sign-off of the start (*Release 1.1 run*).
That run passed every check but ``record``, which failed because ``runs/signoff.csv`` had no row for the level yet: 29 passed, with ``frozen`` 6 of 6, ``equiv`` 6 of 6 and ``rtl`` 7 of 7.
``make kit2-eco1-checks`` passed its four checks, and ``make kit2-eco1-check-floorplan``, ``make kit2-eco1-lef-check`` and ``make kit2-eco1-clock-offset`` passed on the same build.
The hand-off LEF is that of ``malabor_gs_kit2`` byte for byte, which is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start, ``malabor_gs_kit2``
     - ECO, ``malabor_gs_kit2_eco1``
   * - Placed cells (synthesized)
     - 43,390 (34,355)
     - 43,690 (34,516)
   * - Standard-cell area, goal at most 6,500 and 6,520 um2
     - 6,466.3 um2
     - 6,500.0 um2 (6,499.95)
   * - Standard-cell power at TT, goal at most 14.2 mW
     - 14.046 mW
     - 14.114 mW
   * - Clock tree, combinational and sequential power at TT
     - 3.720, 3.352 and 6.975 mW
     - 3.730, 3.375 and 7.009 mW
   * - Setup at SS
     - +38.2 ps
     - +38.7 ps
   * - Hold at FF, target at least +8.0 ps
     - +8.4 ps
     - +11.6 ps
   * - Port register skew of ``clk`` at SS
     - 8.9 ps
     - 9.1 ps
   * - Clock pin offset budget, target at least 24.0 ps early and 82.0 ps late
     - 24.1 ps early, 82.7 ps late
     - 25.4 ps early, 113.1 ps late
   * - Static IR drop, VDD and VSS
     - 1.35% and 1.27%
     - 1.35% and 1.27%
   * - SLVT share
     - 11.1%
     - 11.2%
   * - Worst clock-tree pin, own check
     - 57.5 ps at SS
     - 60.1 ps at SS, at a leaf that took new flops
   * - Scan chains 0 to 7, flops
     - 1,368, 1,368, 1,368, 1,369, 1,368, 1,367, 1,370, 152
     - 1,401, 1,368, 1,368, 1,369, 1,368, 1,367, 1,370, 152

Both hold figures end at the same path, ``scan_in[1]`` into ``u_sender.banks[3].u_port.entry_data[63]``, which the ECO did not touch.
After the release 1.2 run, ``kit2_eco1/trace_bounds.tcl`` in OpenSTA on the hand-off views of that run's build (views of ``malabor_gs_kit2`` against those of ``malabor_gs_kit2_eco1``, at FF in shift mode) traced the difference: the port's net keeps its wires and its one load, byte for byte in the DEF, but its extracted capacitance rose from 3.62 to 4.76 fF, all of it coupling to the ECO's new wires beside it.
The slower edge at the port and its buffer puts the data 3.3 ps later (+7.95 to +11.25 ps with the hand-off constraints), with the clock unchanged.
The late side of the offset budget rose from 82.7 to 113.1 ps (``make kit2-eco1-clock-offset``, ``slow.rpt`` against release 1.1's).
On the start it was bound by ``u_axi.req`` into ``u_regs.counters[225]``, a path through the request's execute condition.
Repair may buffer the start nets that the patch joins, and 8 of the 76 repair buffers read a start net. Setup repair was aimed at 92 ps above the specification's uncertainty on the paths from ``axi_clk``.
The same script on the views at SS in the functional mode found the buffer that moved the start's bound: the patch joins its gates to the start net ``net13855`` (driven by ``hold14268``), and setup repair put a string of three buffers on it (``rebuffer14764`` to ``rebuffer14766``), which now drives two new gates and, at its end, four of the net's five start loads.
``hold14268`` then drives 1.36 fF in the place of 5.69 fF, 33.2 ps faster, and the capture leaf ``clkbuf_leaf_33_clk``, which took six new sinks, is 4.7 ps later, so that path reads +133.6 ps against +82.8 ps on the start.
The new bound is ``u_axi.req_addr[0]`` into ``u_regs.ack_rdata[1]`` at +113.2 ps.
The early side is bound by the same path as on the start, ``u_axi.req_wstrb[0]`` into ``u_regs.cfg_delay_limit[3]`` at FF, at +25.4 ps against +24.1 ps.
In the same trace, the net ``net11131`` on that path keeps its wires and loads but carries 0.87 fF more, coupling to new wires again, and the data arrives 1.3 ps later.

Change by kind
~~~~~~~~~~~~~~

The ECO stage's count (``reports/7_eco_summary.rpt``) agrees with sign-off's figures ``cells_added`` 300, ``cells_moved`` 11, ``cells_removed`` 0 and ``cells_resized`` 0.
The 311 changes are 0.72% of the start's 43,390 placed instances, within the limit of 433.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - new registers (the count pulse and 32 counter bits), scan flops
     - 33
   * - counter logic, copied from the synthesis
     - 119
   * - count-pulse logic, copied from the synthesis
     - 1
   * - input buffer of ``hdr_data[85]``, which was unread before
     - 1
   * - read-mux inputs at ``ack_rdata[31:2]`` (one NOR2 and one OR2 a bit) and at bits 1:0
     - 62
   * - gates at ``ack_rdata[1:0]`` that also change ``ID``
     - 2
   * - read and ``ID`` selects, and buffers of the read select
     - 6
   * - repair buffers on the new paths (72 for setup, 4 for slew)
     - 76
   * - hold buffers
     - 0
   * - start cells moved by the router, by one or two sites
     - 11
   * - start cells removed or resized
     - 0

The stage routed 365 nets again, and sign-off counts 526 nets whose wiring differs from the start's.
Hold repair added nothing, because every new path met its margin.
Setup repair added 72 buffers: on the first route the new paths read -11.2 ps of setup at SS and the paths from ``axi_clk`` 63.7 ps, since legalization moved 21 new cells over as many as 12 rows, up to 6.7 um, to find free sites.

What was not done
-----------------

* No spare cells were placed, since the start had none, and the change is on every layer.
* The 76 repair buffers were not recovered. A placement of the new logic in the free sites nearest its start nets, rather than at the mean of its neighbours, might need fewer.
* Chain 0 is now 31 flops longer than the next longest chain, which lengthens the shift by 2.3%. The chains were not rebalanced, so that no other chain changed.

Picture
-------

``make kit2-eco1-routed-picture`` draws ``runs/malabor_gs_kit2_eco1_routed.png`` from the DEF of run 5 with the released drawing script, with the signal and clock wires left out.
At this scale it cannot be told from the start's picture, since the 300 new cells stand among 43,390.

Checks of the level's scripts, seen to fail
-------------------------------------------

* ``kit2_eco1/check_except.py`` failed on the change list of run 3 against the frozen table of run 1 (``changed but not listed: _59454_``, and seven listed cells that did not change), and on a list with one made-up moved cell added (``hold99999``).
* The second-seed check of ``kit2_eco1/patch_cones.py`` failed once when it compared a cut with the new input buffer of ``hdr_data[85]``, a net that the start does not have, and now compares the port's own net.
* ``kit2_eco1/design_json.py`` failed on a copy of ``design.json`` with one more RTL file outside the copied folders (``design_json: FAIL, not in the copy: other/x.v``).
* The ECO stage fails over 433 changes. That bound was not seen to fail, since no run came near it.
