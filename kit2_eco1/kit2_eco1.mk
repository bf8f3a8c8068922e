# Level malabor_gs_kit2_eco1: the unscheduled-flag counter as a functional
# ECO on the routed database of malabor_gs_kit2
# rtl/, tb/ and model/ stay as released. make applies the level's patches to
# a copy of them and of design.json in the level's build folder, and the
# level's synthesis, bench and sign-off read that copy.

KIT2_ECO1_DIR ?= build/kit2_eco1
KIT2_ECO1_SRC := $(KIT2_ECO1_DIR)/src
KIT2_ECO1_PATCHES := eco/unscheduled_counter_rtl.patch $(wildcard eco/unscheduled_counter_bench.patch)
KIT2_ECO1_DESIGN := $(KIT2_ECO1_SRC)/design.json
KIT2_ECO1_SYNTH_DIR := $(KIT2_ECO1_DIR)/synth
KIT2_ECO1_NETLIST := $(KIT2_ECO1_SYNTH_DIR)/malabor_gs.v
KIT2_ECO1_CONFIG := signoff/malabor_gs_kit2_eco1.toml

# Options of the level's sign-off run, such as --only or --out
KIT2_ECO1_SIGNOFF_FLAGS ?=
KIT2_ECO1_SIGNOFF = $(SIGNOFF) run -j 4 $(KIT2_ECO1_CONFIG) -D kit2_dir=$(KIT2_DIR) -D kit_dir=$(KIT_UPDATE_DIR) \
    -D eco1_dir=$(KIT2_ECO1_DIR)

.PHONY: kit2-eco1-src kit2-eco1-synth kit2-eco1-bench kit2-eco1-early-function

kit2-eco1-src: $(KIT2_ECO1_DESIGN)
kit2-eco1-synth: $(KIT2_ECO1_NETLIST)

# The patched copy
# Each patch must apply whole; a rejected hunk stops make.
$(KIT2_ECO1_DESIGN): $(KIT2_ECO1_PATCHES) kit2_eco1/design_json.py design.json $(RTL_FILES) \
    $(wildcard tb/*.sv tb/*.svh model/*.sv tb/macros/*.v tb/cells/*.v) $(SDC_FILES)
	rm -rf $(KIT2_ECO1_SRC)
	mkdir -p $(KIT2_ECO1_SRC)
	cp -r rtl tb model constraints $(KIT2_ECO1_SRC)/
	cp design.json $(KIT2_ECO1_SRC)/design.released.json
	cp design.json $(KIT2_ECO1_SRC)/design.json.in
	for patch in $(KIT2_ECO1_PATCHES); do \
	    echo "kit2-eco1-src: applying $$patch"; \
	    sed 's|^\([-+][-+][-+] [ab]\)/design.json$$|\1/design.json.in|' $$patch \
	        | patch -p1 --no-backup-if-mismatch -d $(KIT2_ECO1_SRC) || exit 1; \
	done
	python3 kit2_eco1/design_json.py --design $(KIT2_ECO1_SRC)/design.json.in --prefix $(KIT2_ECO1_SRC) --out $@

# Synthesis of the patched RTL on the updated kit, run inside the copy
# since the script reads rtl/ and constraints/ where it runs
$(KIT2_ECO1_NETLIST): $(KIT2_ECO1_DESIGN) $(KIT2_SYNTH_SCRIPT) $(KIT2_PLATFORM)/setRC.tcl
	rm -rf $(KIT2_ECO1_SYNTH_DIR)
	mkdir -p $(KIT2_ECO1_SYNTH_DIR)
	cd $(KIT2_ECO1_SRC) && PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) $(KIT2_ECO1_SYNTHESIZE) 2>&1 \
	    | tee $(abspath $(KIT2_ECO1_SYNTH_DIR))/synth.log
	python3 scripts/cell_counts.py $@ | tee $(KIT2_ECO1_SYNTH_DIR)/cell_counts.txt
	python3 scripts/count_banned.py --none $@ | tee $(KIT2_ECO1_SYNTH_DIR)/banned.txt
