# Malabor-GS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Class count, empty for the RTL's own
NUM_CLASSES ?=

include tools/tools.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/handoff.mk
-include eco/eco.mk
-include murphi/model.mk
-include scripts/checks.mk
-include formal/formal.mk
-include scripts/clock_offset.mk
-include scripts/census.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/malabor_gs.toml
SIGNOFF_RUN = $(SIGNOFF) run -j 4 $(SIGNOFF_CONFIG)

# Options of the full sign-off run, such as --record
SIGNOFF_FLAGS ?=

.PHONY: check early kit-update banned ci

# Sign-off checks of the sources
CHECKS ?= lock,design,bench,coverage,mutants

check:
	$(SIGNOFF_RUN) --only $(CHECKS)

# Constraints and taps before routing
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	$(SIGNOFF_RUN) --early $(EARLY_INPUT)

# Updated kit for the ECO
KIT_UPDATE_DIR := build/kit_update

kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt

$(KIT_UPDATE_DIR)/banned_cells.txt: scripts/derive_kit_update.py
	python3 scripts/derive_kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR)

# Banned instances of a netlist
BANNED_NETLIST ?= $(SYNTH_NETLIST)

banned: $(BANNED_NETLIST)
	python3 scripts/count_banned.py $(BANNED_NETLIST)

# Continuous integration, through global placement
PLACE_DEF ?= $(PNR_DIR)/3_place.def
PLACE_NETLIST ?= $(PNR_DIR)/3_place.v

# Each step runs even when an earlier one failed, so that one run shows every miss.
CI_STEPS := check bench-pairs synth place check_floorplan \
    "equivalence EQ_NETLIST=$(PLACE_NETLIST) EQ_REMOVE_PORTS=scan_out" \
    "early EARLY_INPUT=$(PLACE_DEF)"

ci:
	@passed=0; \
	failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: make $$step failed"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
