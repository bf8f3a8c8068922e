First routed layout
===================

This run took the netlist through scan stitching, the clock trees, routing, fill and the GDS merge for the first time.
The netlist was synthesized from the RTL of commit ``de7a888`` (34,518 cells, 9,432 flops) and placed by the flow's first three stages.
The layout scripts were those of commit ``3a025d8``, in which the chains were stitched by location before the clock tree was built.
Every stage ran with ``make gds`` in under two minutes on eight threads.

The clock tree builder took the SRAM clock pins off the clock while it built the trees, and the flow then gave each SRAM its own copy of a leaf buffer.
Setup and hold were repaired at the slow and fast corners after the tree and again on the global routes.
The flow's own timing on extracted wires met setup and hold at both corners.

.. code-block:: text

   [INFO CTS-0901]  Latency 278.2 - 287.6 ps, skew 9.4 ps, largest slew at a register 59.1 ps, wire 17405 um
   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
   final: slow setup worst slack 34.0 ps, TNS 0.0 ps
   final: fast hold worst slack 4.2 ps, TNS 0.0 ps
   finish: 52023 cells and taps, 6733.5 um2, 49.8% of the core

The sign-off command's slack, electrical and clocks checks passed on this layout, with a setup slack of 46.2 ps at SS and a hold slack of 3.7 ps at FF.
The clock slew at the register pins was 42.8 ps at the typical corner, against its limit of 60 ps.

Hold repair added 5,418 buffers, more than the flow's whole tree and repair budget.
Of these, 2,314 drove a scan input directly and about 1,000 more fed one through a string of hold buffers.
The chains ran from flop to flop by location, so neighbours in a chain often hung on different clock gates, whose branches differ by up to 40 ps at the fast corner.
The record *Scan chains by clock leaf* gives the fix.

The router ended with 14 violations, all at the backs of macro pairs.

.. code-block:: text

   Violations left: 8 Metal Spacing on M4, 2 Metal Spacing on M1, 2 Metal Spacing on M2, 2 Metal Spacing on M3.
     4 at ( 394.73 12.96 ) - ( 394.74 54.96 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 69.69 12.96 ) - ( 69.71 54.96 ): pins or wires hemmed in by obstructions or supply wires

The router's own check also lists 2,192 M4 spacing markers between the supply pins of macros whose backs face each other.
The floorplan places the second macro of each pair on the site grid, so the backs of neighbouring pairs stand 0.01 um (class links) or 0.02 um (flow state) apart, which is less than the M4 spacing.
The sign-off routing check passed on the next layout of the same floorplan and did not report these markers, but the gap still has to be closed or widened in the floorplan.

What was not run on this layout: the sign-off command's layout and deck checks, power and IR drop, equivalence, and the scan shift simulation.
