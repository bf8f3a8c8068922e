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

.PHONY: kit2-eco1-src kit2-eco1-synth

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
# Only the RTL patch and the sources that it patches make it stale.
$(KIT2_ECO1_NETLIST): eco/unscheduled_counter_rtl.patch $(RTL_FILES) $(SDC_FILES) $(KIT2_SYNTH_SCRIPT) \
    $(KIT2_PLATFORM)/setRC.tcl | $(KIT2_ECO1_DESIGN)
	rm -rf $(KIT2_ECO1_SYNTH_DIR)
	mkdir -p $(KIT2_ECO1_SYNTH_DIR)
	cd $(KIT2_ECO1_SRC) && PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) $(KIT2_ECO1_SYNTHESIZE) 2>&1 \
	    | tee $(abspath $(KIT2_ECO1_SYNTH_DIR))/synth.log
	python3 scripts/cell_counts.py $@ | tee $(KIT2_ECO1_SYNTH_DIR)/cell_counts.txt
	python3 scripts/count_banned.py --none $@ | tee $(KIT2_ECO1_SYNTH_DIR)/banned.txt

# The ECO on a copy of the routed database of the level on the updated kit
KIT2_ECO1_START := $(KIT2_ECO1_DIR)/start
KIT2_ECO1_PNR := $(KIT2_ECO1_DIR)/pnr
KIT2_ECO1_THREADS ?= 4
KIT2_ECO1_CORES ?= $(PNR_CORES)
KIT2_ECO1_PATCH_SCRIPTS := kit2_eco1/patch_cones.py kit2_eco1/patch_build.py kit2_eco1/logic_sim.py scripts/netlist_graph.py

.PHONY: kit2-eco1 kit2-eco1-patch kit2-eco1-gds kit2-eco1-except

# Check that the level's frozen table names exactly the start cells that the
# ECO changed and the new registers
kit2-eco1-except: $(KIT2_ECO1_PNR)/7_eco.def
	python3 kit2_eco1/check_except.py --changes $(KIT2_ECO1_PNR)/reports/7_eco_start_changes.txt \
	    --config $(KIT2_ECO1_CONFIG) --new $(KIT2_ECO1_PNR)/patch.json

kit2-eco1-patch: $(KIT2_ECO1_PNR)/patch.tcl
kit2-eco1: $(KIT2_ECO1_PNR)/7_eco.def
kit2-eco1-gds: $(KIT2_ECO1_PNR)/7_eco.gds

# Copy the start, so that a later run of the start level leaves it alone
$(KIT2_ECO1_START)/6_final.odb: $(KIT2_PNR)/6_final.def
	mkdir -p $(@D)
	cp $(KIT2_PNR)/6_final.odb $(KIT2_PNR)/6_final.def $(KIT2_PNR)/6_final.v $(KIT2_PNR)/scan_chains.txt $(@D)/

$(KIT2_ECO1_START)/6_final.def $(KIT2_ECO1_START)/6_final.v $(KIT2_ECO1_START)/scan_chains.txt: $(KIT2_ECO1_START)/6_final.odb ;

# Compare the start with the synthesis of the patched RTL and write the patch
# The patch's cells, nets and moved pins, and the chains with the new flops
$(KIT2_ECO1_PNR)/patch.tcl: $(KIT2_ECO1_PATCH_SCRIPTS) $(KIT2_ECO1_NETLIST) $(KIT2_ECO1_START)/6_final.def \
    $(KIT2_ECO1_START)/6_final.v $(KIT2_ECO1_START)/scan_chains.txt
	mkdir -p $(KIT2_ECO1_PNR)/logs
	python3 -B kit2_eco1/patch_cones.py --start $(KIT2_ECO1_START)/6_final.v --new $(KIT2_ECO1_NETLIST) \
	    --platform $(KIT2_PLATFORM) --def $(KIT2_ECO1_START)/6_final.def --chains $(KIT2_ECO1_START)/scan_chains.txt \
	    --out $(KIT2_ECO1_PNR)/patch.json --tcl $@ --chains-out $(KIT2_ECO1_PNR)/scan_chains.txt \
	    2>&1 | tee $(KIT2_ECO1_PNR)/logs/patch.log
	test "$$(tail -1 $(KIT2_ECO1_PNR)/logs/patch.log)" = "patch_build: wrote $(KIT2_ECO1_PNR)/scan_chains.txt"

$(KIT2_ECO1_PNR)/scan_chains.txt $(KIT2_ECO1_PNR)/patch.json: $(KIT2_ECO1_PNR)/patch.tcl ;

# Apply the patch, repair the new paths, route the touched nets and extract
# A failed check after the stage removes the DEF, so that make runs it again.
$(KIT2_ECO1_PNR)/7_eco.def: kit2_eco1/eco.tcl $(KIT2_SCRIPTS) eco/timing.tcl eco/extract.tcl \
    $(KIT2_ECO1_PNR)/patch.tcl $(KIT2_ECO1_START)/6_final.odb $(SDC_FILES)
	PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) ECO1_START=$(KIT2_ECO1_START)/6_final.odb ECO1_PATCH=$(KIT2_ECO1_PNR)/patch.tcl \
	    RESULTS=$(KIT2_ECO1_PNR) SDC=$(PNR_SDC) ECO1_THREADS=$(KIT2_ECO1_THREADS) OPENROAD=$(OPENROAD) \
	    taskset -c $(KIT2_ECO1_CORES) $(PNR) kit2_eco1/eco.tcl 2>&1 | tee $(KIT2_ECO1_PNR)/logs/7_eco.log
	test -f $(KIT2_ECO1_PNR)/reports/7_eco_summary.rpt || { rm -f $@; exit 1; }
	python3 scripts/count_banned.py --none $(KIT2_ECO1_PNR)/7_eco.v > $(KIT2_ECO1_PNR)/reports/7_eco_banned.rpt \
	    || { cat $(KIT2_ECO1_PNR)/reports/7_eco_banned.rpt; rm -f $@; exit 1; }
	tail -1 $(KIT2_ECO1_PNR)/reports/7_eco_banned.rpt

$(KIT2_ECO1_PNR)/7_eco.odb $(KIT2_ECO1_PNR)/7_eco.v $(KIT2_ECO1_PNR)/7_eco.spef: $(KIT2_ECO1_PNR)/7_eco.def ;

# Merge the cells' layouts, with the updated kit's cell abstracts
$(KIT2_ECO1_PNR)/7_eco.gds: flow/gds.py $(KIT2_ECO1_PNR)/7_eco.def
	$(KLAYOUT_PYTHON) flow/gds.py --def $(KIT2_ECO1_PNR)/7_eco.def --top malabor_gs \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT2_GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram.*' --out $@ --picture $(KIT2_ECO1_PNR)/7_eco.png 2>&1 | tee $(KIT2_ECO1_PNR)/logs/7_eco_gds.log

# Draw the routed layout without its signal wires and shrink it for the README
# The released drawing script reads 6_final.def from its folder, so the
# picture's folder holds a link of that name to the ECO's DEF.
.PHONY: kit2-eco1-routed-picture
KIT2_ECO1_PICTURE_DIR := $(KIT2_ECO1_DIR)/picture

kit2-eco1-routed-picture: runs/malabor_gs_kit2_eco1_routed.png

runs/malabor_gs_kit2_eco1_routed.png: flow/routed_picture.tcl $(KIT2_ECO1_PNR)/7_eco.def
	mkdir -p $(KIT2_ECO1_PICTURE_DIR)
	ln -sfn $(abspath $(KIT2_ECO1_PNR))/7_eco.def $(KIT2_ECO1_PICTURE_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) RESULTS=$(KIT2_ECO1_PICTURE_DIR) \
	    PICTURE=$(KIT2_ECO1_PICTURE_DIR)/routed.png $(OPENROAD) -exit -no_init flow/routed_picture.tcl 2>&1 \
	    | tee $(KIT2_ECO1_PICTURE_DIR)/routed.log
	$(CONVERT) $(KIT2_ECO1_PICTURE_DIR)/routed.png -resize 1200x -colors 32 -define png:exclude-chunk=date,time $@
