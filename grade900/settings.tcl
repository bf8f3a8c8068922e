# Layout settings of the 900 MHz speed grade
# kit2/settings.tcl reads this file last, through the variable KIT2_TRIAL
# that the grade's make file sets, so every released stage script of the
# level on the updated kit runs with the grade's settings. The grade's
# changes to those settings follow.
puts "settings: 900 MHz speed grade"

# Scan enable tree, from the leaves up
# On the grade's first layout, leaves of 64 enable pins left 35 pins of
# five leaves over the 320 ps slew limit at the slow corner, up to 366 ps,
# where the flops of a leaf lay up to 88 um apart. Leaves of 48 pins carry
# a quarter less load and wire.
set scan_enable_levels {48 BUFx6f_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 18 BUFx12f_ASAP7_75t_L}

# Clock tree buffers
# With BUFx12f and BUFx16f inside the tree, as in the released flow, the
# trees on the grade's placement reached the registers 42 ps (clk) and 27 ps
# (axi_clk) sooner, OCV on the tree took 20.2 ps of the worst 300 core ends'
# margin against 23.9 ps, and the slow corner's clock power fell from 3.42
# to 3.38 mW. Repair then closed setup with 23.5 um2 less cell area.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# SRAM clocks on the leaves of their wrappers' registers
# One level up, the grade's first routed layout of the repaired sources took
# 564 fewer hold buffers and 50 um2 less area, but hold at FF fell from
# +13.4 to +9.0 ps in the flow, against the grade's target of +8.0 ps, and
# the grade meets its area and power goals without it.
set sram_clock_feed_levels 1
set copies_per_feed 2

# Settings of a trial run, from a file that G900_TRIAL names
if {[info exists ::env(G900_TRIAL)] && $::env(G900_TRIAL) ne ""} {
  puts "settings: grade trial settings from $::env(G900_TRIAL)"
  source $::env(G900_TRIAL)
}
