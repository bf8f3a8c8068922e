Runs
====

This table lists every run that decided something, failed ones too.
Each run has a record in this folder with its cause, its figures and what followed.
Slack comes from the tool that ran the stage, so synthesis slack is an estimate of the layout with ideal clocks.
Every timing figure rests on the SRAM macros' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - Trial synthesis, 32 classes
     - synthesis
     - +3
     - 
     - 
     - 
     - 
     - 20,733
     - ``synthesis_classes.rst``
   * - Trial synthesis, 64 classes
     - synthesis
     - +1
     - 
     - 
     - 
     - 
     - 21,383
     - ``synthesis_classes.rst``
   * - Trial synthesis, 128 classes
     - synthesis
     - 0
     - 
     - 
     - 
     - 
     - 22,632
     - ``synthesis_classes.rst``
   * - Equivalence, synthesized netlist, strict about open values
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - 
     - ``equivalence.rst``
   * - Equivalence, synthesized and placed netlists
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - 
     - ``equivalence.rst``
   * - Banned cells of the synthesized netlist
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``banned_cells.rst``
