# Slew limits of the derivative's layout

# Routed database and its extracted wires
O21_LIMITS_DB ?= $(O21_PNR)/6_final.odb
O21_LIMITS_SPEF ?= $(O21_PNR)/6_final.spef
O21_LIMITS_REPORT ?= $(O21_PNR)/reports/6_final_slew_limits.rpt

.PHONY: o21-limits

# Hold every cell pin to its own Liberty limit at SS, and fail on any over
# The database is not a prerequisite, so that a released level's layout can
# be checked without make deciding to rebuild it.
o21-limits: outline2to1/limits.tcl
	mkdir -p $(dir $(O21_LIMITS_REPORT))
	$(O21_ENV) LIMITS_DB=$(O21_LIMITS_DB) LIMITS_SPEF=$(O21_LIMITS_SPEF) LIMITS_REPORT=$(O21_LIMITS_REPORT) \
	    $(PINNED) $(PNR) outline2to1/limits.tcl 2>&1 | tee $(basename $(O21_LIMITS_REPORT)).log
