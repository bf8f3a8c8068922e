# Layout settings of the 900 MHz grade in a 2:1 outline
# grade900/settings.tcl reads this file last, through the variable
# G900_TRIAL that the derivative's make file sets, so that the updated
# kit's stage scripts run with the grade's settings and these changes.
puts "settings: 2:1 outline of the 900 MHz grade"

# Outline, 2:1
# The grade's cells, taps and macros at 52% of the core, with the height on
# the 2.16 um grid of rows and M4 tracks and the strip's margin, give this
# die. The floorplan document derives it.
set die_height 151.20
set die_width 306.72

# Bands and columns
# The flow-state banks stand in a north band and the sender and class link
# banks unstacked in a south band. The host column takes the west end of
# the north band only. The south band's groups are listed west to east.
set host_width 20.0
set south_groups {sender class}
set class_channel 15.12

# Least row piece that the tap step keeps
# A 15.12 um channel keeps rows of 14.04 um after the cut at each macro
# edge, but the tap step drops pieces of that width when it is given
# 14.0 um, and in the strip's layouts the flow-state and sender channels
# hold no rows. Every piece that this floorplan leaves is 14.04 um or
# wider, so 13.5 um keeps the channels' rows, and the floorplan check
# still holds every row to 14 um.
set row_cut_min_width 13.5

# SRAM clocks, one level up the register tree
# Each SRAM clock pin hangs on a copy of the buffer one level above a leaf
# of its wrapper's registers, so the SRAM is clocked one buffer sooner than
# the registers that write it, and hold into it needs less padding. The
# upper nets are fewer, so each takes up to four copies. On the first
# placement of this outline hold repair added 1,313 buffers where the
# released hang added 1,796, and the cell and tap area after the clock tree
# fell from 6,687.0 to 6,633.7 um2 while setup at SS rose from +5.6 to
# +8.1 ps.
set sram_clock_feed_levels 2
set copies_per_feed 4

# Settings of a trial run, from a file that O21_TRIAL names
if {[info exists ::env(O21_TRIAL)] && $::env(O21_TRIAL) ne ""} {
  puts "settings: derivative trial settings from $::env(O21_TRIAL)"
  source $::env(O21_TRIAL)
}
