Second full sign-off run
========================

This run took the frozen netlist (35,175 cells, 9,703 flops) through the flow on the outline fixed at RTL freeze, 432.00 x 108.00 um, and ran every check of the sign-off command and the project's own checks with ``make signoff SIGNOFF_FLAGS=--record``.
The sign-off command gave its verdict on the first attempt, and the own checks needed a second one.

.. code-block:: text

   SIGNOFF PASS malabor_gs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 3 passed, 0 failed

Record stands as not applicable because the run wrote ``runs/signoff.csv`` itself.

Changes since the first full run
--------------------------------

The first full run failed DRC on the supply grid's via stacks from M6 to M9.
The wide power via for V6 has cuts 0.288 um long, and the grid builder set them 34 nm apart along the strip, where the kit wants 45 nm (487 markers).
Under the 0.8 um M9 straps the M7 pads of the stacks were 0.716 um wide, over the kit's 0.64 um (178 markers).
The stacks now take square cuts at a pitch of 0.114 um on V6, V7 and V8, and the M9 straps are 0.64 um wide, which leaves pads of 0.602 um.
Each stack has 18 cuts on V6 where it had 6 long ones, and the flow's IR estimate on one placement rose from 2.51% to 2.58% with the narrower straps and the new cuts.

The backs of neighbouring macro pairs stood 0.01 um (class links) and 0.02 um (flow state) apart, closer than the spacing of the macros' obstructions on M1 to M4.
The router ended with 14 violations there, and its own check listed over 2,000 M4 spacing markers.
Each pair now starts exactly at the back of the pair before it, and the floorplan check fails on a gap of less than one site.

The outline was then fixed at RTL freeze from the routed trial of the frozen netlist, whose cells, taps and macros came to 23,599.5 um2.
*Malabor-GS floorplan and clocking* gives the derivation.

On the new outline, a partial run of the electrical check found one pin over its slew limit.

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold16752/Y 0.3263 ns (at most 0.32)

The hold buffer drove a 94 um wire to an address pin of flow-state bank 6, and it had been added by the last round of hold repair on the global routes, after the last electrical repair.
Electrical repair on the global routes now keeps 10% of the limits and runs once more after that round.
The electrical check then passed.

Scan outputs after reset
------------------------

The first attempt, at commit ``2fbc997``, passed the sign-off command, the scan shift and the figures checks, and failed the four-state run.

.. code-block:: text

   four_state: scan_out[0] unknown in 698 of 698 samples
   four_state: scan_out[7] unknown in 281 of 698 samples
   four_state: FAIL, 8 outputs were unknown and 0 steps timed out

With ``scan_en`` low a scan output shows the last flop of its chain, and every chain ended on a flop without reset.
The stitch step now moves the last flop of each chain that synthesis named with a synchronous reset to the chain's end.
The moves span 3 to 536 flops and up to 123 um, and the chains keep their lengths.
The second attempt, at commit ``3ad1e84``, rebuilt the layout from the clock tree on, and every check passed.

Results
-------

Slack is the sign-off command's, setup at SS and hold at FF, in both modes.
The DRC deck ran on 97 of the die's 484 windows in both runs of this record, and on 108 of 540 in the first full run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full run
     - First attempt
     - Second attempt
   * - outline (um)
     - 440.64 x 110.16
     - 432.00 x 108.00
     - 432.00 x 108.00
   * - synthesized cells
     - 34,334
     - 35,175
     - 35,175
   * - placed cells without taps
     -
     - 44,399
     - 44,772
   * - utilization
     - 49.4%, from the flow's area
     - 51.7%
     - 51.8%
   * - setup slack (ps)
     - +103.7
     - +76.9
     - +80.3
   * - hold slack (ps)
     - -0.8
     - +7.8
     - +8.8
   * - DRC markers beyond a stock block's
     - 665
     - 0
     - 0
   * - router violations
     - 14
     - 0
     - 0
   * - IR drop, VDD
     - could not run
     - 1.34%
     - 1.34%
   * - clock skew at port registers, SS (ps)
     - 
     - 39.3
     - 36.7
   * - clock pin slew (ps)
     - 
     - 43.1
     - 43.0
   * - sign-off command
     - FAIL
     - PASS
     - PASS
   * - own checks
     - not run
     - 2 of 3 passed
     - 3 of 3 passed

Gate simulation, coverage, mutants, the RTL comparison and structure, which failed in the first full run, passed in both attempts after changes to the testbench and the RTL that this record does not cover.
Power came to 103.5 mW in the workload, and the worst drop was 9.4 mV at class link bank 1.

What was not checked
--------------------

The SRAMs are black boxes in DRC and LVS, with only their LEF pins, and every figure that involves them rests on their typical-only views and the specification's power estimates.
The DRC deck read a fifth of the die, drawn by the command, and the via stacks that failed before repeat over the whole grid.
The command held the final netlist to the synthesized one, and the synthesized one to the RTL, with ``scan_en`` held low and the scan outputs left out.
Against the RTL, 5 of 31,069 compare points rest on 20,000 random cycles and not on a proof.
The placed netlist was not proved equal to the RTL on this outline.
The kit update ECO was not part of this run.
