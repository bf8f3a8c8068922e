# Floorplan check of the 2:1 derivative

# The derivative's settings apply when kit2/settings.tcl is read with the
# grade's and this level's settings files named in the environment. The
# placed design, taps included, may take at most 52.0% of the core.
O21_CHECK_DEF ?= $(O21_PNR)/3_place.def
O21_CHECK_FLOORPLAN = PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) KIT2_TRIAL=grade900/settings.tcl \
    G900_TRIAL=outline2to1/settings.tcl O21_TRIAL=$(O21_TRIAL) \
    python3 scripts/check_floorplan.py --settings kit2/settings.tcl --max-utilization 52.0 --outline 2to1

.PHONY: o21-check-floorplan o21-check-floorplan-bad

o21-check-floorplan: $(O21_CHECK_DEF)
	$(O21_CHECK_FLOORPLAN) --def $(O21_CHECK_DEF)

# Bad copies of the placement, each of which must fail the check on its
# own line
O21_BAD_INPUT ?= $(O21_PNR)/3_place.def
O21_BAD_DIR ?= $(O21_DIR)/check_floorplan_bad
O21_BAD_CASES := wide rotated grant short_row low_west_pin empty_channels

o21-check-floorplan-bad: $(O21_BAD_INPUT)
	mkdir -p $(O21_BAD_DIR)
	@passed=0; \
	failed=0; \
	for case in $(O21_BAD_CASES); do \
	    echo "o21-check-floorplan-bad: $$case"; \
	    python3 outline2to1/bad_floorplan.py --def $(O21_BAD_INPUT) --case $$case \
	        --out $(O21_BAD_DIR)/$$case.def --expect $(O21_BAD_DIR)/$$case.expect || exit 1; \
	    if $(O21_CHECK_FLOORPLAN) --def $(O21_BAD_DIR)/$$case.def > $(O21_BAD_DIR)/$$case.log 2>&1; then \
	        failed=$$((failed + 1)); \
	        echo "o21-check-floorplan-bad: FAIL, the check passed $$case.def"; \
	    elif ! grep -q -E -f $(O21_BAD_DIR)/$$case.expect $(O21_BAD_DIR)/$$case.log; then \
	        failed=$$((failed + 1)); \
	        echo "o21-check-floorplan-bad: FAIL, $$case.def failed without '$$(cat $(O21_BAD_DIR)/$$case.expect)'"; \
	    else \
	        passed=$$((passed + 1)); \
	        grep -E -f $(O21_BAD_DIR)/$$case.expect $(O21_BAD_DIR)/$$case.log | head -2; \
	    fi; \
	done; \
	echo "o21-check-floorplan-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
