ECO stage against sign-off on one setup path
============================================

The kit-update ECO reads its own slack to decide what to repair, so that slack has to match sign-off's.
On the ECO database of the frozen layout of commit ``3ad1e84`` (``build/eco/7_eco.odb``, made by ``make eco`` before this change), the stage read 51.1 ps of setup slack at the slow corner where sign-off's whole run of ``signoff/malabor_gs_eco.toml`` read 75.9 ps on the same path.
The path runs from ``u_axi.req_wstrb[1]`` on ``axi_clk`` to ``u_regs.cfg_unsched_bytes[7]`` on ``clk``.

Term by term
------------

The stage's figures come from its ``reports/7_eco_setup.rpt``, and sign-off's from ``timing/func/SS/setup.rpt`` of that run.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Stage
     - Sign-off
   * - launch clock latency at the register
     - 78.9
     - 78.3
   * - register and data path
     - 1,270.3
     - 1,250.4
   * - data arrival
     - 1,349.2
     - 1,328.7
   * - capture clock latency at the register
     - 245.4
     - 250.5
   * - clock uncertainty
     - -36.0
     - -36.0
   * - clock reconvergence pessimism
     - 0.0
     - 0.0
   * - library setup time
     - -14.0
     - -14.7
   * - data required
     - 1,400.3
     - 1,404.6
   * - slack
     - 51.1
     - 75.9

Both read the same constraints, so the derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs) and the uncertainty are the same.
Nearly every stage of the path was slower in the stage's report, and more so where the load was larger: ``_43561_/Y`` drives 7 fF and took 64.5 ps against 61.6 ps, while ``hold13707/Y`` drives 0.8 fF and took 81.5 ps against 81.6 ps.
That pointed at the loads, so each remaining term was taken out in turn.
A session of the router loaded the same ECO database, the updated kit and the functional constraints, and reported the path with each set of parasitics.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup slack (ps)
   * - the stage's own set-up: slow and fast corner, its own extraction
     - 51.1
   * - slow corner alone, its own extraction
     - 51.1
   * - slow and fast corner, sign-off's SPEF of the slow corner
     - 75.6
   * - slow corner alone, sign-off's SPEF
     - 75.6
   * - sign-off
     - 75.9

Two corners in one session changed nothing on this path, nor did the slew propagation once both read the same SPEF.
The stage reads 11 Liberty groups at each corner and sign-off 15, and with the same SPEF the two differ by 0.3 ps, which that and rounding cover.
The parasitics account for 24.5 of the 24.8 ps.

Cause
-----

The stage extracted the routed wires with the router's own extractor, and sign-off extracts them with OpenROAD's, from the same scaled rules.
On that layout the router's extraction read 100.24 pF of wire capacitance on the 46,320 nets that both files carry, and OpenROAD's 93.11 pF, or 7.7% less.
Net by net the router read 15% more at the median, 2.5% more at the 5th percentile and 42% more at the 95th, so short nets are hit hardest.
With the kit's own rules on the frozen layout the gap was the same (92.71 pF against 86.15 pF), so it lies in the extractor and not in the scaled rules.

Fix
---

The stage now writes a DEF of its layout and extracts it in OpenROAD (``eco/extract.tcl``) with the scaled rules, process corner 0 of the rules and the kit's via resistances from its RC settings, as sign-off does, then reads the SPEF at both corners.
On the same ECO database that SPEF equals sign-off's on every net: all 46,320 nets agree in total capacitance.
The extraction takes 34 s.
The frozen-layout timing that ``make eco`` now also reports uses the same extraction.

On the first frozen database with banned cells (``runs/eco_kit_update.rst``), the stage of commit ``2767874`` read +11.5 ps of setup at the slow corner after repair, and sign-off read +12.3 ps on the same path.
At the fast corner the stage read +3.0 ps of hold and sign-off +3.8 ps.
On the frozen database of 07:17 the stage of commit ``35cd538`` read +5.0 ps of setup and sign-off +5.5 ps on the same path, and +10.2 ps and +11.4 ps of hold at the fast corner.

The layout flow's own final report (``flow/finish.tcl``) still uses the router's extractor, so its slack is lower than sign-off's by a similar amount.
On that frozen database the flow reported +56.8 ps of setup at the slow corner, and the stage's timing of the same layout with OpenROAD's extraction and the kit's rules gave +70.8 ps.
