Own checks of the routed layout
===============================

The sign-off command does not trace scan chains, run the netlist in four states or measure a few of the specification's targets.
``make checks`` covers these on the files that the flow leaves in ``build/pnr/``, and ``make signoff`` runs it after the command, even when the command fails.
Each check writes its log under ``build/checks/`` and ends with a PASS or FAIL line.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it checks
   * - ``make scan_shift``
     - ``scripts/scan_shift.py``, ``tests/scan_shift_tb.sv``
     - Traces every chain of ``6_final.v`` from ``scan_in[i]`` to ``scan_out[i]`` and holds it to the order, length and clock of ``scan_chains.txt``, with ``scan_en`` at every flop and clock gate.
       Then Verilator shifts 256 random bits through each chain, with cells built from the kit's Liberty by Yosys, and compares each scan output after the chain's length.
       It shifts with both clocks at 100 MHz, then with ``clk`` alone and with ``axi_clk`` alone, so that a flop of the wrong domain breaks its chain.
   * - ``make four_state``
     - ``scripts/kit_cell_models.py``, ``tests/four_state_tb.sv``
     - Runs ``6_final.v`` in the four-state simulator from unknown state, with the kit's cell models and no timing: 16 cycles of both resets, the SRAM clear, 8 header events, 3 register reads and a write, 698 cycles in all.
       Every control output must be known at every falling edge of ``clk`` after the resets: ``hdr_ready``, ``gnt_valid``, ``cpl_valid``, the AXI ready and valid outputs, and ``scan_out`` with ``scan_en`` low.
   * - ``make figures``
     - ``scripts/figures.py``, ``scripts/rerank_paths.tcl``, ``scripts/clock_slew.tcl``
     - Runs ``cell_counts.py`` (SLVT share), ``check_floorplan.py`` on ``6_final.def`` (outline, pin sides, ``clk`` and ``rst_n`` at the north centre) and ``count_banned.py`` on the final netlist.
       Traces every path into the 376 active-set registers of ``u_grant`` and times the worst one into each in OpenSTA, without parasitics, because only the launch and capture edges are judged.
       Measures the slew at every clock tree pin in each mode at the slow and fast corners, if a constraint file sets ``set_max_transition -clock_path``.

The re-rank check passes when every path into the active set starts at a flop on the rising edge of ``clk`` (the core reset ``rst_n`` aside, which is an input timed on ``clk``), when every active-set register takes all 192 key bits of the set and the candidate's E4 registers ``u_flow.e4_*``, when each worst path runs from one ``clk`` edge to the next, and when no exception of the functional constraints names ``clk`` or an object on these paths.
So the compare with every entry, the encoding of the place and the shift happen between two edges, and no register stage splits them.

Results on the signed-off layout
--------------------------------

These results are from ``make checks`` on the layout of commit ``3ad1e84``, the one that the whole sign-off run passed, with 44,772 cells and 9,703 flops.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan chains
     - pass
     - chains 0, 1, 3 and 5 with 1,364 flops and chains 2, 4 and 6 with 1,365 on ``clk``, chain 7 on ``axi_clk`` with 152; 9,703 of 9,703 flops on a chain; 193 of 193 clock gates take ``scan_en``; 0 mismatches in every phase
   * - four states
     - pass
     - every link and AXI control output and every ``scan_out`` bit known in all 698 samples
   * - SLVT share
     - pass
     - 2,487 of 44,772 cells, 5.6%, against 35%
   * - outline and pins
     - pass
     - 432.00 x 108.00 um (4.000), every pin on its edge, utilization 51.8%
   * - banned instances
     - pass
     - 0 of 44,772 cells
   * - re-rank in one cycle
     - pass
     - 376 of 376 worst paths into the active set from one ``clk`` edge to the next; no exception
   * - clock slew
     - not applicable
     - no constraint file sets a clock-path slew limit

Scan output in functional mode
------------------------------

An earlier layout, with 44,413 cells on the first outline, failed the four-state run on the scan outputs alone.
Each chain ended on a flop without a reset, such as ``u_flow.banks[0].u_port.entry_data[125]``, and with ``scan_en`` low ``scan_out`` showed that flop's unknown value in 259 to 698 of 698 samples.
The stitch step now ends each chain on a flop with a synchronous reset, and the run above passes.

Each check seen to fail
-----------------------

Each bad input was a copy under ``build/checks/bad/``, given to the check through its make variable or option.
The copies were made from an earlier routed layout with the same 9,703 flops.

.. list-table::
   :header-rows: 1

   * - Bad input
     - How it was made
     - What failed
   * - chain 3 broken
     - ``SI`` of the 700th flop of chain 3 (``u_cpl.store[10][8]``) joined to its own ``QN``
     - the trace (chain 3 ends after 699 flops, 9,038 of 9,703 flops on a chain) and the shift (132 and 126 of 258 bits wrong in the two phases with ``clk``)
   * - wrong domain in the chain file
     - chain 7 listed on ``clk``
     - the trace (chain 7 is clocked by ``axi_clk``) and the shift with ``clk`` alone (794 of 1,470 bits wrong)
   * - ``gnt_valid`` left open
     - the input of the output buffer of ``gnt_valid`` disconnected
     - four states: ``gnt_valid`` unknown in 698 of 698 samples
   * - SLVT share raised
     - every ``INVxp67``, ``OAI22xp5`` and ``SDFHx1`` of the netlist made SLVT
     - SLVT share 52.7%, and 9,375 banned SLVT flops
   * - banned cell planted
     - one ``AOI211xp5`` changed to ``A2O1A1Ixp33``, which has no one-for-one swap
     - banned instances, 1 without a swap
   * - pin moved
     - ``hdr_data[0]`` moved to the south edge in the DEF
     - outline and pins: ``hdr_data[0]`` is on the south edge
   * - active-set register fed from a port
     - ``D`` of ``u_grant.key_q[5]`` joined to ``hdr_data[3]``
     - re-rank: a path starts at ``hdr_data[3]``, the register takes neither the key bits nor the candidate, and its worst path starts at an input port
   * - multicycle path planted
     - ``set_multicycle_path 2 -setup`` to ``u_grant.key_q[6]/D`` added to a copy of the functional constraints
     - re-rank: the worst path into that register is captured 2,409.6 ps after launch, and the exception reaches the active set
   * - clock slew limit of 5 ps
     - ``set_max_transition -clock_path 5 [all_clocks]`` added to copies of both modes' constraints
     - clock slew: 11,255 of 11,255 tree pins over the limit in each mode and corner (worst 69.6 ps at the slow corner, 56.5 ps at the fast one)

With a limit of 80 ps instead, the clock slew check passed at all 11,255 pins, and with an exception on ``u_axi.araddr_q[4]`` the re-rank check passed.

What is not checked
-------------------

* Scan capture and test coverage. The scan check shifts only.
* The four-state run covers reset, idle and a few events, not the testbench's workloads, which the sign-off command runs on the netlist in two states.
* The re-rank timing uses ideal clocks and no parasitics. Slack is left to the sign-off command.
* The clock slew check has not run on this layout, because no limit is set.
