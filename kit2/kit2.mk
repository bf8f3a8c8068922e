# Level malabor_gs_kit2: the block implemented on the updated kit
# The level reads the updated kit through a platform folder of its own, in
# which the cell Liberty, cell abstracts and wire parasitics are the kit
# script's. Stages that this level does not change run the released
# scripts of flow/ unchanged, and the rest run this folder's scripts.

KIT2_DIR ?= build/kit2
KIT2_PLATFORM := $(KIT2_DIR)/platform
KIT2_SYNTH_DIR := $(KIT2_DIR)/synth
KIT2_NETLIST := $(KIT2_SYNTH_DIR)/malabor_gs.v
KIT2_PNR := $(KIT2_DIR)/pnr
KIT2_CONFIG := signoff/malabor_gs_kit2.toml
KIT2_SCRIPTS := kit2/settings.tcl flow/settings.tcl

KIT2_ENV = PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) NETLIST=$(KIT2_NETLIST) SDC=$(PNR_SDC) RESULTS=$(KIT2_PNR)

# Options of the level's sign-off run, such as --only or --out
KIT2_SIGNOFF_FLAGS ?=

.PHONY: kit2-platform kit2-synth kit2-floorplan kit2-place kit2-cts kit2-route kit2-final kit2-gds kit2-signoff \
    kit2-check-floorplan kit2-early

kit2-platform: $(KIT2_PLATFORM)/setRC.tcl
kit2-synth: $(KIT2_NETLIST)
kit2-floorplan: $(KIT2_PNR)/2_pdn.odb
kit2-place: $(KIT2_PNR)/3_place.odb
kit2-cts: $(KIT2_PNR)/4_cts.odb
kit2-route: $(KIT2_PNR)/5_route.odb
kit2-final: $(KIT2_PNR)/6_final.def
kit2-gds: $(KIT2_PNR)/6_final.gds

# The updated kit as a platform folder
$(KIT2_PLATFORM)/setRC.tcl: kit2/platform.sh $(KIT_UPDATE_DIR)/banned_cells.txt
	kit2/platform.sh $(PLATFORM_DIR) $(KIT_UPDATE_DIR) $(KIT2_PLATFORM)

# Synthesis on the updated kit's Liberty, then the banned-cell count, which must read none
$(KIT2_NETLIST): $(RTL_FILES) $(SDC_FILES) $(KIT2_SYNTH_SCRIPT) $(KIT2_PLATFORM)/setRC.tcl
	rm -rf $(KIT2_SYNTH_DIR)
	mkdir -p $(KIT2_SYNTH_DIR)
	PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) $(KIT2_SYNTHESIZE) 2>&1 | tee $(KIT2_SYNTH_DIR)/synth.log
	python3 scripts/cell_counts.py $@ | tee $(KIT2_SYNTH_DIR)/cell_counts.txt
	python3 scripts/count_banned.py --none $@ | tee $(KIT2_SYNTH_DIR)/banned.txt

$(KIT2_PNR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_swap.tcl $(KIT2_SCRIPTS) $(KIT2_NETLIST)
	mkdir -p $(KIT2_PNR)/logs
	$(KIT2_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(KIT2_PNR)/logs/1_floorplan.log

$(KIT2_PNR)/2_pdn.odb: flow/pdn.tcl $(KIT2_SCRIPTS) $(KIT2_PNR)/1_floorplan.odb
	$(KIT2_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(KIT2_PNR)/logs/2_pdn.log

$(KIT2_PNR)/3_place.odb: kit2/place.tcl $(KIT2_SCRIPTS) $(KIT2_PNR)/2_pdn.odb $(SDC_FILES)
	$(KIT2_ENV) $(PNR) kit2/place.tcl 2>&1 | tee $(KIT2_PNR)/logs/3_place.log

$(KIT2_PNR)/3_place.def $(KIT2_PNR)/3_place.v: $(KIT2_PNR)/3_place.odb ;

$(KIT2_PNR)/4_cts.odb: kit2/cts.tcl flow/scan_stitch.tcl $(KIT2_SCRIPTS) $(KIT2_PNR)/3_place.odb $(SDC_FILES)
	$(KIT2_ENV) $(PINNED) $(PNR) kit2/cts.tcl 2>&1 | tee $(KIT2_PNR)/logs/4_cts.log

$(KIT2_PNR)/scan_chains.txt: $(KIT2_PNR)/4_cts.odb ;

$(KIT2_PNR)/5_route.odb: kit2/route.tcl $(KIT2_SCRIPTS) $(KIT2_PNR)/4_cts.odb
	$(KIT2_ENV) $(PINNED) $(PNR) kit2/route.tcl 2>&1 | tee $(KIT2_PNR)/logs/5_route.log

# The final database, timed on wires that OpenROAD extracts, as sign-off does
$(KIT2_PNR)/6_final.def: kit2/finish.tcl eco/timing.tcl eco/extract.tcl $(KIT2_SCRIPTS) $(KIT2_PNR)/5_route.odb
	$(KIT2_ENV) OPENROAD=$(OPENROAD) $(PINNED) $(PNR) kit2/finish.tcl 2>&1 | tee $(KIT2_PNR)/logs/6_finish.log

$(KIT2_PNR)/6_final.odb $(KIT2_PNR)/6_final.v $(KIT2_PNR)/6_final.spef: $(KIT2_PNR)/6_final.def ;

# Merge the cells' layouts, with the updated kit's cell abstracts
# The LEF paths are absolute, because the merge reads them from the DEF's folder.
KIT2_GDS_LEFS = $(abspath $(addprefix $(KIT2_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
    $(foreach vt,L SL R,asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef))

$(KIT2_PNR)/6_final.gds: flow/gds.py $(KIT2_PNR)/6_final.def
	$(KLAYOUT_PYTHON) flow/gds.py --def $(KIT2_PNR)/6_final.def --top malabor_gs \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT2_GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram.*' --out $@ --picture $(KIT2_PNR)/6_final.png 2>&1 | tee $(KIT2_PNR)/logs/6_gds.log

# The floorplan and scan check on the level's placement
kit2-check-floorplan: $(KIT2_PNR)/3_place.odb
	PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) python3 scripts/check_floorplan.py --def $(KIT2_PNR)/3_place.def --settings kit2/settings.tcl

# Constraints and taps before routing
kit2-early: $(KIT2_PNR)/3_place.def
	$(SIGNOFF) run -j 4 $(KIT2_CONFIG) -D kit2_dir=$(KIT2_DIR) -D kit_dir=$(KIT_UPDATE_DIR) --early $(KIT2_PNR)/3_place.def

# Sign-off of the level
kit2-signoff: $(KIT2_PNR)/6_final.gds
	$(SIGNOFF) run -j 4 $(KIT2_CONFIG) -D kit2_dir=$(KIT2_DIR) -D kit_dir=$(KIT_UPDATE_DIR) $(KIT2_SIGNOFF_FLAGS)

# Draw the routed layout without its signal wires and shrink it for the README
.PHONY: kit2-routed-picture
KIT2_PICTURE ?= $(KIT2_PNR)/6_final_routed.png

kit2-routed-picture: runs/malabor_gs_kit2_routed.png

runs/malabor_gs_kit2_routed.png: flow/routed_picture.tcl $(KIT2_PNR)/6_final.def
	mkdir -p $(dir $(KIT2_PICTURE))
	QT_QPA_PLATFORM=offscreen $(KIT2_ENV) PICTURE=$(KIT2_PICTURE) $(OPENROAD) -exit -no_init flow/routed_picture.tcl 2>&1 | tee $(basename $(KIT2_PICTURE)).log
	$(CONVERT) $(KIT2_PICTURE) -resize 1200x -colors 32 -define png:exclude-chunk=date,time $@
