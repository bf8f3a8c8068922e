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
-include murphi/model.mk
-include scripts/checks.mk
-include formal/formal.mk
-include scripts/clock_offset.mk
-include scripts/census.mk
-include kit2/kit2.mk
-include kit2/handoff.mk
-include kit2_eco1/kit2_eco1.mk
-include kit2_eco1/checks.mk
-include scripts/estimate_error.mk
-include grade900/grade900.mk
-include grade900/handoff.mk
-include outline2to1/outline2to1.mk
-include outline2to1/checks.mk
-include outline2to1/limits.mk
-include outline2to1/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/malabor_gs_kit2_eco1.toml
SIGNOFF_RUN = $(SIGNOFF) run -j 4 $(SIGNOFF_CONFIG)

# Options of the full sign-off run, such as --record
SIGNOFF_FLAGS ?=

.PHONY: check kit-update banned ci

# Sign-off checks of the sources
# The configuration names the updated kit's Liberty, which the checks read
# for the ports, so the kit is derived first.
CHECKS ?= lock,design,bench,coverage,mutants

check: $(KIT_UPDATE_DIR)/banned_cells.txt
	$(SIGNOFF_RUN) --only $(CHECKS)

# Sign-off of every database that chip integration can take, then the
# project's own checks on each
# The SRAMs have no layout in the kit, so their cells stay empty in the GDS
# and sign-off takes them as black boxes. Every step runs even when an
# earlier one failed, so that one run shows every miss. The databases of
# releases 1.0 to 1.3 are rebuilt at commit 19f0a19, which holds their
# flows, ECO scripts and release checksums.
.PHONY: signoff release

signoff:
	status=0; \
	$(MAKE) --no-print-directory kit2-eco1-signoff KIT2_ECO1_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory kit2-eco1-checks || status=1; \
	$(MAKE) --no-print-directory kit2-eco1-check-floorplan || status=1; \
	$(MAKE) --no-print-directory kit2-eco1-lef-check || status=1; \
	$(MAKE) --no-print-directory kit2-eco1-clock-offset || status=1; \
	$(MAKE) --no-print-directory g900-signoff G900_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory g900-checks || status=1; \
	$(MAKE) --no-print-directory g900-check-floorplan G900_CHECK_DEF=$(G900_PNR)/6_final.def || status=1; \
	$(MAKE) --no-print-directory g900-lef-check || status=1; \
	$(MAKE) --no-print-directory g900-clock-offset || status=1; \
	$(MAKE) --no-print-directory o21-signoff O21_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory o21-checks || status=1; \
	$(MAKE) --no-print-directory o21-check-floorplan O21_CHECK_DEF=$(O21_PNR)/6_final.def || status=1; \
	$(MAKE) --no-print-directory o21-limits || status=1; \
	$(MAKE) --no-print-directory o21-lef-check || status=1; \
	$(MAKE) --no-print-directory o21-clock-offset || status=1; \
	exit $$status

# Release bars of every level
# The bars compare the figures with runs/signoff.csv, which a run of its
# own writes first: make signoff SIGNOFF_FLAGS=--record.
release:
	status=0; \
	$(KIT2_ECO1_SIGNOFF) --release --out build/signoff_release/malabor_gs_kit2_eco1 || status=1; \
	$(G900_SIGNOFF) --release --out build/signoff_release/malabor_gs_900 || status=1; \
	$(O21_SIGNOFF) --release --out build/signoff_release/malabor_gs_900_2to1 || status=1; \
	exit $$status

# Updated kit
KIT_UPDATE_DIR := build/kit_update

kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt

$(KIT_UPDATE_DIR)/banned_cells.txt: scripts/derive_kit_update.py
	python3 scripts/derive_kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR)

# Banned instances of a netlist
BANNED_NETLIST ?= $(SYNTH_NETLIST)

banned: $(BANNED_NETLIST)
	python3 scripts/count_banned.py $(BANNED_NETLIST)

# Rank-7 and last-grant runs at 32 and 128 classes, outside the sign-off runs and CI
# The testbench top takes the block's default class count, so each count
# builds the bench in its own folder from a copy of the top level whose
# default is that count, and the model gets the count as +classes.
BENCH_CLASS_COUNTS := 32 128
BENCH_CLASS_TESTS := rank7_churn rank7_rotation rank7_turns rank7_pairs rank7_small_keys rank7_small_turns rank7_incast rank7_incast_wide last_grants rank7_crossings

.PHONY: bench-classes

build/bench%/malabor_gs.v: rtl/malabor_gs.v
	mkdir -p $(@D)
	sed 's/^\( *parameter NUM_CLASSES = \)64$$/\1$*/' $< > $@
	grep -q '^ *parameter NUM_CLASSES = $*$$' $@ || { echo "bench-classes: no default of 64 classes in $<"; rm -f $@; exit 1; }

bench-classes: $(foreach count,$(BENCH_CLASS_COUNTS),build/bench$(count)/malabor_gs.v)
	@for count in $(BENCH_CLASS_COUNTS); do \
	    echo "bench-classes: building the bench at $$count classes in build/bench$$count"; \
	    $(MAKE) --no-print-directory bench-build BENCH_DIR=build/bench$$count \
	        RTL_FILES="build/bench$$count/malabor_gs.v $(filter-out rtl/malabor_gs.v,$(RTL_FILES))" || exit 1; \
	done
	@failed=0; \
	for count in $(BENCH_CLASS_COUNTS); do \
	    for test in $(BENCH_CLASS_TESTS); do \
	        log="build/bench$$count/run.$$test.log"; \
	        echo "bench-classes: $$test at $$count classes"; \
	        timeout 120 build/bench$$count/obj/bench +test=$$test +classes=$$count +period_ns=$(BENCH_PERIOD_NS) \
	            > "$$log" 2>&1 || true; \
	        grep '^FIGURE' "$$log" | sed 's/^/    /' || true; \
	        if [ "$$(grep -v '^- ' "$$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then \
	            echo "    passed"; \
	        else \
	            echo "    FAILED, see $$log"; \
	            grep -m 3 -E 'ERROR|BENCH FAIL|%Error' "$$log" | sed 's/^/    /' || true; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "bench-classes: $$failed runs failed"; \
	test $$failed -eq 0

# Continuous integration, through global placement of each level
# Each step runs even when an earlier one failed, so that one run shows every miss.
CI_STEPS := check bench-pairs kit2-place kit2-check-floorplan kit2-eco1-equivalence kit2-eco1-early \
    g900-place g900-check-floorplan g900-equivalence g900-early \
    o21-place o21-check-floorplan o21-equivalence o21-early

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
