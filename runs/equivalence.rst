Equivalence of the synthesized netlist with the RTL
===================================================

The first equivalence check of the whole design compared the netlist at 64 classes with the RTL at commit ``ec6bb1f``, plus the size-class changes then in the working tree.
It ended after 5 minutes with no answer, which counts as a failure.
The checker could pair no registers, and named the completion queue's output data among the points that differed.

The reference's findings named two kinds of open value in the RTL.
The completion queue reads its 15-entry store with a 4-bit index, so a read past the last entry gives x in simulation and any value in the netlist.
Some constant arms assign x as well.
A strict job asks the netlist to agree with every value that such an x could take, which no netlist can.

The job now lets each x of the RTL take any value whenever the findings name an open value, and says so as it writes the job.
The same netlist then proved equal to the RTL in 18 s, with the 20 macros compared at their pins and ``scan_en`` held at 0.
The placed netlist, with scan flops in place of the plain flops and ``scan_out`` taken off both designs, proved equal in 10 s.

To see the check fail, one ``NAND2xp5`` of the synthesized netlist was changed to a ``NOR2xp33`` on the same nets.
The check reported the two designs as not equal and ``make equivalence`` failed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Open values of the RTL
     - Result
     - Time
   * - synthesized, 64 classes
     - strict
     - no answer (fails)
     - 5 min
   * - synthesized, 64 classes
     - any value
     - equal
     - 18 s
   * - synthesized, one gate changed
     - any value
     - not equal (fails)
     - 20 s
   * - placed, scan flops swapped
     - any value
     - equal
     - 10 s

Functional mode alone is proved, because ``scan_en`` is held at 0.
Pulses on clocks and resets are not looked for, since both clocks come from one source and the timing checks cover them.
