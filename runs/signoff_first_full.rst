First full sign-off run
=======================

``make signoff`` rebuilt the netlist from the working tree (34,334 cells) and took it through the whole flow to the GDS, then ran every check of the sign-off command.
The run took about 17 minutes of checks after the 2-minute build.

.. code-block:: text

   SIGNOFF FAIL malabor_gs (not signed off): 18 passed; failed: coverage, mutants, gatesim, rtl,
   structure, power, ir, drc, slack, record; open: bench

Placement, grid, routing, macros, LVS, parasitics, electrical, corners, clocks, constraints, SDC, crossings and equivalence passed.
Setup slack was +103.7 ps at SS, with the clock skew and clock pin slew within their limits.

Slack failed on one SRAM input, 0.8 ps short of hold at the fast corner in both modes.

.. code-block:: text

   fail hold/func/FF: -0.000839 ns (at least 0), u_flow.banks[7].u_port.entry_data[103]$_DFFE_PP_/QN
   to u_flow.banks[7].u_port.wide.u_sram.u_macro/wd_in[103]; 1 of 20988 endpoints miss

The record *SRAM clocks and repair margins* gives the cause and the fix.

DRC failed on two rules in the supply grid's via stacks, where the M6 straps join the M9 straps through M7 and M8.

.. code-block:: text

   fail rule/M7.W.2: 178 of 'Max. horizontal width of M7 : 640nm' at (217.68, 9.18) in malabor_gs, ...
   fail rule/V6.S.1-2-3: 487 of 'Min. spacing between V6 : 45nm' at (217.68, 9.29) in malabor_gs, ...

Both come from the power grid script, which this run did not change.

Gate simulation passed on the synthesized netlist, except for the run that also fails on the RTL, and failed every run on the final netlist.
In each failing run the AXI4-Lite slave never accepted an address.
Equivalence passed between the two netlists with ``scan_en`` held low, so the difference lies in the simulation.
A rerun of the final netlist with probes showed ``u_axi.arvalid_q`` never loading, although its data input is ``axi_arvalid & axi_rst_n`` and both were high.
The simulator had placed that AND gate, whose inputs are both driven by the testbench through its interface, only in the evaluation at time zero, so its output stayed at its start value.
In the synthesized netlist the same gate had been folded into the flop's own update, because the flop had no scan multiplexer that reads the data input twice.
Power and IR drop failed after it, because both need the workload run on the final netlist.
The fix belongs in the testbench, which must drive the design's inputs in a way that the simulator schedules for logic outside a process, and was not made here.

Coverage, mutants, the RTL comparison, structure and the run record failed on matters outside the layout and were not looked into here.
