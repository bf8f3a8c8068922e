# Layout flow

PNR_NETLIST ?= build/synth/malabor_gs.v
PNR_SDC ?= constraints/malabor_gs_func.sdc
PNR_DIR ?= build/pnr
OPENROAD ?= openroad
CONVERT ?= convert

PNR_ENV = NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) RESULTS=$(PNR_DIR)

.PHONY: floorplan place picture check_floorplan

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
