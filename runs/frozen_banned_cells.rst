Banned cells of the frozen netlist on the full cell set
========================================================

Synthesis of the frozen design now chooses among the LVT, RVT and SLVT cells of the installed kit, registers included, and timing decides the Vt of each cell.
It bars only the flops without a scan twin, the scan flops, and the 18 gates that the kit offers only in the xp33 drive, which repair could never upsize.
Layout repair bars the same 18 gates and reads the same libraries.
The later kit update bans the xp33 drive of every gate and the SLVT flops and latches, so the frozen netlist now holds banned instances, and the ECO swaps each for its twin of the same gate.

The netlist was built with ``taskset -c 0-3 make synth`` and the synthesis script of commit ``9c06b2b``.
The same script in a clean clone of commit ``594e2ce`` gave the same netlist byte for byte.
``scripts/count_banned.py`` of commit ``99d5494`` counted the banned instances and their twins' widths from the cell LEF files.

Synthesis
---------

The previous netlist is the one that ``make synth`` left in ``build/synth`` before this run, with the same 35,175 cells as the netlist of the RTL freeze.
Slack is synthesis's own estimate of the layout, with the clock tree, port buffers and wires estimated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous netlist
     - Full cell set
   * - cells, macros aside
     - 35,175
     - 34,366
   * - flops
     - 9,703
     - 9,703
   * - area, macros included (um2)
     - 21,529.2
     - 21,415.7
   * - slack by the layout estimate (ps)
     - +5
     - +2
   * - worst slack, ideal clocks, no repair (ps)
     - -508.4
     - -1,071.6
   * - LVT, RVT and SLVT cells
     - 31,776, 0 and 3,399
     - 7,504, 24,465 and 2,397
   * - SLVT share (limit 35%)
     - 9.7%
     - 7.0%
   * - banned instances
     - 0
     - 18,304
   * - banned instances that need a wider twin
     - 0
     - 2,691

The worst slack without repair comes from a net of fan-out 50 that synthesis leaves for layout to buffer, and the layout estimate counts that buffering as done.

The SLVT share stays far below the limit, so no rule beyond the Vt mix is needed to hold it there.

Synthesis maps at the highest effort.
At its default effort, with the RVT cells on offer, it left the clock out of reach, and it then builds for the period that it can reach.
The same script with only the effort, the seed or an RVT bar changed gave these estimates:

.. list-table::
   :header-rows: 1

   * - Setting
     - Slack by the layout estimate (ps)
     - SLVT share
   * - default effort, seeds 0, 1, 2 and 3
     - -260, -371, -334 and -316
     - 5.5% to 6.9%
   * - default effort, RVT barred
     - +4
     - 10.2%
   * - high effort
     - -3
     - 7.8%
   * - highest effort (the script)
     - +2
     - 7.0%

The highest effort takes about 100 s on four cores, against about 10 s at the default.

The equivalence check proved the netlist equal to the RTL in 17 s, with ``make equivalence`` run in ``build/p_synth/eq`` in place of ``build/eq``.

Banned instances by cell
------------------------

Every banned instance has a one-for-one twin.
The twin of an xp33 gate is the next drive of the same gate and Vt, and the twin of an SLVT flop is the LVT flop of the same drive.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Twin
     - LVT
     - RVT
     - SLVT
     - Total
     - Width change (sites)
   * - ``OAI22xp33``
     - ``OAI22xp5``
     - 3,285
     - 6,865
     - 45
     - 10,195
     - 0
   * - ``INVxp33``
     - ``INVxp67``
     - 916
     - 1,571
     - 100
     - 2,587
     - 0
   * - ``NOR2xp33``
     - ``NOR2xp67``
     - 296
     - 1,336
     - 152
     - 1,784
     - +2
   * - ``AOI22xp33``
     - ``AOI22xp5``
     - 361
     - 631
     - 25
     - 1,017
     - 0
   * - ``NAND2xp33``
     - ``NAND2xp5``
     - 221
     - 443
     - 89
     - 753
     - 0
   * - ``OAI21xp33``
     - ``OAI21xp5``
     - 205
     - 310
     - 53
     - 568
     - 0
   * - ``AOI21xp33``
     - ``AOI21xp5``
     - 179
     - 248
     - 34
     - 461
     - 0
   * - ``NOR3xp33``
     - ``NOR3x1``
     - 71
     - 120
     - 57
     - 248
     - +6
   * - ``O2A1O1Ixp33``
     - ``O2A1O1Ixp5``
     - 59
     - 115
     - 28
     - 202
     - +2
   * - ``NAND3xp33``
     - ``NAND3x1``
     - 54
     - 91
     - 51
     - 196
     - +6
   * - ``OAI31xp33``
     - ``OAI31xp67``
     - 35
     - 138
     - 17
     - 190
     - +7
   * - ``AOI31xp33``
     - ``AOI31xp67``
     - 21
     - 33
     - 17
     - 71
     - +7
   * - ``DFFHQNx1`` (SLVT)
     - ``DFFHQNx1`` (LVT)
     -
     -
     - 27
     - 27
     - 0
   * - ``DFFHQNx2`` (SLVT)
     - ``DFFHQNx2`` (LVT)
     -
     -
     - 5
     - 5
     - 0
   * - all
     -
     - 5,703
     - 11,901
     - 700
     - 18,304
     -

.. code-block:: text

   count_banned: 34366 cells, 18304 banned, 0 without a one-for-one swap
   count_banned: 2691 banned instances need a wider twin, 8463 sites more in all
   count_banned: PASS

The 2,691 wider twins add 8,463 sites, 457 um of row or 123 um2, which is 0.27% of the core.
The other 15,613 twins keep their cell's width and pins' places.

The 32 SLVT flops last only until the scan step, which puts the LVT scan twin in place of every flop after the floorplan.
The placed netlist should therefore hold 18,272 banned instances, all xp33 gates, less whatever repair removes or adds.
That count was not measured here, because the layout was not run.

Frozen cells that the wider twins' legalization would move
------------------------------------------------------------

The figure counts the frozen cells that legalization moves to make room for the wider twins, and it counts against the ECO's limit of 5% of instances changed beyond one-for-one swaps.
It was measured by ``make eco`` (``scripts/eco_changes.py``) on three frozen databases of later netlists, whose banned instances differ a little from the netlist above.

.. list-table::
   :header-rows: 1

   * - Frozen database
     - Banned instances in the layout
     - Wider twins
     - Frozen cells moved
     - Of them not swapped
   * - layout of 06:28, commit ``0fbfd78``
     - 16,636
     - 2,428
     - 1,374
     - 0
   * - layout of 07:17, commit ``e6e0df7``
     - 16,992
     - 2,408
     - 1,363
     - 0
   * - release build, commit ``903dbb3``
     - 16,646
     - 
     - 1,589
     - 4

The release build's synthesized netlist holds 18,044 banned instances, 2,476 of them with a wider twin (7,463 sites more); repair and the scan swap leave 16,646 in the routed layout.
Legalization moves mostly the swapped cells themselves, at most a few um, and of the release build's 1,589 moved cells 4 were other frozen cells.

Checks
------

The new width report was seen to fail on bad input.
A copy of the cell LEF files without the ``SIZE`` line of ``NOR2xp67_ASAP7_75t_R`` made ``count_banned.py`` stop with "no width of NOR2xp67_ASAP7_75t_R in the cell LEF files" and exit 1.
A copy that gave ``NOR2xp67_ASAP7_75t_L`` a width of 0.300 um stopped it with "not a whole number of 0.054 um sites" and exit 1.
On a netlist of three ``NOR2xp33`` and one ``INVxp33`` in LVT it reported 3 instances that need a wider twin and 6 sites, as the LEF files give.
On the same netlist with the inverter changed to an ``AOI33xp33`` it reported one instance without a swap and exited with 1, and with ``--none`` it fails on any banned instance, as before.

Layout, sign-off and the ECO were not run on this netlist.
