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

# Further options of the clock tree builder
set clock_tree_options {}

# Settings that steer sizing and buffering in every repair
set opt_config {}

# Settings of a trial run, from a file that KIT2_TRIAL names
if {[info exists ::env(KIT2_TRIAL)] && $::env(KIT2_TRIAL) ne ""} {
  puts "settings: trial settings from $::env(KIT2_TRIAL)"
  source $::env(KIT2_TRIAL)
}
