# Layout settings of the 900 MHz speed grade
# kit2/settings.tcl reads this file last, through the variable KIT2_TRIAL
# that the grade's make file sets, so every released stage script of the
# level on the updated kit runs with the grade's settings. The grade's
# changes to those settings follow.
puts "settings: 900 MHz speed grade"
