# Offset budget between the two clock pins

OFFSET_VIEWS_DIR ?= $(HANDOFF_DIR)
OFFSET_DIR ?= build/clock_offset
OFFSET_FROZEN_LIB ?= $(KIT_LIB)
OFFSET_ECO_LIB ?= $(KIT_UPDATE_DIR)/lib
OFFSET_CORES ?= 0-3
OFFSET_STA ?= taskset -c $(OFFSET_CORES) $(STA)
OFFSET_SCRIPTS := scripts/clock_offset.tcl scripts/handoff_libs.tcl flow/settings.tcl
OFFSET_RUNS := $(foreach database,frozen eco,$(foreach corner,slow fast,$(OFFSET_DIR)/$(database)/$(corner)))

.PHONY: clock-offset

clock-offset: $(OFFSET_DIR)/check.txt
	cat $(OFFSET_DIR)/budget.txt

# Time one corner of one database in a session of its own: $(1) is the
# database, $(2) the corner, $(3) its Liberty folder, $(4) the output without
# extension and $(5) the results that it waits for
define clock_offset_run
$(4).txt: $(OFFSET_SCRIPTS) $(OFFSET_VIEWS_DIR)/$(1)/run.txt $(5)
	mkdir -p $$(@D)
	@echo "clock_offset: $(1) database at $(2), log $(4).log"
	@status=0; \
	OFFSET_VIEWS=$(OFFSET_VIEWS_DIR)/$(1) OFFSET_CORNER=$(2) OFFSET_LIB_DIR=$(3) OFFSET_OUT=$(4) \
	    $(if $(5),OFFSET_SHIFTS="$$$$(cat $(OFFSET_DIR)/$(1)/shifts.txt)") \
	    $(OFFSET_STA) scripts/clock_offset.tcl > $(4).log 2>&1 || status=$$$$?; \
	grep '^clock_offset:' $(4).log || true; \
	if [ $$$$status -ne 0 ] || [ "$$$$(grep '^clock_offset:' $(4).log | tail -1)" != "clock_offset: $(2) PASS" ]; then \
	    rm -f $$@; \
	    echo "clock_offset: FAIL, $(1) at $(2) (exit $$$$status), see $(4).log"; \
	    exit 1; \
	fi
endef

$(foreach database,frozen eco,$(foreach corner,slow fast,$(eval $(call clock_offset_run,$(database),$(corner),$(if $(filter eco,$(database)),$(OFFSET_ECO_LIB),$(OFFSET_FROZEN_LIB)),$(OFFSET_DIR)/$(database)/$(corner),))))

# Take the budget as the least offset that any corner allows
$(OFFSET_DIR)/budget.txt: scripts/clock_offset.py $(addsuffix .txt,$(OFFSET_RUNS))
	python3 -B scripts/clock_offset.py budget --results $(OFFSET_DIR)

# Shift axi_clk late and early by the budget and time again
$(foreach database,frozen eco,$(foreach corner,slow fast,$(eval $(call clock_offset_run,$(database),$(corner),$(if $(filter eco,$(database)),$(OFFSET_ECO_LIB),$(OFFSET_FROZEN_LIB)),$(OFFSET_DIR)/$(database)/$(corner)_shifted,$(OFFSET_DIR)/budget.txt))))

$(OFFSET_DIR)/check.txt: scripts/clock_offset.py $(addsuffix _shifted.txt,$(OFFSET_RUNS))
	python3 -B scripts/clock_offset.py check --results $(OFFSET_DIR)

# Budget of the level on the updated kit, from its own views
# Its results and tables stand in a folder of their own, so that the
# released budget stays as it is.
OFFSET_KIT2_LIB ?= $(KIT_UPDATE_DIR)/lib
OFFSET_KIT2_RUNS := $(OFFSET_DIR)/kit2/slow $(OFFSET_DIR)/kit2/fast

.PHONY: kit2-clock-offset

kit2-clock-offset: $(OFFSET_DIR)/kit2/check.txt
	cat $(OFFSET_DIR)/kit2/budget.txt

$(foreach corner,slow fast,$(eval $(call clock_offset_run,kit2,$(corner),$(OFFSET_KIT2_LIB),$(OFFSET_DIR)/kit2/$(corner),)))

$(OFFSET_DIR)/kit2/budget.txt: scripts/clock_offset.py $(addsuffix .txt,$(OFFSET_KIT2_RUNS))
	python3 -B scripts/clock_offset.py budget --results $(OFFSET_DIR) --databases kit2 --summary $(OFFSET_DIR)/kit2

$(foreach corner,slow fast,$(eval $(call clock_offset_run,kit2,$(corner),$(OFFSET_KIT2_LIB),$(OFFSET_DIR)/kit2/$(corner)_shifted,$(OFFSET_DIR)/kit2/budget.txt)))

$(OFFSET_DIR)/kit2/check.txt: scripts/clock_offset.py $(addsuffix _shifted.txt,$(OFFSET_KIT2_RUNS))
	python3 -B scripts/clock_offset.py check --results $(OFFSET_DIR) --databases kit2 --summary $(OFFSET_DIR)/kit2

# Read the kit through the level's platform folder in the timer's sessions
# The variable is private, so that the rules that make the views and the kit
# folders keep theirs.
$(addsuffix .txt,$(OFFSET_KIT2_RUNS)) $(addsuffix _shifted.txt,$(OFFSET_KIT2_RUNS)): \
    private PLATFORM_DIR = $(abspath $(KIT2_PLATFORM))
