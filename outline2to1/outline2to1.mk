# Level malabor_gs_900_2to1: the 900 MHz grade in a 2:1 outline
# The derivative places the grade's synthesized netlist, under the grade's
# constraints, on a floorplan of its own. Its floorplan script is its own,
# and the released power grid script and the updated kit's stage scripts
# run under the grade's settings and then this level's.

O21_DIR ?= build/outline2to1
O21_PNR := $(O21_DIR)/pnr
O21_CONFIG := signoff/malabor_gs_900_2to1.toml
O21_SCRIPTS := outline2to1/settings.tcl grade900/settings.tcl kit2/settings.tcl flow/settings.tcl

# Stage scripts
O21_FLOORPLAN_SCRIPT ?= outline2to1/floorplan.tcl
O21_PLACE_SCRIPT ?= kit2/place.tcl
O21_CTS_SCRIPT ?= kit2/cts.tcl
O21_ROUTE_SCRIPT ?= kit2/route.tcl
O21_FINISH_SCRIPT ?= kit2/finish.tcl

# The updated kit's stage scripts read the grade's settings through
# KIT2_TRIAL, and the grade's settings read this level's through G900_TRIAL.
# O21_TRIAL names the settings of a trial run.
O21_TRIAL ?=
O21_ENV = PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) NETLIST=$(G900_NETLIST) SDC=$(G900_SDC) RESULTS=$(O21_PNR) \
    KIT2_TRIAL=grade900/settings.tcl G900_TRIAL=outline2to1/settings.tcl O21_TRIAL=$(O21_TRIAL)

# Options of the level's sign-off run, such as --only or --out
O21_SIGNOFF_FLAGS ?=
O21_SIGNOFF = $(SIGNOFF) run -j 4 $(O21_CONFIG) -D o21_dir=$(O21_DIR) -D g900_dir=$(G900_DIR) -D kit_dir=$(KIT_UPDATE_DIR)

.PHONY: o21-floorplan o21-place o21-place-report o21-cts o21-route o21-final o21-gds \
    o21-check-floorplan o21-early o21-signoff o21-equivalence o21-checks

o21-floorplan: $(O21_PNR)/2_pdn.odb
o21-place: $(O21_PNR)/3_place.odb

o21-cts: $(O21_PNR)/4_cts.odb
o21-route: $(O21_PNR)/5_route.odb
o21-final: $(O21_PNR)/6_final.def
o21-gds: $(O21_PNR)/6_final.gds

# Floorplan and power grid
$(O21_PNR)/1_floorplan.odb: $(O21_FLOORPLAN_SCRIPT) flow/scan_swap.tcl $(O21_SCRIPTS) $(G900_NETLIST)
	mkdir -p $(O21_PNR)/logs
	$(O21_ENV) $(PNR) $(O21_FLOORPLAN_SCRIPT) 2>&1 | tee $(O21_PNR)/logs/1_floorplan.log

$(O21_PNR)/regions.txt: $(O21_PNR)/1_floorplan.odb ;

$(O21_PNR)/2_pdn.odb: flow/pdn.tcl flow/settings.tcl $(O21_PNR)/1_floorplan.odb
	$(O21_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(O21_PNR)/logs/2_pdn.log

# Placement, scan enable tree and electrical repair
$(O21_PNR)/3_place.odb: $(O21_PLACE_SCRIPT) kit2/scan_enable.tcl $(O21_SCRIPTS) $(O21_PNR)/2_pdn.odb $(G900_SDC) $(SDC_FILES)
	$(O21_ENV) $(PNR) $(O21_PLACE_SCRIPT) 2>&1 | tee $(O21_PNR)/logs/3_place.log

$(O21_PNR)/3_place.def $(O21_PNR)/3_place.v: $(O21_PNR)/3_place.odb ;

# Clock trees and scan chains
$(O21_PNR)/4_cts.odb: $(O21_CTS_SCRIPT) flow/scan_stitch.tcl $(O21_SCRIPTS) $(O21_PNR)/3_place.odb $(G900_SDC) $(SDC_FILES)
	$(O21_ENV) $(PINNED) $(PNR) $(O21_CTS_SCRIPT) 2>&1 | tee $(O21_PNR)/logs/4_cts.log

$(O21_PNR)/scan_chains.txt: $(O21_PNR)/4_cts.odb ;

$(O21_PNR)/5_route.odb: $(O21_ROUTE_SCRIPT) $(O21_SCRIPTS) $(O21_PNR)/4_cts.odb
	$(O21_ENV) $(PINNED) $(PNR) $(O21_ROUTE_SCRIPT) 2>&1 | tee $(O21_PNR)/logs/5_route.log

# The final database, timed on wires that OpenROAD extracts, as sign-off does
$(O21_PNR)/6_final.def: $(O21_FINISH_SCRIPT) eco/timing.tcl eco/extract.tcl $(O21_SCRIPTS) $(O21_PNR)/5_route.odb
	$(O21_ENV) OPENROAD=$(OPENROAD) $(PINNED) $(PNR) $(O21_FINISH_SCRIPT) 2>&1 | tee $(O21_PNR)/logs/6_finish.log

$(O21_PNR)/6_final.odb $(O21_PNR)/6_final.v $(O21_PNR)/6_final.spef: $(O21_PNR)/6_final.def ;

# Merge the cells' layouts, with the updated kit's cell abstracts
$(O21_PNR)/6_final.gds: flow/gds.py $(O21_PNR)/6_final.def
	$(KLAYOUT_PYTHON) flow/gds.py --def $(O21_PNR)/6_final.def --top malabor_gs \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT2_GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram.*' --out $@ --picture $(O21_PNR)/6_final.png 2>&1 | tee $(O21_PNR)/logs/6_gds.log

# Constraints and taps before routing, on the placement
O21_EARLY_OUT ?= build/signoff/malabor_gs_900_2to1.early

o21-early: $(O21_PNR)/3_place.def | $(G900_DESIGN)
	$(O21_SIGNOFF) --early $(O21_PNR)/3_place.def --out $(O21_EARLY_OUT)

# Sign-off of the derivative
o21-signoff: $(G900_DESIGN) $(G900_NETLIST) $(O21_PNR)/6_final.gds
	$(O21_SIGNOFF) $(O21_SIGNOFF_FLAGS)

# Equivalence of the derivative's placed netlist with the grade's patched
# sources
# The scan outputs leave both sides, since the chains are stitched only
# once the clock tree is built.
O21_EQ_NETLIST ?= $(O21_PNR)/3_place.v

o21-equivalence: $(O21_EQ_NETLIST) | $(G900_DESIGN)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(O21_EQ_NETLIST) EQ_REMOVE_PORTS=scan_out \
	    EQ_HINTS=$(G900_SYNTH_DIR)/stages RTL_FILES="$$(ls $(G900_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# Own checks on the derivative's layout, as on the grade's
# The floorplan rules in the figures are the derivative's, read through the
# grade's and the derivative's settings files.
O21_CHECKS_DIR = $(if $(filter command line,$(origin CHECKS_DIR)),$(CHECKS_DIR),build/checks_o21)

o21-checks: | $(G900_DESIGN)
	KIT2_TRIAL=grade900/settings.tcl G900_TRIAL=outline2to1/settings.tcl O21_TRIAL=$(O21_TRIAL) \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(O21_CHECKS_DIR) CHECKS_NETLIST=$(O21_PNR)/6_final.v \
	    CHECKS_DEF=$(O21_PNR)/6_final.def CHECKS_SPEF=$(O21_PNR)/6_final.spef CHECKS_CHAINS=$(O21_PNR)/scan_chains.txt \
	    CHECKS_SDC_DIR=$(G900_SRC)/constraints PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) \
	    FIGURES_FLAGS="--no-banned --settings kit2/settings.tcl --outline 2to1 --installed-platform $(PLATFORM_DIR) \
	    --func-sdc $(G900_SDC)"

# Placement report by region: congestion, slack, power, IR, repair buffers
# and each region's density, on any placed database with its regions
O21_REPORT_DB ?= $(O21_PNR)/3_place.odb
O21_REPORT_REGIONS ?= $(O21_PNR)/regions.txt
O21_REPORT_OUT ?= $(O21_PNR)/reports/place

o21-place-report: $(O21_REPORT_DB) $(O21_REPORT_REGIONS)
	mkdir -p $(O21_REPORT_OUT)
	$(O21_ENV) REPORT_DB=$(O21_REPORT_DB) REPORT_REGIONS=$(O21_REPORT_REGIONS) REPORT_OUT=$(O21_REPORT_OUT) \
	    $(PNR) outline2to1/place_report.tcl 2>&1 | tee $(O21_REPORT_OUT)/place_report.log
	grep -h 'legalized HPWL' $(dir $(O21_REPORT_DB))logs/3_place.log

# Draw the routed layout without its signal wires and shrink it for the README
.PHONY: o21-routed-picture
O21_PICTURE ?= $(O21_PNR)/6_final_routed.png

o21-routed-picture: runs/malabor_gs_900_2to1_routed.png

runs/malabor_gs_900_2to1_routed.png: flow/routed_picture.tcl $(O21_PNR)/6_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) RESULTS=$(O21_PNR) PICTURE=$(O21_PICTURE) \
	    $(OPENROAD) -exit -no_init flow/routed_picture.tcl 2>&1 | tee $(basename $(O21_PICTURE)).log
	$(CONVERT) $(O21_PICTURE) -resize 900x -colors 32 -define png:exclude-chunk=date,time $@
