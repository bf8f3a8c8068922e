# Malabor-GS scan shift mode, 900 MHz speed grade
# Scan shift stays at 100 MHz on both clock ports, so the grade shifts under
# the released constraints as they are.
source [file join [file dirname [info script]] .. constraints malabor_gs_shift.sdc]
