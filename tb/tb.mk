# Top-level testbench

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/bench
BENCH_TOP := malabor_gs_tb
BENCH_PERIOD_NS := 1.2048
BENCH_FILES := model/gs_model_pkg.sv tb/gs_traffic_pkg.sv tb/gs_bench_if.sv tb/gs_bench_pkg.sv tb/malabor_gs_tb.sv
BENCH_MODELS := $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
BENCH_SOURCES := $(BENCH_FILES) $(RTL_FILES) $(BENCH_MODELS)

# Short run for the four-state simulator
BENCH_FOUR_STATE_ARGS ?= +test=latency

VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb -j 4

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(wildcard tb/*.svh)
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o bench \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Run every entry of the bench's plusargs in design.json, one log each
bench: $(BENCH_BIN)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/plusargs.txt
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log="$(BENCH_DIR)/run.$$(echo "$$name" | tr '/ ' '__').log"; \
	    echo "bench: $$name"; \
	    start=$$(date +%s%N); \
	    timeout 120 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet > "$$log" 2>&1 || true; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    grep '^FIGURE' "$$log" | sed 's/^/    /' || true; \
	    if [ "$$(grep -v '^- ' "$$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then \
	        echo "    passed in $$milliseconds ms"; \
	    else \
	        echo "    FAILED in $$milliseconds ms, see $$log"; \
	        grep -m 3 -E 'ERROR|BENCH FAIL|%Error' "$$log" | sed 's/^/    /' || true; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_DIR)/plusargs.txt; \
	echo "bench: $$failed runs failed"; \
	test $$failed -eq 0

# Four-state run; SIM_FOUR_STATE is the simulator command from the tool include
bench-four-state: $(BENCH_SOURCES) $(wildcard tb/*.svh)
	mkdir -p $(BENCH_DIR)/four_state
	$(SIM_FOUR_STATE) --timescale 1ns/1ps -Itb --top $(BENCH_TOP) $(BENCH_SOURCES) \
	    $(BENCH_FOUR_STATE_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/four_state/run.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/four_state/run.log; exit 1; }
	grep '^FIGURE' $(BENCH_DIR)/four_state/run.log || true
	test "$$(tail -1 $(BENCH_DIR)/four_state/run.log)" = "BENCH PASS"
	@echo "bench-four-state: passed"

# Run every ordered pair of tests, one after the other behind a core reset
BENCH_TESTS := workload latency races one_sender one_message forwarding list_queue backpressure errors \
    resets holds failed_senders aborts abort_resets
BENCH_PAIR_JOBS ?= 4

.PHONY: bench-pairs

bench-pairs: $(BENCH_BIN)
	rm -rf $(BENCH_DIR)/pairs
	mkdir -p $(BENCH_DIR)/pairs
	@for first in $(BENCH_TESTS); do \
	    for second in $(BENCH_TESTS); do \
	        if [ $$first != $$second ]; then echo "$$first,$$second"; fi; \
	    done; \
	done > $(BENCH_DIR)/pairs/list.txt
	@xargs -P $(BENCH_PAIR_JOBS) -I{} sh -c '$(BENCH_BIN) +test={} +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet \
	    > $(BENCH_DIR)/pairs/{}.log 2>&1; \
	    if [ "$$(grep -v "^- " $(BENCH_DIR)/pairs/{}.log | tail -1)" = "BENCH PASS" ]; then echo "pass {}"; \
	    else echo "FAIL {}: $$(grep -m 1 -E "ERROR|BENCH FAIL|%Error" $(BENCH_DIR)/pairs/{}.log)"; fi' \
	    < $(BENCH_DIR)/pairs/list.txt | sort -k2 > $(BENCH_DIR)/pairs/result.txt
	@grep '^FAIL' $(BENCH_DIR)/pairs/result.txt || true
	@pairs=$$(wc -l < $(BENCH_DIR)/pairs/list.txt); \
	passed=$$(grep -c '^pass' $(BENCH_DIR)/pairs/result.txt || true); \
	echo "bench-pairs: $$passed of $$pairs ordered pairs passed"; \
	test "$$passed" -eq "$$pairs"
