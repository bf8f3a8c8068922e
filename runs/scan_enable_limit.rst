Scan enable slew limit in the flow's own report
===============================================

On the first layout of ``malabor_gs_900`` (record *900 MHz speed grade*, run 1), 35 scan enable (``SE``) pins read up to 365.5 ps at SS in the sign-off command's ``electrical`` check, over the 320 ps that the updated kit's Liberty gives them.
That record says the flow's own limit report listed no pin over.
This record finds which limit that report applies, and adds a check to ``malabor_gs_900_2to1`` that fails on any pin over its own Liberty limit.
No released script or database was changed.

Rebuilt layout
--------------

Run 1 was rebuilt into a folder of its own with the released stage scripts at commit ``ddd2878`` and the grade's settings, with leaves of 64 enable pins and the updated kit's clock buffers (``BUFx4``, ``BUFx6f``, ``BUFx8``) set back in a trial file.
The whole flow from the floorplan to the final stage took 77 seconds.
Its DEF has the SHA-256 ``4e7b7005...``, which is the DEF that the failed sign-off run read, and it has the run's 48,461 cells and taps, 1,728 hold buffers and 429 clock tree buffers.

.. code-block:: text

   # grade_run1.tcl
   set scan_enable_levels {64 BUFx6f_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L}
   set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

   cp -a build/grade900/src build/grade900/synth RUN1/ && find RUN1 -exec touch {} +
   make g900-final G900_DIR=RUN1 G900_TRIAL=grade_run1.tcl

The final stage's ``reports/6_final_limits.rpt`` on this layout lists 35 pins, every one a scan enable pin.
They are the 35 pins of the sign-off report, and each reads 0.27 to 0.37 ps less than there.

.. code-block:: text

   u_flow.banks[1].u_port.entry_data[113]$_DFFE_PP_/SE  320.00  365.18  -45.18 (VIOLATED)
   u_flow.banks[1].u_port.entry_data[111]$_DFFE_PP_/SE  320.00  365.12  -45.12 (VIOLATED)
   ...
   u_sender.s2_sender[9]$_DFF_P_/SE      320.00  320.16   -0.16 (VIOLATED)

So the flow's report sees the pins' own limit, and on this layout it shows the fault.
The statement in the grade's record does not hold for this layout with the installed tools.
The report of the original run could not be read, because the grade's build folder now holds run 3's.
What let the fault through is that the final stage writes the report and goes on.
It prints no count, and no step reads the file or fails on it.

Which limit the timer applies
-----------------------------

Each of the kit's flop libraries gives ``SE`` its own ``max_transition`` of 320 ps, and their ``default_max_transition`` is also 320 ps, at SS and at FF.
To tell these apart, the probes changed copies of the RVT flop library (``SDFHx1_ASAP7_75t_R`` is the worst pin's cell) and timed the rebuilt layout as the final stage does, with both corners, the functional constraints with ``scan_en`` released from its constant, and the extracted SPEF.
Each probe ran in the router and in OpenROAD, which read the DEF.

.. list-table::
   :header-rows: 1

   * - Probe
     - Pins over, router
     - Pins over, OpenROAD
     - Limit at the worst pin
   * - kit's libraries, as the final stage runs
     - 35
     - 35
     - 320 ps at SS and at FF
   * - ``SE`` at 300 ps in the SS copy and 340 ps in the FF copy
     - 49
     - 49
     - 300 ps at SS, 340 ps at FF
   * - library default at 250 ps, pin's own 320 ps kept
     - 35
     - 
     - 320 ps
   * - ``SE`` without a limit of its own, library default at 500 ps
     - 0
     - 0
     - the RVT pin is not checked
   * - no SPEF
     - 0
     - 0
     - 
   * - ``set_case_analysis 0`` on ``scan_en`` kept
     - 0
     - 35
     - 

The timer takes each pin's own ``max_transition`` from the library of the corner being checked.
The library default does not replace it, and the timer applies the default to output pins only, so an input pin without a limit of its own is not checked at all.
Input pins are checked, and ``-violators`` lists every failing pin.
Without parasitics no pin is over, so a report written before the SPEF is read shows nothing.
The router also checks no slew on a net that case analysis holds constant, so the functional constraints alone hide every scan enable pin there.
The final stage releases ``scan_en`` before its report, which is why its report sees them.

Check of the new level
----------------------

``make o21-limits`` (``outline2to1/limits.mk``) runs ``outline2to1/limits.tcl`` in the router on a routed database and its SPEF.
The script reads the ``max_transition`` of every pin and the ``default_max_transition`` of every library from the slow-corner Liberty files itself, times the database at SS with ``scan_en`` released and the clocks propagated, and holds the greater of the rising and falling slew at every cell pin to that pin's own limit.
An output pin without a limit of its own takes its library's default, as the timer does.
It writes a report with the pins over and the ten with the least margin, prints ``PASS`` or ``FAIL`` and exits with 1 on any pin over.
It stops with an error when the database or SPEF is missing, when a Liberty file has no time unit or default, or when a pin belongs to a cell that no slow-corner library holds.
It takes about 4 seconds on the grade's layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins checked
     - Pins over
     - Worst pin
     - Result
   * - grade, run 1, rebuilt
     - 180,546
     - 35
     - ``u_flow.banks[1].u_port.entry_data[113]$_DFFE_PP_/SE``, 365.2 ps
     - FAIL
   * - grade as released, ``build/grade900/pnr/6_final``
     - 180,823
     - 0
     - ``u_flow.banks[4].u_port.entry_data[108]$_DFFE_PP_/SE``, 260.8 ps
     - PASS

.. code-block:: text

   limits: FAIL, 35 of 180546 pins over their limit at the slow corner, worst u_flow.banks[1].u_port.entry_data[113]$_DFFE_PP_/SE 365.2 ps (at most 320.0)
   make: *** [outline2to1/limits.mk:15: o21-limits] Error 1

   limits: PASS, 180823 pins within their limit at the slow corner, least margin u_flow.banks[4].u_port.entry_data[108]$_DFFE_PP_/SE 260.8 ps (at most 320.0)

The released grade's worst pin reads 260.2 ps in its sign-off report.
The commands were these, and without the variables the target checks ``$(O21_PNR)/6_final.odb`` and ``6_final.spef``.

.. code-block:: text

   make o21-limits O21_LIMITS_DB=RUN1/pnr/6_final.odb O21_LIMITS_SPEF=RUN1/pnr/6_final.spef O21_LIMITS_REPORT=OUT/run1.rpt
   make o21-limits O21_LIMITS_DB=build/grade900/pnr/6_final.odb O21_LIMITS_SPEF=build/grade900/pnr/6_final.spef O21_LIMITS_REPORT=OUT/grade900.rpt

What is not checked
-------------------

The check reads SS only, where the kit's slews are largest, and leaves FF and TT to sign-off.
It does not hold the constraints' 80 ps clock-path limit, which the clock slew check covers, nor the block's ports.
It has not yet run on the derivative's own layout, which had not been routed.

Input pins without a limit of their own are listed and not judged, as the timer and sign-off do.
On this kit they are the SRAM inputs, whose library default is 227 ps.
On the released grade one SRAM write data pin (``u_sender.banks[2].u_port.narrow.u_sram.u_macro/wd_in[26]``) reads 245.0 ps, over that default, and neither the flow nor sign-off reports it.

Placement estimates were tried in place of the SPEF and dropped.
On the released grade's routed database they read 721 ps at the inputs of the scan enable trunk buffers, where the extracted wires give 202 ps, and failed 19 pins that sign-off passes.
