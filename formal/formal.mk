# Formal proofs

FORMAL_DIR ?= build/formal
SBY ?= sby

KEY_HIGH_DIR := $(FORMAL_DIR)/key_high
KEY_HIGH_RTL := rtl/flow_state.v rtl/grant_unit.v rtl/grant_buffer.v rtl/bank_port.v \
    rtl/receive_update.v rtl/class_of_key.v rtl/sram_256x128.v
KEY_HIGH_FILES := formal/key_high_flow.sv formal/key_high_grant.sv formal/fakeram_256x128.v

# The mutant holds key_high_open in flow_state at 1
KEY_HIGH_LINE := assign key_high_open = key_high != 24'd0;
KEY_HIGH_MUTATION := assign key_high_open = 1'b1;

.PHONY: proof-key-high

# Prove that the mutant's flow state and grant unit answer the rest of the block as the design's do
proof-key-high: $(KEY_HIGH_RTL) $(KEY_HIGH_FILES) formal/key_high.sby
	rm -rf $(KEY_HIGH_DIR)
	mkdir -p $(KEY_HIGH_DIR)/source
	cp $(KEY_HIGH_RTL) $(KEY_HIGH_FILES) $(KEY_HIGH_DIR)/source/
	cp formal/key_high.sby $(KEY_HIGH_DIR)/
	@echo "proof-key-high: making the mutant"
	test "$$(grep -cF "$(KEY_HIGH_LINE)" rtl/flow_state.v)" -eq 1
	sed -e 's/^module flow_state /module flow_state_key_high /' \
	    -e "s/$(KEY_HIGH_LINE)/$(KEY_HIGH_MUTATION)/" \
	    rtl/flow_state.v > $(KEY_HIGH_DIR)/source/flow_state_key_high.v
	test "$$(diff rtl/flow_state.v $(KEY_HIGH_DIR)/source/flow_state_key_high.v | grep -c '^>')" -eq 2
	@echo "proof-key-high: proving the flow-state side and the grant side"
	@# The prover parses make's flags, and fails on a quote in a variable given to make
	cd $(KEY_HIGH_DIR) && env -u MAKEFLAGS -u MFLAGS $(SBY) -f key_high.sby > sby.log 2>&1 || { grep -E 'summary|DONE' sby.log | tail -20; exit 1; }
	grep -E 'DONE|successful' $(KEY_HIGH_DIR)/sby.log
	grep -q '^PASS' $(KEY_HIGH_DIR)/key_high_flow/status
	grep -q '^PASS' $(KEY_HIGH_DIR)/key_high_grant/status
	@echo "proof-key-high: passed"
