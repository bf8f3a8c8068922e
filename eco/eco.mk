# Kit update ECO

ECO_DIR ?= build/eco
KIT_UPDATE_DIR ?= build/kit_update
ECO_CONFIG := signoff/malabor_gs_eco.toml

.PHONY: eco eco-gds eco-signoff

eco: $(ECO_DIR)/7_eco.odb

eco-gds: $(ECO_DIR)/7_eco.gds

# Copy the frozen database, so that a later layout run leaves the ECO's start alone
$(ECO_DIR)/6_final.odb: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v
	mkdir -p $(ECO_DIR)/logs
	cp $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(ECO_DIR)/
	cp $(PNR_DIR)/6_final.odb $@

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb ;

# Take the update on the copy, then fail on any banned instance left
$(ECO_DIR)/7_eco.odb: eco/kit_update.tcl flow/settings.tcl $(ECO_DIR)/6_final.odb $(KIT_UPDATE_DIR)/banned_cells.txt $(PNR_SDC)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ECO_START=$(ECO_DIR)/6_final.odb KIT_UPDATE=$(KIT_UPDATE_DIR) RESULTS=$(ECO_DIR) SDC=$(PNR_SDC) \
	    $(PNR) eco/kit_update.tcl 2>&1 | tee $(ECO_DIR)/logs/7_eco.log
	python3 scripts/count_banned.py --none $(ECO_DIR)/7_eco.v | tee $(ECO_DIR)/reports/7_eco_banned.rpt

$(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v: $(ECO_DIR)/7_eco.odb ;

# Merge the cells' layouts, with the updated kit's cell abstracts
# The LEF paths are absolute, because the merge reads them from the DEF's folder.
ECO_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(abspath $(foreach vt,L SL R,$(KIT_UPDATE_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)) \
    $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef)

$(ECO_DIR)/7_eco.gds: flow/gds.py $(ECO_DIR)/7_eco.def
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_DIR)/7_eco.def --top malabor_gs \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram.*' --out $@ --picture $(ECO_DIR)/7_eco.png 2>&1 | tee $(ECO_DIR)/logs/7_eco_gds.log

$(ECO_DIR)/7_eco.png: $(ECO_DIR)/7_eco.gds ;

# Sign-off of the ECO database against the same limits
eco-signoff: $(ECO_DIR)/7_eco.gds
	$(SIGNOFF) run -j 4 $(ECO_CONFIG)
