High-fanout nets of the level on the updated kit
================================================

The layout census of the level ``malabor_gs_kit2`` counts 2,126 repair buffers (161.4 um2) on trees of more than 16 sinks.
Of these, 723 buffers (47.9 um2) sit on 216 trees that a register drives, and 1,403 (113.5 um2) on 543 trees that a select or other logic drives.
Placement added 1,863 of them, the clock tree stage 196 and routing 67.
This run traces every such tree back to the synthesized netlist, names its RTL signal, and reads what synthesis reports about these nets.
It measures only. No setting, script, RTL or database of the flow was changed, and no variant was placed.

Inputs
------

The run read the level's build ``build/kit2`` as the census record *Layout census of the level on the updated kit* (section *The level as released*) counted it.

.. list-table::
   :header-rows: 1

   * - Input
     - File
     - SHA-256
   * - Final database of the settings of commit ``61f2a3f``
     - ``pnr/6_final.def`` and ``pnr/6_final.v``
     - ``1b61124e3c82...`` and ``00e24eb68f4c...``
   * - Synthesized netlist, reports and log
     - ``synth/malabor_gs.v``, ``results.txt``, ``estimate.txt``, ``paths.txt``, ``synth.log``
     - ``066834b367e7...`` (netlist)
   * - Census table of every repair buffer
     - ``census/kit2_repair_buffers.tsv``
     - ``d22d8b244e3f...``

The RTL, the synthesis script and the functional constraints last changed in commit ``e6e0df7``.
A rerun of the level's synthesis at commit ``2cbd894`` gave the same netlist byte for byte (first row of the variants table below).

How to run it
-------------

``scripts/high_fanout.py`` reads the census table, the final netlist and the synthesized netlist, and prints its tables in about 4 seconds (8 seconds with four variants).
You run it without make, from the checkout:

.. code-block:: text

   python3 scripts/high_fanout.py --census build/kit2/census/kit2_repair_buffers.tsv \
       --layout build/kit2/pnr/6_final.v --synthesis build/kit2/synth/malabor_gs.v \
       --platform build/kit2/platform --families 20 \
       --dump build/kit2/census/dump/6_final.tsv \
       --spread 'u_(flow|sender)\.banks\[\d\]\.u_port\.entry_data' \
       [--compare NAME=NETLIST ...]

The root of each census tree drives a net of the final netlist.
Synthesized net names survive in the layout, so that net's driver in the synthesized netlist is the tree's synthesized driver.
Where a remap cell of the layout drives a new net (9 of the 759 trees), the script takes the synthesized net that fed most of the tree's sinks.
It counts the direct loads of that net and the sinks behind synthesis's own inverters and buffers.
It names the registers and SRAM pins that the sinks reach first, and for logic the registers in the fan-in up to 200 gates.
The RTL names in the tables come from these and from reading ``rtl/``.
``--compare`` counts wide nets, buffers and register copies in other synthesized netlists.
``--spread`` gives the half perimeter of the box around the cells of each match, from the census dump of the final database.

The script stops with a message on a census line that it cannot read, a missing column, a root that is not in the final netlist, a net without a synthesized driver, a variant without a name, a register pattern that matches nothing, or a spread pattern that matches no cell of the dump.
Each was seen to fail once, on a census copy with a truncated line, one with a renamed column and one with a root in a ninth flow bank, on a synthesized netlist without the driver of ``_43155_``, on a variant given without ``NAME=``, on a variant netlist in which ``read_taken`` was renamed, and on a spread pattern that names no cell.

What synthesis does with these nets
-----------------------------------

Synthesis buffers none of them and copies no register.
Its netlist holds 23 buffers, all of them between completion output ports that carry the same net, and its register record holds no copy.
It sizes the driver and adds inverters instead.
On 213 of the 759 trees it placed 257 inverters behind the driver, of which the layout kept 140.
Most drivers are weak, and the trees driven at x1 or x2 carry 1,486 of the 2,126 buffers.

Three of its settings leave the nets to the layout:

* By default synthesis builds no buffer tree for a net that drives 16 or more data or enable pins of registers or macros. Its log names 65 such nets and says that their buffers are left to layout, and that its estimate counts them as built. The script finds the same 65 nets. They are driven by 42 OAI221xp5 gates, 22 OAI22xp5 gates and one tie cell, and they carry the write data of the class table (``head_q``, ``head_next_q``, ``tail_q``, ``tail_prev_q``, ``head_sender_q`` and ``tail_sender_q`` of the class entries, 48 pins each but one of 44). The layout put 146 buffers (13.1 um2) on 64 of them.
* Synthesis buffers for fanout only under a fan-out limit on the design itself (``set_max_fanout`` on the current design). The functional constraints set no such limit, and the library's own pin limits do not steer its buffering.
* The script keeps every register under its own name, so synthesis makes no register copies. Copies exist only when they are asked for register by register, or under the free register policy.

Its own reports show the gap.
The estimate that synthesis closes on meets the 1,205 ps clock with 2 ps to spare and takes the left nets as buffered.
Its plain timing of the netlist as written gives a worst slack of -690.3 ps, since it times wires by fanout alone before any repair.
The worst plain path passes an OAI221xp5 that drives 50 pins (43.7 fF) with a slew of 1,827 ps, on its way to ``class_tail_sender`` of the refill search.
The latest path of the estimate passes the OR2x4 ``_40540_``, the write-data select of flow bank 1's SRAM, at 130 pins, 117.2 fF and 312 ps slew, just under the 320 ps transition limit of the library.
The layout put 9 buffers on that net.

.. list-table:: Synthesis figures of the level
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, registers, area (um2)
     - 34,375, 9,730, 21,505.9
   * - Buffers, register copies
     - 23, 0
   * - Nets with more than 16, 64 and 128 loads
     - 951, 100, 30
   * - Nets to 16 or more register or macro data pins, left to layout
     - 65
   * - Spare time by the estimate, worst plain slack (ps)
     - +2, -690.3

The ``e3_near2`` tree of 187 sinks that the census counted on release 1.0 is gone on this level.
Synthesis put ten inverters (xp67 to x8) behind ``e3_near2`` for its 218 sinks, the layout kept two of them, and it added one buffer to a tree of 43 sinks.

The largest trees
-----------------

The ten trees with the most buffers carry 228 buffers (14.7 um2), 10.7% of the high-fanout buffers.
*Sinks* are the layout tree's, *direct* and *behind* are the synthesized net's loads and its sinks behind synthesis's inverters.

.. list-table::
   :header-rows: 1

   * - Root in the layout
     - RTL signal
     - Buffers
     - Area (um2)
     - Sinks
     - Span (um)
     - Synthesized driver
     - Direct, behind
     - Layout driver
   * - ``read_taken`` of flow bank 6
     - ``bank_port``: ``read_taken``, which masks the SRAM read data into the read chain
     - 41
     - 2.03
     - 109
     - 162
     - DFFHQNx1 R
     - 1, 108
     - SDFHx1 R
   * - ``_43155_``
     - ``sender_unit``: write select of sender bank 3, ``s5_valid`` and ``s5_sender[1:0]`` decoded, to the entry
     - 31
     - 1.40
     - 47
     - 159
     - INVx1 R
     - 42, 42
     - INVx1 L
   * - ``_49320_``
     - ``bank_port``: entry load enable of flow bank 7, ``write_enable & ~keep_entry``
     - 24
     - 1.66
     - 254
     - 164
     - AND2x4 SL
     - 138, 274
     - AND2x2 R
   * - ``read_taken`` of flow bank 3
     - ``bank_port``: ``read_taken``
     - 24
     - 1.30
     - 109
     - 105
     - DFFHQNx1 R
     - 1, 108
     - SDFHx1 R
   * - ``remap12026`` (synthesized ``_46602_``)
     - ``bank_port``: entry load enable of flow bank 0
     - 23
     - 1.91
     - 274
     - 182
     - OR2x4 SL
     - 137, 274
     - OR2x2 L
   * - ``remap12028`` (synthesized ``_49450_``)
     - ``bank_port``: entry load enable of flow bank 6
     - 20
     - 1.62
     - 274
     - 160
     - AND2x4 SL
     - 138, 274
     - OA21x2 R
   * - ``_37631_``
     - ``sender_unit``: write select of sender bank 2
     - 18
     - 0.93
     - 46
     - 147
     - OR3x1 R
     - 7, 47
     - OR3x1 R
   * - ``remap12029`` (synthesized ``_49580_``)
     - ``bank_port``: entry load enable of flow bank 5
     - 16
     - 1.59
     - 274
     - 120
     - AND2x4 SL
     - 139, 274
     - AND2x2 L
   * - ``clear_count[8]``
     - ``flow_state``: start-up clear ``sram_clear`` to the 12 bank ports of both units
     - 16
     - 0.90
     - 91
     - 284
     - DFFHQNx1 R
     - 44, 89
     - SDFHx3 R
   * - ``read_taken`` of flow bank 5
     - ``bank_port``: ``read_taken``
     - 15
     - 1.40
     - 109
     - 330
     - DFFHQNx1 R
     - 1, 108
     - SDFHx4 L

Each ``read_taken`` drives one INVx4 in the synthesized netlist, which drives the 108 used bits of the mask.
The layout removed that inverter and built its own tree from the flop.
The entry load enable of a flow bank drives the select pins of the 136 OAI22xp5 hold multiplexers in front of ``entry_data`` and ``entry_index``, once true and once through an inverter, so 274 pins.
Its fan-in runs through the E1 slot compares, 200 gates and more back to the grant, ingress, search and abort slots.
The layout spreads the 128 ``entry_data`` flops of one flow bank over 85 to 150 um (half perimeter of their box), so each select tree spans about as much.
Once it had buffered them, the layout replaced three of the four entry load drivers by smaller remap cells and sized the fourth from x4 down to x2.

Trees by RTL signal
-------------------

The trees are many and small (2.8 buffers on average), so the families matter more than single trees.
The script groups register trees by register and logic trees by the registers that their sinks reach.
The twelve largest families carry 1,296 of the 2,126 buffers.

.. list-table::
   :header-rows: 1

   * - Family
     - Trees
     - Buffers
     - Area (um2)
     - Median sinks
     - Median span (um)
   * - ``flow_state``: register ``e5_entry``, the write data of every flow bank, the E2 merge and the E3 older-entry select
     - 127
     - 398
     - 25.29
     - 19
     - 105
   * - ``bank_port`` of the flow banks: entry load enable
     - 12
     - 133
     - 11.69
     - 217
     - 119
   * - ``bank_port`` of the flow banks: select of the SRAM write data (clear, ``retire_entry`` or write data)
     - 20
     - 112
     - 10.15
     - 129
     - 115
   * - ``bank_port`` of the flow banks: register ``read_taken``
     - 8
     - 111
     - 7.33
     - 109
     - 161
   * - ``sender_unit``: bank write select to the sender entries
     - 12
     - 91
     - 5.71
     - 46
     - 141
   * - ``refill_search``: bits of the queue word, each to 64 multiplexer inputs, into ``position_next``
     - 24
     - 77
     - 5.71
     - 64
     - 100
   * - ``refill_search``: bits of the queue word, each to 64 multiplexer inputs, into ``class_tail_sender``
     - 24
     - 74
     - 5.86
     - 64
     - 126
   * - ``cpl_queue``: row write selects of ``store``
     - 48
     - 71
     - 5.51
     - 18
     - 20
   * - ``grant_buffer``: row write selects of ``store_q``
     - 11
     - 64
     - 6.07
     - 124
     - 86
   * - ``hdr_ingress``: bits of the event's sender ``e1_sender``, internal or parsed, into ``e2_sender`` and the sender compares
     - 11
     - 59
     - 4.04
     - 22
     - 116
   * - ``list_queue``: row selects into ``entry_q``
     - 52
     - 56
     - 4.20
     - 40
     - 31
   * - ``grant_unit``: shift and insert selects of the sorted active set, into ``key_q``
     - 31
     - 50
     - 3.94
     - 33
     - 44

``forward_taken`` of the flow banks adds 8 trees with 45 buffers (3.73 um2).
Over all 759 trees, a tree of 17 to 32 sinks within 100 um took 1.5 buffers on average, and one of 33 to 64 sinks within 100 um took 2.0.
Beyond 100 um the same trees took 3.6 and 4.6.
The estimates of savings below use these averages.

Synthesis variants
------------------

The help pages of synthesis offer four kinds of setting on these nets.
A figure of its layout estimate makes it count the load of nets to a given number of register or macro data pins and buffer them as time and limits ask (off by default).
A fan-out limit on the design, from the constraints, steers its buffering of the other nets.
Register copies can be asked for by reader count or by number, register by register, and the free register policy copies registers on the latest paths where a second mapping gains.
A share of the period decides which trees it builds of buffers under a fan-out limit, for placement to rebuild.

Each variant is a copy of the synthesis script, outside the checkout, with one setting added before mapping.
They ran with the level's synthesis command (``KIT2_SYNTHESIZE``), ``PLATFORM_DIR`` at the level's platform folder, on cores 0 to 3, in a folder of their own.
Only synthesis's own figures are compared, since no variant was placed.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Area (um2)
     - Buffers
     - Register copies
     - Nets over 16, 64, 128 loads
     - Nets left to layout
     - Spare by the estimate (ps)
     - Worst plain slack (ps)
     - Run time
   * - as released
     - 34,375
     - 21,505.9
     - 23
     - 0
     - 951, 100, 30
     - 65
     - +2
     - -690.3
     - 1:22
   * - load of nets to 16 or more data pins counted
     - 34,217
     - 21,491.6
     - 25
     - 0
     - 919, 105, 31
     - 0
     - +1
     - -215.8
     - 1:22
   * - fan-out limit of 32 on the design
     - 34,978
     - 21,529.4
     - 108
     - 0
     - 1,419, 2, 0
     - 65
     - +2
     - -734.3
     - 1:22
   * - copies of ``read_taken``, ``forward_taken`` and ``e3_near2`` down to 32 readers
     - 34,382
     - 21,503.6
     - 26
     - 0
     - 943, 102, 29
     - 65
     - 0
     - -963.6
     - 1:17
   * - the same, with power-up values of copies taken as unknown
     - 34,517
     - 21,522.5
     - 25
     - 54
     - 994, 86, 30
     - 65
     - 0
     - -1,026.4
     - 2:38

* Counting the load of the 65 nets drives them with AO21x1 and AO32x1 gates in place of OAI221xp5 and OAI22xp5 gates. Synthesis then leaves no net to the layout, with 158 fewer cells and 14.3 um2 less area, and its plain worst slack improves from -690.3 to -215.8 ps. It adds only two buffers.
* The fan-out limit adds 85 buffers and 603 cells (23.5 um2) and leaves 2 nets over 64 loads, where 100 were. The 65 nets stay left to the layout.
* Synthesis refused every copy that the fourth variant asked for, because a copy of a register without a reset, or one read at the first clock, could power up unlike its source. The fifth variant allows that and makes 3 copies of each ``read_taken`` and ``forward_taken`` (largest tree 27 sinks) and 6 of ``e3_near2`` (largest 32). The equivalence check pairs registers one to one, so a netlist with copies would need a proof in two steps.

The plain worst slack moves by hundreds of ps between builds on paths that the estimate takes as buffered, so it does not rank the variants.

Candidates for a later release
------------------------------

The candidates below need the RTL.
Savings are estimates from cell areas of the synthesized netlist and from the layout's average buffers per tree, since nothing was placed.
A flop (DFFHQNx1, 0.292 um2) costs as much area as four of the layout's high-fanout buffers (0.076 um2 on average), so a copy pays in area only where it saves more than four buffers.

.. list-table::
   :header-rows: 1

   * - Nets
     - RTL change
     - Buffers now (um2)
     - Estimated saving
     - Cost and risk
   * - Entry load enable of every bank port, flow and sender
     - Load ``entry_data`` and ``entry_index`` through the ``clock_gate`` wrapper with ``write_enable & ~keep_entry``, as the class groups load their rows
     - 133 (11.7) flow, 91 (5.7) sender
     - The select trees and the 1,376 gates in front of the entry registers (1,088 OAI22xp5, 95.2 um2, in the flow banks, and 288 gates, 22.9 um2, in the sender banks), about 130 um2 with the buffers
     - 12 gate cells (3.1 um2) and 12 gated clock branches. The enable comes late from the E1 slot compares and must meet the gate's enable setup, which was not timed
   * - Write select of the sender banks, if the entries keep their multiplexers
     - Register the bank decode of ``s5_sender[1:0]`` one-hot at S4, one flop beside each bank
     - 91 (5.7)
     - About 36 buffers (2.3 um2), at 4.6 buffers for a tree of 46 sinks over more than 100 um, since the entry registers of sender banks 2 and 3 alone spread over 100 and 111 um
     - 4 flops (1.2 um2)
   * - Select of the SRAM write data of the flow banks
     - Take ``read_enable`` out of the data select, since a read ignores the write data, and keep it in the enable and write pins
     - 112 (10.2)
     - A shorter path into a 128-pin select. The buffer saving was not estimated
     - The testbench must cover a retire against a read and a write
   * - ``read_taken`` and ``forward_taken``
     - Four copies of each, one for each 32 bits of the read chain
     - 156 (11.1)
     - At best about 60 buffers (4 um2), at 1.5 buffers for each 27-sink tree
     - 48 flops (14.0 um2), so not worth it for area
   * - ``e5_entry``
     - A west and an east copy for the two halves of the flow banks
     - 398 (25.3)
     - At most the 398 buffers (25.3 um2)
     - 128 flops (37.3 um2), so not worth it for area
   * - ``clear_count[8]``
     - One copy for each unit
     - 16 (0.9)
     - Under 1 um2
     - Not worth it
   * - Class-table write data, the 65 nets
     - None. Each bit is written into 48 gated rows
     - 146 (13.1)
     - The synthesis setting that counts their load (variants table), for a layout trial
     - A synthesis setting, not an RTL change

Only the clock gate on the bank entries saves more than a few um2, because it removes the hold multiplexers that the selects drive, not only their buffers.

What was not done
-----------------

* No variant was placed or routed, so their effect on the layout's buffers is unknown. Only synthesis's own figures were compared.
* The variants' netlists were not checked for equivalence, and their plain timing was not compared path by path.
* The clock gate candidate was not written or timed. Its saving counts only the cells that it removes from the synthesized netlist.
* The families group trees by the first registers that their sinks reach, and the RTL names come from reading the sources. Trees of the families below the twelfth were not named one by one.
* The census table came from the census record's run. The census was not run again.
