# Layout settings of the level on the updated kit
# The released settings, read with PLATFORM_DIR at the updated kit's
# platform folder, so that every Liberty, cell abstract and RC file that
# they name is the updated kit's. The changes of this level follow.
source [file join [file dirname [info script]] .. flow settings.tcl]

# Scan enable tree, from the leaves up: the most loads of one buffer, and
# the buffer
# A leaf takes 64 enable pins of 1.05 fF each, about 100 fF with its wire,
# within the 184 fF that the kit allows the buffer.
set scan_enable_levels {64 BUFx6f_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L}

# Hold repair pads only the ends that miss its margin
# On release 1.0, 536 hold buffers went to ends that already met the
# margin before repair.
set hold_options {-hold_missed_only}

# Timing repair, in ps
# On this level the flow's final stage extracts as sign-off does, and the
# estimated wires that repair works from read 17 to 52 ps less setup slack
# than that extraction on the worst path, in the five layouts built while
# the level was set up. Repair therefore aims at 0 ps on estimated wires,
# which leaves at least 17 ps at sign-off, and gives slack beyond its aim
# back as area in every repair stage.
set setup_margin 0
set opt_config {-spend_slack 1}

# Clock tree, with further options of the tree builder
# Without BUFx12f and BUFx16f inside the tree and with BUFx6f leaves, the
# tree builder's tree on one placement drew 3.17 mW at the slow corner
# where the released buffer list drew 3.49 mW, with the same 60 ps slew and
# 16 ps of skew.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_tree_options {-sink_clustering_buffer BUFx6f_ASAP7_75t_L}

# SRAM clocks, one level up the register tree
# Each SRAM clock pin hangs on a copy of the buffer one level above a leaf
# of its wrapper's registers, so the SRAM is clocked one buffer sooner than
# the registers that write it, and hold into it needs less padding. The
# upper nets are fewer, so each takes up to four copies. On the first
# routed layout of the repaired sources, hold repair added 931 buffers where
# the hang on the leaves added 1,755, and the standard-cell area fell from
# 6,534.2 to 6,459.9 um2 while setup at SS went from +36.9 to +38.2 ps and
# hold at FF from +15.3 to +14.2 ps in the flow.
set sram_clock_feed_levels 2
set copies_per_feed 4

# Settings of a trial run, from a file that KIT2_TRIAL names
if {[info exists ::env(KIT2_TRIAL)] && $::env(KIT2_TRIAL) ne ""} {
  puts "settings: trial settings from $::env(KIT2_TRIAL)"
  source $::env(KIT2_TRIAL)
}
