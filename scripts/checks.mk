# Own checks of the routed layout

CHECKS_DIR := build/checks
CHECKS_NETLIST ?= $(PNR_DIR)/6_final.v
CHECKS_DEF ?= $(PNR_DIR)/6_final.def
CHECKS_SPEF ?= $(PNR_DIR)/6_final.spef
CHECKS_CHAINS ?= $(PNR_DIR)/scan_chains.txt
CHECKS_MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
CHECKS_SDC_DIR ?= constraints
CHECKS_STEPS := scan_shift four_state figures clock_slew

.PHONY: checks eco-checks kit2-checks $(CHECKS_STEPS)

# Run every check, even after one has failed, so that one run shows every miss
# The checks judge the layout that the flow left in build/ and rebuild
# nothing, so make signoff runs them after its own rebuild.
checks:
	@passed=0; \
	failed=0; \
	for step in $(CHECKS_STEPS); do \
	    echo "checks: make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "checks: make $$step failed"; \
	    fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Trace every scan chain and shift a pattern through it
scan_shift:
	mkdir -p $(CHECKS_DIR)
	python3 -B scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --verilator $(or $(VERILATOR),verilator) --out $(CHECKS_DIR)/scan 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

# Run the netlist from unknown state through reset and a little traffic
four_state:
	test -f $(CHECKS_NETLIST) || { echo "four_state: FAIL, no netlist $(CHECKS_NETLIST)"; exit 1; }
	rm -rf $(CHECKS_DIR)/four_state
	mkdir -p $(CHECKS_DIR)/four_state
	python3 -B scripts/kit_cell_models.py --netlist $(CHECKS_NETLIST) --macros $(CHECKS_MACRO_MODELS) \
	    --out $(CHECKS_DIR)/four_state/kit_cells.v
	@echo "four_state: running $(CHECKS_NETLIST) in four states, log $(CHECKS_DIR)/four_state/run.log"
	$(call SIM_NETLIST_FOUR_STATE,four_state_tb,$(CHECKS_DIR)/four_state/kit_cells.v,tests/four_state_tb.sv $(CHECKS_NETLIST) $(CHECKS_MACRO_MODELS)) \
	    > $(CHECKS_DIR)/four_state/run.log 2>&1 || { tail -60 $(CHECKS_DIR)/four_state/run.log; exit 1; }
	grep '^four_state:' $(CHECKS_DIR)/four_state/run.log
	test "$$(grep '^four_state:' $(CHECKS_DIR)/four_state/run.log | tail -1)" = "four_state: PASS"

# Measure the targets that the sign-off command leaves out
figures:
	mkdir -p $(CHECKS_DIR)
	python3 -B scripts/figures.py --netlist $(CHECKS_NETLIST) --def $(CHECKS_DEF) --spef $(CHECKS_SPEF) \
	    --out $(CHECKS_DIR)/figures $(FIGURES_FLAGS) 2>&1 | tee $(CHECKS_DIR)/figures.log

# The same checks on the ECO database, which may hold no banned instance
# The chains are the frozen layout's, which the ECO keeps.
eco-checks:
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks_eco CHECKS_NETLIST=$(ECO_DIR)/7_eco.v \
	    CHECKS_DEF=$(ECO_DIR)/7_eco.def CHECKS_SPEF=$(ECO_DIR)/7_eco.spef FIGURES_FLAGS=--no-banned

# The same checks on the level on the updated kit, with its own chains
# Each check reads the updated kit through the level's platform folder. That
# kit lists no banned cell, so the banned count reads the installed kit's
# cell list. A CHECKS_DIR given to make takes the place of build/checks_kit2.
KIT2_CHECKS_DIR = $(if $(filter command line,$(origin CHECKS_DIR)),$(CHECKS_DIR),build/checks_kit2)

kit2-checks:
	test -n "$(KIT2_PNR)" && test -n "$(KIT2_PLATFORM)" || { echo "kit2-checks: FAIL, the level's make file is not read"; exit 1; }
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(KIT2_CHECKS_DIR) CHECKS_NETLIST=$(KIT2_PNR)/6_final.v \
	    CHECKS_DEF=$(KIT2_PNR)/6_final.def CHECKS_SPEF=$(KIT2_PNR)/6_final.spef CHECKS_CHAINS=$(KIT2_PNR)/scan_chains.txt \
	    PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) \
	    FIGURES_FLAGS="--no-banned --settings kit2/settings.tcl --installed-platform $(PLATFORM_DIR)"

# Hold every pin of the clock tree to its mode's clock-path slew limit
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_STA ?= sta -no_init -no_splash -exit

clock_slew:
	rm -rf $(CHECKS_DIR)/clock_slew
	mkdir -p $(CHECKS_DIR)/clock_slew
	@failed=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	    for corner in $(CLOCK_SLEW_CORNERS); do \
	        out=$(CHECKS_DIR)/clock_slew/$${mode}_$$corner; \
	        echo "clock_slew: $$mode at $$corner, log $$out.log"; \
	        status=0; \
	        MODE=$$mode CORNER=$$corner NETLIST=$(CHECKS_NETLIST) SPEF=$(CHECKS_SPEF) \
	            SDC=$(CHECKS_SDC_DIR)/malabor_gs_$$mode.sdc OUT=$$out \
	            timeout 900 $(CLOCK_SLEW_STA) scripts/clock_slew.tcl > $$out.log 2>&1 || status=$$?; \
	        grep '^clock_slew:' $$out.log || true; \
	        if [ $$status -ne 0 ] || ! grep -qx "clock_slew: $$mode $$corner PASS" $$out.log; then \
	            echo "clock_slew: $$mode at $$corner failed (exit $$status)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock_slew: FAIL, $$failed runs failed"; exit 1; fi; \
	echo "clock_slew: PASS"
