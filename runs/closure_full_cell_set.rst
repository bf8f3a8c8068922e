Closure with the abort and the full cell set
============================================

The host abort changed the RTL after freeze (``rtl_freeze.rst``), and synthesis now chooses among every drive and all three Vts, with only the 18 gates that exist solely in the xp33 drive barred (``frozen_banned_cells.rst``).
Each flop keeps its Vt when its scan twin is swapped in.
These runs took the changed design from synthesis to a clean sign-off, one class of miss at a time.
Every layout ran with ``make gds`` on eight threads, in about five minutes, and the slack in the table is the flow's own on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells and taps
     - Hold buffers
     - Worst clock-path slew at SS (ps)
     - Result
   * - A: netlist before the abort, flops all LVT
     - +60.6
     - +11.0
     - 49,130
     - 2,176
     - 84.4
     - clock slew over the limit of 80 ps
   * - B: abort, each flop in its own Vt
     - 
     - 
     - 
     - 
     - 
     - scan stitching stopped: chain 6 held no flop with a reset
   * - C: a reset flop lent to that chain
     - +55.7
     - +7.6
     - 48,352
     - 1,478
     - 91.7
     - clock slew over the limit at the SRAM clock copies
   * - D: two SRAM clock copies at most on one feed (``0fbfd78``)
     - +56.8
     - +5.5
     - 48,601
     - 
     - 60.7
     - whole sign-off passes every check but the record, hold +3.1 ps at FF
   * - E: hold repaired to 20 ps (``221c49f``)
     - +64.6
     - +15.8
     - 49,314
     - 2,113
     - 
     - see below

Run B stopped in stitching because the chain over the class registers held only flops without a reset, once the flops' Vt changed their order along the strip.
Such a chain now takes the reset flop of its western neighbour that lies nearest its end, so that each scan output is known after reset.

In run C the eight link banks of the size-class unit had their clock copies hung on the feed of one leaf buffer, and that net reached 91.7 ps at the slow corner.
With at most two copies on one feed, the worst clock-path pin of both trees is 60.7 ps at SS (``clock_slew.rst``).

The whole sign-off of run D (``signoff run``, output in ``build/lead_full``) passed every check except ``record``, which compares the figures with ``runs/signoff.csv`` and needs ``--record``.
Its hold at the fast corner was +3.1 ps, on the input-port paths of ``axi_clk`` (``scan_in[7]`` and ``axi_wdata``), where the flow had read +5.5 ps.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 433 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1619 s
   FAIL  record       26 of 29 items passed, 0 s
   figures: ... setup_slack_ns=0.071278 hold_slack_ns=0.003138 ...

.. list-table::
   :header-rows: 1

   * - Figure of run D's sign-off
     - Value
   * - setup slack at SS, func
     - +71.3 ps
   * - hold slack at FF, func and shift
     - +3.1 ps
   * - static IR drop
     - 9.4 mV, 1.34%
   * - utilization
     - 51.5%, against the 52% from which the outline was derived
   * - placed cells
     - 44,447
   * - clock-pin slew at TT
     - 42.0 ps
   * - port skew
     - 14.0 ps
   * - power at TT
     - 103.0 mW, of which 89.0 mW is the SRAMs' estimate

Run E therefore repairs hold to 20 ps past the constraints in the flow, which costs about 600 hold buffers.
The whole sign-off of the changed design from a clean checkout is in ``signoff_abort_full.rst``.
