# Tool invocations

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# Layout scripts run in the router with four threads
PNR ?= $(LAYPNR) -threads 4 -no_init -exit

# Four-state simulation of the testbench
SIM_FOUR_STATE ?= $(POPPY) sim --threads 4

# Four-state run of a netlist from unknown state, with cell models as libraries
# and their timing off: $(1) is the top, $(2) the cell models, $(3) the rest
SIM_NETLIST_FOUR_STATE = $(SIM_FOUR_STATE) -nospecify --timescale 1ns/1ps --top $(1) $(addprefix -v ,$(2)) $(3)

KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIB := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(KIT_LIB)/$(macro).lib)

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(wildcard constraints/*.sdc)

# Separators for lists in job files
comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/malabor_gs.v

.PHONY: synth synth-classes FORCE

synth: $(SYNTH_NETLIST)

# Rebuild when the class count changes
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "NUM_CLASSES=$(NUM_CLASSES)" | cmp -s - $@ || echo "NUM_CLASSES=$(NUM_CLASSES)" > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages $@
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(NUM_CLASSES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/cell_counts.py $@ | tee $(SYNTH_DIR)/cell_counts.txt
	python3 scripts/count_banned.py $@ > $(SYNTH_DIR)/banned.txt || { cat $(SYNTH_DIR)/banned.txt; exit 1; }
	tail -3 $(SYNTH_DIR)/banned.txt
	echo "source $(CURDIR)/constraints/malabor_gs_func.sdc" > $(SYNTH_DIR)/malabor_gs.sdc

# Synthesize at each class count of the allowed range
CLASS_COUNTS := 32 64 128

synth-classes: $(foreach count,$(CLASS_COUNTS),$(SYNTH_DIR)/classes_$(count)/malabor_gs.v)
	@for count in $(CLASS_COUNTS); do echo "NUM_CLASSES $$count"; cat $(SYNTH_DIR)/classes_$$count/cell_counts.txt; done

$(SYNTH_DIR)/classes_%/malabor_gs.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(@D) $* > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log
	python3 scripts/cell_counts.py $@ > $(@D)/cell_counts.txt || { cat $(@D)/cell_counts.txt; exit 1; }

# Equivalence with the RTL

# The checker refuses paths through a symbolic link, so it runs in the real folder.
EQ_DIR = $(shell mkdir -p build/eq && cd build/eq && pwd -P)
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_REMOVE_PORTS ?=
EQ_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach group,AO OA INVBUF SIMPLE SEQ,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIB)
EQ_LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBERTY),'$(lib)'))

.PHONY: equivalence

equivalence: $(EQ_NETLIST)
	@echo "equivalence: $(EQ_NETLIST) against the RTL, in $(EQ_DIR)"
	test -d $(EQ_HINTS)
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top malabor_gs $(if $(NUM_CLASSES),-G NUM_CLASSES=$(NUM_CLASSES)) \
	    $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 scripts/remove_output_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_REMOVE_PORTS)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	    golden_x=dont_care; \
	    echo "equivalence: the RTL leaves some values open, so each x of the RTL may take any value"; \
	fi; \
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml; \
	echo "equivalence: wrote $(EQ_DIR)/job.yaml with golden_x $$golden_x"
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# Synthesis of the level on the updated kit
# The script reads its Liberty through PLATFORM_DIR, which the level's make
# file points at the updated kit's platform folder.
KIT2_SYNTH_SCRIPT ?= tools/synth.tcl
KIT2_SYNTHESIZE = $(GATESYN) $(KIT2_SYNTH_SCRIPT) $(KIT2_SYNTH_DIR)

# Synthesis of the patched copy of the RTL, run inside that copy
KIT2_ECO1_SYNTHESIZE = $(GATESYN) $(abspath $(KIT2_SYNTH_SCRIPT)) $(abspath $(KIT2_ECO1_SYNTH_DIR))

# Synthesis of the 900 MHz speed grade's copy of the sources, run inside
# that copy, whose constraints/ holds the grade's functional constraints
G900_SYNTH_SCRIPT ?= tools/synth.tcl
G900_SYNTHESIZE = $(GATESYN) $(abspath $(G900_SYNTH_SCRIPT)) $(abspath $(G900_SYNTH_DIR))
