# Kit update ECO

ECO_DIR ?= build/eco
KIT_UPDATE_DIR ?= build/kit_update
ECO_CONFIG := signoff/malabor_gs_eco.toml

# Threads of the ECO's sessions, and the cores to pin them to if given
ECO_THREADS ?= 4
ECO_CORES ?=
ECO_PINNED = $(if $(ECO_CORES),taskset -c $(ECO_CORES))
ECO_ENV = ECO_START=$(ECO_DIR)/6_final.odb KIT_UPDATE=$(KIT_UPDATE_DIR) RESULTS=$(ECO_DIR) SDC=$(PNR_SDC) \
    ECO_THREADS=$(ECO_THREADS) OPENROAD=$(OPENROAD)
ECO_SCRIPTS = eco/timing.tcl eco/extract.tcl flow/settings.tcl

# Options of the ECO's sign-off run, such as --only or --out
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco eco-gds eco-signoff

eco: $(ECO_DIR)/reports/6_frozen_scaled.rpt $(ECO_DIR)/reports/7_eco_changes.rpt

eco-gds: $(ECO_DIR)/7_eco.gds

# Copy the frozen database, so that a later layout run leaves the ECO's start alone
$(ECO_DIR)/6_final.odb: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v
	mkdir -p $(ECO_DIR)/logs
	cp $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(ECO_DIR)/
	cp $(PNR_DIR)/6_final.odb $@

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb ;

# Time the frozen layout on the kit's wires and on the scaled ones
$(ECO_DIR)/reports/6_frozen_scaled.rpt: eco/frozen_timing.tcl $(ECO_SCRIPTS) $(ECO_DIR)/6_final.odb $(KIT_UPDATE_DIR)/banned_cells.txt $(PNR_SDC)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(ECO_PINNED) $(PNR) eco/frozen_timing.tcl 2>&1 | tee $(ECO_DIR)/logs/6_frozen_timing.log

# Take the update on the copy, then fail on any banned instance left
$(ECO_DIR)/7_eco.odb: eco/kit_update.tcl $(ECO_SCRIPTS) $(ECO_DIR)/6_final.odb $(KIT_UPDATE_DIR)/banned_cells.txt $(PNR_SDC)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(ECO_PINNED) $(PNR) eco/kit_update.tcl 2>&1 | tee $(ECO_DIR)/logs/7_eco.log
	python3 scripts/count_banned.py --none $(ECO_DIR)/7_eco.v | tee $(ECO_DIR)/reports/7_eco_banned.rpt

$(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v: $(ECO_DIR)/7_eco.odb ;

# Count the changes beyond the swaps, which must stay under 5% of the frozen instances
# The moved cells go to sign-off's frozen check as a list of exceptions,
# which the script writes only when the count passes.
ECO_CHANGES = python3 scripts/eco_changes.py --frozen $(ECO_DIR)/6_final.def --eco $(ECO_DIR)/7_eco.def \
    --twins $(KIT_UPDATE_DIR)/banned_cells.txt --moved $(ECO_DIR)/reports/7_eco_moved_cells.txt \
    --except-file $(ECO_DIR)/reports/7_eco_frozen_except.toml

$(ECO_DIR)/reports/7_eco_changes.rpt: scripts/eco_changes.py $(ECO_DIR)/7_eco.def $(ECO_DIR)/6_final.def
	$(ECO_CHANGES) | tee $@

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

# Sign-off of the ECO database against the same limits, and the change count
# Both run even when the other fails, so that one run shows every miss.
eco-signoff: $(ECO_DIR)/7_eco.gds
	status=0; \
	$(ECO_CHANGES) || status=1; \
	$(SIGNOFF) run -j 4 $(ECO_CONFIG) -D eco_dir=$(ECO_DIR) -D kit_dir=$(KIT_UPDATE_DIR) $(ECO_SIGNOFF_FLAGS) || status=1; \
	exit $$status
