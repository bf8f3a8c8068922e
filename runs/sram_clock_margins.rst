SRAM clocks and repair margins
==============================

The first full sign-off run found one write-data input of flow-state bank 7 short of hold at the fast corner by 0.8 ps, where the flow's own timing had read +6.7 ps.
Two causes met on that path.

The SRAM clock pin hung on a copy of the leaf buffer nearest the pin, and that leaf belonged to a deeper branch of the tree than the registers that write the SRAM.
At the fast corner the SRAM was clocked about 30 ps after those registers.

.. code-block:: text

   133.08 ^ clkbuf_leaf_123_clk/Y (BUFx16f_ASAP7_75t_L)
   167.18 ^ sram_clock_buffer_15/Y (BUFx6f_ASAP7_75t_L)        capture, SRAM clock
   135.96 ^ clkbuf_leaf_8_clk/Y (BUFx12f_ASAP7_75t_L)          launch, bank port register

The write data runs up to 150 um from the centre column to the bank, and the estimates that repair works from read more delay on these wires than extraction does.
On the write data into bank 7 the placement estimate put 35 ps of wire delay before the pin, where extraction of the routed layout read 14 to 17 ps on the neighbouring bits, so repair left too little hold margin there.

The fix has three parts.
Each SRAM clock pin now hangs on a copy of a leaf buffer that clocks registers of the SRAM's own wrapper (``u_flow.banks[7].u_port`` for bank 7), fed from that leaf's input.
Repair times hold into the SRAMs with 12 ps more uncertainty than the constraints, and sign-off keeps the constraints' own.
Setup repair now aims at 30 ps, which leaves room for the kit update's higher wire capacitance.

All runs below used the placed netlist of commit ``de7a888`` with the chains stitched by clock leaf.
Slack is the flow's own on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Cell area (um2)
   * - before, no setup margin
     - +17.6
     - +4.4
     - 2,434
     - 6,468.0
   * - setup margin 30 ps
     - +49.4
     - -3.8
     - 2,756
     - 6,572.3
   * - setup margin 30 ps, hold margin 15 ps everywhere
     - +46.3
     - -2.2
     - 3,959
     - 6,608.5
   * - setup margin 30 ps, SRAMs on their wrapper's leaves
     - +51.3
     - -1.8
     - 2,413
     - 6,558.1
   * - as above, with 12 ps more hold uncertainty at the SRAMs
     - +48.5
     - +7.6
     - 3,049
     - 6,568.8

A wider hold margin everywhere cost 1,200 buffers and still missed, since the shortfall lies on the SRAM write buses alone.

The flow then ran on the netlist synthesized from the working tree at that time (35,175 cells, 9,703 flops).
Sign-off's slack, electrical and clocks checks passed on it.

.. code-block:: text

   final: slow setup worst slack 72.9 ps, TNS 0.0 ps
   final: fast hold worst slack 8.7 ps, TNS 0.0 ps
   finish: 49627 cells and taps, 6745.7 um2, 49.8% of the core
   figures: period_ns=1.2048 setup_slack_ns=0.081051 hold_slack_ns=0.008274

Sign-off measured a clock skew of 27.5 ps and a clock pin slew of 36.9 ps.
The sender banks' SRAMs sit 23 to 47 um from the leaf buffers that they copy, and the class link banks up to 55 um, which was not looked into further.
The layout, deck, power and simulation checks were not run on this layout.
