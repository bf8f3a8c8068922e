# Estimate error at the SRAM inputs

# The level's build folder, read only, and the folder of the results
ESTIMATE_LEVEL_DIR ?= $(or $(KIT2_DIR),build/kit2)
ESTIMATE_DATABASE ?= $(ESTIMATE_LEVEL_DIR)/pnr/6_final
ESTIMATE_PLATFORM ?= $(ESTIMATE_LEVEL_DIR)/platform
ESTIMATE_DIR ?= build/estimate_error
ESTIMATE_CORES ?= 0-3
ESTIMATE_TIMER = PLATFORM_DIR=$(abspath $(ESTIMATE_PLATFORM)) SDC=$(PNR_SDC) \
    taskset -c $(ESTIMATE_CORES) $(OPENROAD) -no_init -exit -threads 4
ESTIMATE_MODES := extracted placement global_routes

.PHONY: estimate-error

# Time the SRAM inputs on each kind of wire, one session each, then compare
# The database files are not prerequisites, so that this target never
# rebuilds the level. The timer script fails on a missing file.
estimate-error:
	mkdir -p $(ESTIMATE_DIR)
	for mode in $(ESTIMATE_MODES); do \
	    echo "estimate_error: $$mode timing of $(ESTIMATE_DATABASE), log $(ESTIMATE_DIR)/$$mode.log"; \
	    rm -f $(ESTIMATE_DIR)/$$mode.txt; \
	    status=0; \
	    ESTIMATE_MODE=$$mode ESTIMATE_DATABASE=$(abspath $(ESTIMATE_DATABASE)) ESTIMATE_OUT=$(ESTIMATE_DIR)/$$mode.txt \
	        $(ESTIMATE_TIMER) scripts/estimate_error.tcl > $(ESTIMATE_DIR)/$$mode.log 2>&1 || status=$$?; \
	    grep -E '^(estimate_error: (read|estimated|removed|wrote)|Error|\[ERROR)' $(ESTIMATE_DIR)/$$mode.log || true; \
	    if [ $$status -ne 0 ] || [ ! -f $(ESTIMATE_DIR)/$$mode.txt ]; then \
	        echo "estimate_error: FAIL, $$mode timing (exit $$status), see $(ESTIMATE_DIR)/$$mode.log"; \
	        exit 1; \
	    fi; \
	done
	tclsh scripts/estimate_error_table.tcl $(ESTIMATE_DIR)/extracted.txt $(ESTIMATE_DIR)/table.txt \
	    $(ESTIMATE_DIR)/placement.txt $(ESTIMATE_DIR)/global_routes.txt
