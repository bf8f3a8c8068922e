# Layout flow

PNR_NETLIST ?= build/synth/malabor_gs.v
PNR_SDC ?= constraints/malabor_gs_func.sdc
PNR_DIR ?= build/pnr
OPENROAD ?= openroad
CONVERT ?= convert

PNR_ENV = NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) RESULTS=$(PNR_DIR)

.PHONY: floorplan place picture check_floorplan cts route final gds routed_picture signoff_quick

# Cores for the clock tree and routing stages, which run on eight threads
PNR_CORES ?= 7-14
PINNED = taskset -c $(PNR_CORES)

# Python with KLayout's module, for the GDS merge
KLAYOUT_PYTHON ?= python3

floorplan: $(PNR_DIR)/2_pdn.odb

place: $(PNR_DIR)/reports/place.rpt

picture: runs/malabor_gs_placed.png

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_swap.tcl flow/settings.tcl $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/1_floorplan.log

$(PNR_DIR)/2_pdn.odb: flow/pdn.tcl flow/settings.tcl $(PNR_DIR)/1_floorplan.odb
	$(PNR_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/logs/2_pdn.log

$(PNR_DIR)/3_place.odb: flow/place.tcl flow/settings.tcl $(PNR_DIR)/2_pdn.odb $(wildcard $(dir $(PNR_SDC))*.sdc)
	$(PNR_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/3_place.log

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb ;

$(PNR_DIR)/reports/place.rpt: flow/place_report.tcl $(PNR_DIR)/3_place.odb
	$(PNR_ENV) $(PNR) flow/place_report.tcl 2>&1 | tee $(PNR_DIR)/logs/3_place_report.log

# Draw the placed layout and shrink it to 1,200 pixels for the README
runs/malabor_gs_placed.png: flow/picture.tcl $(PNR_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE=$(PNR_DIR)/3_place.png $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(PNR_DIR)/logs/picture.log
	mkdir -p runs
	$(CONVERT) $(PNR_DIR)/3_place.png -resize 1200x -colors 32 $@

check_floorplan: $(PNR_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --settings flow/settings.tcl

cts: $(PNR_DIR)/4_cts.odb

route: $(PNR_DIR)/5_route.odb

final: $(PNR_DIR)/6_final.def

gds: $(PNR_DIR)/6_final.gds

routed_picture: runs/malabor_gs_routed.png

# Stitch the scan chains and build the clock trees
$(PNR_DIR)/4_cts.odb: flow/cts.tcl flow/scan_stitch.tcl flow/settings.tcl $(PNR_DIR)/3_place.odb $(wildcard $(dir $(PNR_SDC))*.sdc)
	$(PNR_ENV) $(PINNED) $(PNR) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/4_cts.log

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/4_cts.odb ;

# Route globally and in detail, then fill the rows
$(PNR_DIR)/5_route.odb: flow/route.tcl flow/settings.tcl $(PNR_DIR)/4_cts.odb
	$(PNR_ENV) $(PINNED) $(PNR) flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/5_route.log

# Write the final database, then time it on extracted wires
$(PNR_DIR)/6_final.def: flow/finish.tcl flow/settings.tcl $(PNR_DIR)/5_route.odb
	$(PNR_ENV) $(PINNED) $(PNR) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/logs/6_finish.log

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.def ;

# Merge the cells' layouts into the routed design
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef $(foreach vt,L SL R,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef)
GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/6_final.gds: flow/gds.py $(PNR_DIR)/6_final.def
	$(KLAYOUT_PYTHON) flow/gds.py --def $(PNR_DIR)/6_final.def --top malabor_gs \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fakeram.*' --out $@ --picture $(PNR_DIR)/6_final.png 2>&1 | tee $(PNR_DIR)/logs/6_gds.log

$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.gds ;

# Draw the routed layout without its signal wires and shrink it for the README
ROUTED_PICTURE ?= $(PNR_DIR)/6_final_routed.png

runs/malabor_gs_routed.png: flow/routed_picture.tcl $(PNR_DIR)/6_final.def
	mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE=$(ROUTED_PICTURE) $(OPENROAD) -exit -no_init flow/routed_picture.tcl 2>&1 | tee $(basename $(ROUTED_PICTURE)).log
	mkdir -p runs
	$(CONVERT) $(ROUTED_PICTURE) -resize 1200x -colors 32 -define png:exclude-chunk=date,time $@

# Timing, limits and clocks of the routed layout alone
signoff_quick: $(PNR_DIR)/6_final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff_quick
