Scan chains by clock leaf
=========================

In the first routed layout, hold repair spent over 5,400 buffers, and most of them on the shift paths between chained flops.
A shift path runs from one flop's ``QN`` straight into the next flop's ``SI``, so it has about 30 ps of clock-to-output at the fast corner and no logic.
Where the two flops hang on different clock gates, the capture clock can arrive up to 40 ps later than the launch clock, and the path then misses hold by 10 ps or more.

.. code-block:: text

   u_class.class_groups[1].u_group.class_entry[7].head_sender_q[1]$_DFF_P_/QN  159.87 arrival
   u_class.class_groups[0].u_group.class_entry[4].head_sender_q[1]$_DFF_P_/SI  172.00 required
   -12.12   slack (VIOLATED)

The chains are now stitched after the clock tree is built.
The flops of one leaf net follow each other in a chain, and the leaves are swept in a serpentine by their centres, slice by slice along the strip.
A chain then leaves a leaf only once, and most shift paths run between flops of one leaf, whose clocks arrive within a few picoseconds.
The chains keep their lengths, 1,325 or 1,326 flops on ``clk`` and 152 on ``axi_clk``.

Both runs below used the same placed netlist (commit ``de7a888``) and the same settings, and differ only in the stitching.
Slack is the flow's own on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - By location, before the tree
     - By clock leaf, after the tree
   * - hold buffers
     - 5,418
     - 2,434
   * - of these, driving a scan input
     - 2,314
     - 60
   * - cells and taps
     - 52,023
     - 48,251
   * - cell and tap area (um2)
     - 6,733.5
     - 6,468.0
   * - utilization
     - 49.8%
     - 49.2%
   * - setup worst slack at SS (ps)
     - +34.0
     - +17.6
   * - hold worst slack at FF (ps)
     - +4.2
     - +4.4
   * - router violations
     - 14
     - 14

The setup slack at the slow corner fell by 16 ps.
Global routing of the new layout read a setup slack of -24.8 ps before repair, where the old one read +18.2 ps, and repair on the global routes closed it.
Whether the 16 ps come from the new chains or from the spread of repair between runs was not measured.

The sign-off command's placement, grid, routing, macros and LVS checks passed on the new layout.
Its DRC, which had not run on the first layout, failed on two rules in the supply grid's via stacks.

.. code-block:: text

   fail rule/M7.W.2: 179 of 'Max. horizontal width of M7 : 640nm' at (212.28, 46.98) in malabor_gs, ...
   fail rule/V6.S.1-2-3: 492 of 'Min. spacing between V6 : 45nm' at (206.88, 52.38) in malabor_gs, ...

Both lie where the M6 straps join the M9 straps through M7 and M8, and belong to the power grid script.
The deck ran on 108 of the die's 540 windows.

The flow then ran unchanged on a later netlist of 9,552 flops.
Hold repair added 2,201 buffers, and the sign-off command's slack, electrical and clocks checks passed.

.. code-block:: text

   final: slow setup worst slack 14.4 ps, TNS 0.0 ps
   final: fast hold worst slack 6.7 ps, TNS 0.0 ps
   figures: period_ns=1.2048 setup_slack_ns=0.027591 hold_slack_ns=0.003676

Sign-off measured a clock skew of 37.6 ps, a port skew of 17.2 ps and a clock slew of 42.2 ps at the register pins.
