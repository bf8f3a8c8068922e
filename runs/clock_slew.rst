Clock slew on the routed layout
===============================

Until commit ``e6e0df7`` the constraints set no clock-path transition limit, and the own checks printed n/a for the clock slew.
The constraints of both modes now hold every pin of both clock trees to 80 ps (``set_max_transition -clock_path 80 [all_clocks]``).
The floorplan guide derives the value in *Clock plan*, *Clock transition limit*.
``make clock_slew`` (commit ``30dbc82``) measures it in both modes at SS, TT and FF, on the final netlist and SPEF in ``build/pnr/`` with propagated clocks.
It reads the slew at every pin that the walk from each clock port reaches: buffer inputs and outputs, clock gate pins, and every register and SRAM clock pin.

Frozen layout
-------------

The first measurement ran on the layout of commit ``3ad1e84``, the one that the whole sign-off run passed (DEF SHA-256 ``b617a980...``).
It used the check as first written, with the same walk and slew reading as commit ``30dbc82``, on a copy of the functional constraints with the 80 ps limit, as ``MODE=func CORNER=SS sta -no_init -no_splash -exit scripts/clock_slew.tcl`` with the netlist, SPEF and constraints in the environment, and likewise at TT and FF.
Only the functional mode was run on this layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register clock pins (ps)
     - SRAM clock pins (ps)
     - Clock gate pins (ps)
     - Buffer pins (ps)
     - Pins over 80 ps
   * - SS
     - 59.9
     - 44.3
     - 84.6
     - 115.8
     - 96 of 10,535
   * - TT
     - 43.9
     - 33.5
     - 65.3
     - 87.1
     - 9
   * - FF
     - 37.4
     - 30.1
     - 59.5
     - 84.7
     - 3

.. code-block:: text

   slew(ps)  limit(ps) kind     clock    pin
   115.79    80.0000   buffer   clk      sram_clock_buffer_6/A
   115.78    80.0000   buffer   clk      sram_clock_buffer_7/A
   clock_slew: func SS worst 115.8 ps at sram_clock_buffer_6/A, 96 of 10535 tree pins over the limit
   clock_slew: func SS FAIL, 96 clock tree pins over the limit

All 96 misses at SS lay on nine nets of ``clk``.
Four of them carried the SRAM clock copies that the clock tree step hangs on the register tree after the tree is built.
``clknet_4_9__f_clk``, driven by a ``BUFx4`` that the tree builder had sized for two leaves, took six copies and read 115.8 ps at the copies' inputs and 107.8 ps at its driver.
The other three read 86.4 to 97.1 ps.
The remaining five nets were the tree builder's own and read 80.6 to 85.2 ps, where it aimed at 60 ps on its estimate of M5 wires.
At FF the copies' inputs still read up to 84.7 ps, because their slew comes mostly from the wire.

Commit ``0fbfd78`` then hung at most two SRAM copies on one feed, and the flow rebuilt the layout together with the other changes of that time, among them the libraries of all three Vts.
The tree scripts were not changed as part of this work.
Had the rebuilt tree still missed, the tree builder's target would have had to drop to about 55 ps (60 ps times 80 / 85.2), and each net that takes SRAM copies would have needed a stronger driver.

Present layout
--------------

The layout that the flow wrote to ``build/pnr/`` after commit ``0fbfd78`` (DEF SHA-256 ``d676f0da...``) meets the limit at every corner in both modes.
Command: ``make clock_slew CHECKS_DIR=build/c_slew/checks`` at commit ``30dbc82``, with the default netlist, SPEF and constraints.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register clock pins (ps)
     - SRAM clock pins (ps)
     - Clock gate pins (ps)
     - Buffer pins (ps)
     - Pins over 80 ps
   * - SS
     - 56.5
     - 40.0
     - 55.9
     - 60.7
     - 0 of 11,192
   * - TT
     - 42.6
     - 33.2
     - 44.6
     - 53.3
     - 0
   * - FF
     - 36.3
     - 29.8
     - 40.9
     - 51.1
     - 0

The functional and shift runs give the same figures.
The worst pin of ``axi_clk`` reads 30.0 ps at SS.

.. code-block:: text

   clock_slew: func SS worst register pin 56.5 ps at u_flow.banks[3].u_port.entry_data[107]$_DFFE_PP_/CLK
   clock_slew: func SS worst SRAM pin 40.0 ps at u_sender.banks[3].u_port.narrow.u_sram.u_macro/clk
   clock_slew: func SS worst gate pin 55.9 ps at u_class.class_groups[5].u_group.class_entry[2].u_head_next_gate.u_icg/CLK
   clock_slew: func SS worst buffer pin 60.7 ps at sram_clock_buffer_15/A
   clock_slew: func SS worst 60.7 ps at sram_clock_buffer_15/A, 0 of 11192 tree pins over the limit
   clock_slew: PASS

The sign-off command ran on the same layout with the constraints of commit ``e6e0df7``, as ``signoff run -j 2 signoff/malabor_gs.toml --only slack,electrical,clocks``.
Its slack, electrical and clocks checks passed, and its constraints as read hold ``set_max_transition -clock_path 0.080000`` on both clocks.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Result
   * - setup, functional mode at SS
     - +71.3 ps
   * - hold at FF
     - +3.1 ps
   * - register clock pin slew at TT
     - 42.0 ps, limit 60 ps
   * - skew at the port registers of ``clk``, SS
     - 14.0 ps, limit 60.2 ps

Its sdc, constrained and exceptions checks also passed on this layout (``--only sdc,constrained,exceptions``).
Synthesis read the functional constraints with the limit without a warning, and so did the router's timer with both modes' constraints on the placed database.

Failing runs
------------

Each bad input is a copy under ``build/c_slew/bad/``.
The constraint copies went to ``make clock_slew`` through ``CHECKS_SDC_DIR``, and the others to ``scripts/clock_slew.tcl`` alone for the functional mode at SS.
All ran with the scripts of commit ``30dbc82`` on the present layout.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - limit of 10 ps in both modes
     - all six runs; 11,182 of 11,192 pins over at SS, 10,447 at TT and 9,784 at FF; ``clock_slew: FAIL, 6 runs failed``
   * - limit line removed from both modes
     - all six runs, ``the constraints set no clock-path slew limit on clk``
   * - SPEF without the parasitics of ``clknet_leaf_2_clk``
     - ``the net of clkbuf_leaf_2_clk/Y has no parasitics``
   * - a limit on rising edges only (``-rise 70``) added for ``clk``
     - ``unparsed line in the constraints as read``
   * - a limit of 50 ps on the whole design added
     - 239 of 11,192 pins over at SS, because a design limit also caps the clock pins

What was not checked
--------------------

* The shift mode on the frozen layout, and any layout between the frozen one and the present one.
* Whether the sign-off command applies the clock-path limit. In a trial on the frozen layout, OpenSTA's ``report_check_types -max_slew`` counted no pin over a clock-path limit of 60 ps where ``clkbuf_leaf_123_clk/A`` read 83.8 ps at SS.
* The slew at the clock ports themselves, which the constraints' driving cell sets. The root buffer's input on the same net is read.
* The check reads the late slew, the larger of rise and fall, against one limit. It uses the flow's own SPEF, with one set of wire parasitics for all corners.
* The SRAM views are typical-only and do not model clock slew, so the SRAM pins are only held to the limit.
