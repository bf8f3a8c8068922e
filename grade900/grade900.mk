# Level malabor_gs_900: the block's function with clk at 900 MHz
# The grade is implemented anew on the updated kit, from synthesis on. It
# reads the kit through the platform folder of the updated kit's level, the
# sources through a copy with the grade's constraints, and runs the stage
# scripts of flow/ and kit2/ where they serve unchanged.

G900_DIR ?= build/grade900
G900_SRC := $(G900_DIR)/src
# The grade's own patches, in name order
G900_RTL_PATCHES := $(sort $(wildcard grade900/*_rtl.patch))
G900_PATCHES := $(G900_RTL_PATCHES)
G900_DESIGN := $(G900_SRC)/design.json
G900_SDC := grade900/malabor_gs_900_func.sdc
G900_SHIFT_SDC := grade900/malabor_gs_900_shift.sdc
G900_SYNTH_DIR := $(G900_DIR)/synth
G900_NETLIST := $(G900_SYNTH_DIR)/malabor_gs.v
G900_PNR := $(G900_DIR)/pnr
G900_CONFIG := signoff/malabor_gs_900.toml
G900_SCRIPTS := grade900/settings.tcl kit2/settings.tcl flow/settings.tcl

# Stage scripts
G900_PLACE_SCRIPT ?= kit2/place.tcl
G900_CTS_SCRIPT ?= kit2/cts.tcl
G900_ROUTE_SCRIPT ?= kit2/route.tcl
G900_FINISH_SCRIPT ?= kit2/finish.tcl

# kit2/settings.tcl reads the file that KIT2_TRIAL names after its own
# settings, which is how the released stage scripts take the grade's.
G900_ENV = PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) NETLIST=$(G900_NETLIST) SDC=$(G900_SDC) RESULTS=$(G900_PNR) \
    KIT2_TRIAL=grade900/settings.tcl

# Options of the level's sign-off run, such as --only or --out
G900_SIGNOFF_FLAGS ?=
G900_SIGNOFF = $(SIGNOFF) run -j 4 $(G900_CONFIG) -D g900_dir=$(G900_DIR) -D kit_dir=$(KIT_UPDATE_DIR)

.PHONY: g900-src g900-synth g900-floorplan g900-place g900-cts g900-route g900-final g900-gds \
    g900-check-floorplan g900-early g900-function g900-signoff

g900-src: $(G900_DESIGN)
g900-synth: $(G900_NETLIST)
g900-floorplan: $(G900_PNR)/2_pdn.odb
g900-place: $(G900_PNR)/3_place.odb
g900-cts: $(G900_PNR)/4_cts.odb
g900-route: $(G900_PNR)/5_route.odb
g900-final: $(G900_PNR)/6_final.def
g900-gds: $(G900_PNR)/6_final.gds

# The patched copy, with the grade's functional constraints in place of the
# released ones, so that synthesis reads them where it runs
# Each patch must apply whole; a rejected hunk stops make.
$(G900_DESIGN): $(G900_PATCHES) kit2_eco1/design_json.py grade900/design_json.py design.json $(RTL_FILES) \
    $(wildcard tb/*.sv tb/*.svh model/*.sv tb/macros/*.v tb/cells/*.v) $(SDC_FILES) $(G900_SDC)
	rm -rf $(G900_SRC)
	mkdir -p $(G900_SRC)
	cp -r rtl tb model constraints $(G900_SRC)/
	cp design.json $(G900_SRC)/design.json.in
	for patch in $(G900_PATCHES); do \
	    echo "g900-src: applying $$patch"; \
	    sed 's|^\([-+][-+][-+] [ab]\)/design.json$$|\1/design.json.in|' $$patch \
	        | patch -p1 --no-backup-if-mismatch -d $(G900_SRC) || exit 1; \
	done
	cp $(G900_SDC) $(G900_SRC)/constraints/malabor_gs_func.sdc
	python3 kit2_eco1/design_json.py --design $(G900_SRC)/design.json.in --prefix $(G900_SRC) --out $(G900_SRC)/design.moved.json
	python3 grade900/design_json.py --design $(G900_SRC)/design.moved.json --clock clk=1.1111 --clock axi_clk=2.2222 \
	    --sdc $(G900_SDC) --config grade900/settings.tcl --out $@

# Synthesis of the copy on the updated kit, run inside the copy
$(G900_NETLIST): $(G900_RTL_PATCHES) $(RTL_FILES) $(G900_SDC) $(SDC_FILES) $(G900_SYNTH_SCRIPT) \
    $(KIT2_PLATFORM)/setRC.tcl | $(G900_DESIGN)
	rm -rf $(G900_SYNTH_DIR)
	mkdir -p $(G900_SYNTH_DIR)
	cd $(G900_SRC) && PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) $(G900_SYNTHESIZE) 2>&1 \
	    | tee $(abspath $(G900_SYNTH_DIR))/synth.log
	python3 scripts/cell_counts.py $@ | tee $(G900_SYNTH_DIR)/cell_counts.txt
	python3 scripts/count_banned.py --none $@ | tee $(G900_SYNTH_DIR)/banned.txt

# Floorplan and power grid: the released scripts and outline
$(G900_PNR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_swap.tcl $(G900_SCRIPTS) $(G900_NETLIST)
	mkdir -p $(G900_PNR)/logs
	$(G900_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(G900_PNR)/logs/1_floorplan.log

$(G900_PNR)/2_pdn.odb: flow/pdn.tcl $(G900_SCRIPTS) $(G900_PNR)/1_floorplan.odb
	$(G900_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(G900_PNR)/logs/2_pdn.log

$(G900_PNR)/3_place.odb: $(G900_PLACE_SCRIPT) kit2/scan_enable.tcl $(G900_SCRIPTS) $(G900_PNR)/2_pdn.odb $(G900_SDC) $(SDC_FILES)
	$(G900_ENV) $(PNR) $(G900_PLACE_SCRIPT) 2>&1 | tee $(G900_PNR)/logs/3_place.log

$(G900_PNR)/3_place.def $(G900_PNR)/3_place.v: $(G900_PNR)/3_place.odb ;

$(G900_PNR)/4_cts.odb: $(G900_CTS_SCRIPT) flow/scan_stitch.tcl $(G900_SCRIPTS) $(G900_PNR)/3_place.odb $(G900_SDC) $(SDC_FILES)
	$(G900_ENV) $(PINNED) $(PNR) $(G900_CTS_SCRIPT) 2>&1 | tee $(G900_PNR)/logs/4_cts.log

$(G900_PNR)/scan_chains.txt: $(G900_PNR)/4_cts.odb ;

$(G900_PNR)/5_route.odb: $(G900_ROUTE_SCRIPT) $(G900_SCRIPTS) $(G900_PNR)/4_cts.odb
	$(G900_ENV) $(PINNED) $(PNR) $(G900_ROUTE_SCRIPT) 2>&1 | tee $(G900_PNR)/logs/5_route.log

# The final database, timed on wires that OpenROAD extracts, as sign-off does
$(G900_PNR)/6_final.def: $(G900_FINISH_SCRIPT) eco/timing.tcl eco/extract.tcl $(G900_SCRIPTS) $(G900_PNR)/5_route.odb
	$(G900_ENV) OPENROAD=$(OPENROAD) $(PINNED) $(PNR) $(G900_FINISH_SCRIPT) 2>&1 | tee $(G900_PNR)/logs/6_finish.log

$(G900_PNR)/6_final.odb $(G900_PNR)/6_final.v $(G900_PNR)/6_final.spef: $(G900_PNR)/6_final.def ;

# Merge the cells' layouts, with the updated kit's cell abstracts
$(G900_PNR)/6_final.gds: flow/gds.py $(G900_PNR)/6_final.def
	$(KLAYOUT_PYTHON) flow/gds.py --def $(G900_PNR)/6_final.def --top malabor_gs \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT2_GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram.*' --out $@ --picture $(G900_PNR)/6_final.png 2>&1 | tee $(G900_PNR)/logs/6_gds.log

# The floorplan and scan check on the grade's placement
# The placed design, taps included, may take at most 52.0% of the core.
G900_CHECK_DEF ?= $(G900_PNR)/3_place.def

g900-check-floorplan: $(G900_CHECK_DEF)
	PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) python3 scripts/check_floorplan.py --def $(G900_CHECK_DEF) \
	    --settings kit2/settings.tcl --max-utilization 52.0

# Constraints and taps before routing, on the placement
G900_EARLY_OUT ?= build/signoff/malabor_gs_900.early

g900-early: $(G900_PNR)/3_place.def | $(G900_DESIGN)
	$(G900_SIGNOFF) --early $(G900_PNR)/3_place.def --out $(G900_EARLY_OUT)

# Lock, design and bench checks on the grade's sources, with the bench at
# the grade's period
G900_FUNCTION_OUT ?= build/signoff/malabor_gs_900.function

g900-function: $(G900_DESIGN)
	$(G900_SIGNOFF) --only lock,design,bench --out $(G900_FUNCTION_OUT)

# Sign-off of the grade
g900-signoff: $(G900_DESIGN) $(G900_NETLIST) $(G900_PNR)/6_final.gds
	$(G900_SIGNOFF) $(G900_SIGNOFF_FLAGS)

# Equivalence of the grade's placed netlist with its patched sources
# The scan outputs leave both sides, since the chains are stitched only
# once the clock tree is built.
G900_EQ_NETLIST ?= $(G900_PNR)/3_place.v

.PHONY: g900-equivalence

g900-equivalence: $(G900_EQ_NETLIST) | $(G900_DESIGN)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G900_EQ_NETLIST) EQ_REMOVE_PORTS=scan_out \
	    EQ_HINTS=$(G900_SYNTH_DIR)/stages RTL_FILES="$$(ls $(G900_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# Own checks on the grade's layout
# The chains are the grade's own, clock-path slew is judged under the copy's
# constraints, which hold the grade's clocks, and the re-rank under the
# grade's functional constraints.
G900_CHECKS_DIR = $(if $(filter command line,$(origin CHECKS_DIR)),$(CHECKS_DIR),build/checks_g900)

.PHONY: g900-checks

g900-checks: | $(G900_DESIGN)
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(G900_CHECKS_DIR) CHECKS_NETLIST=$(G900_PNR)/6_final.v \
	    CHECKS_DEF=$(G900_PNR)/6_final.def CHECKS_SPEF=$(G900_PNR)/6_final.spef CHECKS_CHAINS=$(G900_PNR)/scan_chains.txt \
	    CHECKS_SDC_DIR=$(G900_SRC)/constraints PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) \
	    FIGURES_FLAGS="--no-banned --settings kit2/settings.tcl --installed-platform $(PLATFORM_DIR) --func-sdc $(G900_SDC)"

# Draw the routed layout without its signal wires and shrink it for the README
.PHONY: g900-routed-picture
G900_PICTURE ?= $(G900_PNR)/6_final_routed.png

g900-routed-picture: runs/malabor_gs_900_routed.png

runs/malabor_gs_900_routed.png: flow/routed_picture.tcl $(G900_PNR)/6_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) RESULTS=$(G900_PNR) PICTURE=$(G900_PICTURE) \
	    $(OPENROAD) -exit -no_init flow/routed_picture.tcl 2>&1 | tee $(basename $(G900_PICTURE)).log
	$(CONVERT) $(G900_PICTURE) -resize 1200x -colors 32 -define png:exclude-chunk=date,time $@
