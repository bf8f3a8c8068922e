# Checks and hand-off of malabor_gs_kit2_eco1
# The level reads the updated kit through its platform folder, and its
# hand-off LEF must be release 1.0's.

.PHONY: kit2-eco1-checks kit2-eco1-check-floorplan kit2-eco1-clock-offset kit2-eco1-handoff kit2-eco1-lef-check \
    kit2-eco1-handoff-figures

# Own checks
# The figures take the settings of the stages in kit2/. A CHECKS_DIR given to make takes the
# place of build/checks_kit2_eco1.
KIT2_ECO1_CHECKS_DIR = $(if $(filter command line,$(origin CHECKS_DIR)),$(CHECKS_DIR),build/checks_kit2_eco1)

kit2-eco1-checks:
	test -n "$(KIT2_ECO1_DIR)" && test -n "$(KIT2_PLATFORM)" || { echo "kit2-eco1-checks: FAIL, the levels' make files are not read"; exit 1; }
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(KIT2_ECO1_CHECKS_DIR) CHECKS_NETLIST=$(KIT2_ECO1_DB).v \
	    CHECKS_DEF=$(KIT2_ECO1_DB).def CHECKS_SPEF=$(KIT2_ECO1_DB).spef CHECKS_CHAINS=$(KIT2_ECO1_PNR)/scan_chains.txt \
	    PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) \
	    FIGURES_FLAGS="--no-banned --settings kit2/settings.tcl --installed-platform $(PLATFORM_DIR)"

# Floorplan and scan check on the routed layout
kit2-eco1-check-floorplan: $(KIT2_ECO1_DB).def
	PLATFORM_DIR=$(abspath $(KIT2_PLATFORM)) python3 scripts/check_floorplan.py --def $(KIT2_ECO1_DB).def --settings kit2/settings.tcl

# Hand-off views
HANDOFF_KIT2_ECO1 ?= $(KIT2_ECO1_DB)
KIT2_ECO1_HANDOFF := $(HANDOFF_DIR)/kit2_eco1

kit2-eco1-handoff: $(KIT2_ECO1_HANDOFF)/run.txt

handoff: kit2-eco1-handoff

# Write the views with the updated kit's Liberty and extraction rules
$(eval $(call handoff_views,$(KIT2_ECO1_HANDOFF),$(HANDOFF_KIT2_ECO1),$(KIT_UPDATE_DIR)/lib,$(KIT2_PLATFORM)/rcx_patterns.rules,$(KIT2_PLATFORM)/setRC.tcl,))

# Read the kit through the platform folder in each step
# The variable is private, because the rules that make the kit folders read
# the installed kit through the same name.
$(KIT2_ECO1_HANDOFF)/run.txt $($(KIT2_ECO1_HANDOFF)_VIEWS): private PLATFORM_DIR = $(abspath $(KIT2_PLATFORM))

# Compare the abstract with release 1.0's pins and outline
KIT2_ECO1_LEF ?= $(KIT2_ECO1_HANDOFF)/malabor_gs.lef

kit2-eco1-lef-check: scripts/lef_pins.py $(KIT2_LEF_REFERENCE) $(KIT2_ECO1_LEF)
	python3 -B scripts/lef_pins.py compare $(KIT2_ECO1_LEF) --reference $(KIT2_LEF_REFERENCE)

# Clock pin offset budget, from the level's own views
# The level must allow axi_clk at least these offsets at its pin, in ps.
KIT2_ECO1_OFFSET_LATE := 82.0
KIT2_ECO1_OFFSET_EARLY := 24.0
KIT2_ECO1_OFFSET_DIR := $(OFFSET_DIR)/kit2_eco1
OFFSET_KIT2_ECO1_RUNS := $(KIT2_ECO1_OFFSET_DIR)/slow $(KIT2_ECO1_OFFSET_DIR)/fast

$(foreach corner,slow fast,$(eval $(call clock_offset_run,kit2_eco1,$(corner),$(OFFSET_KIT2_LIB),$(KIT2_ECO1_OFFSET_DIR)/$(corner),)))

$(KIT2_ECO1_OFFSET_DIR)/budget.txt: scripts/clock_offset.py $(addsuffix .txt,$(OFFSET_KIT2_ECO1_RUNS))
	python3 -B scripts/clock_offset.py budget --results $(OFFSET_DIR) --databases kit2_eco1 --summary $(KIT2_ECO1_OFFSET_DIR)

$(foreach corner,slow fast,$(eval $(call clock_offset_run,kit2_eco1,$(corner),$(OFFSET_KIT2_LIB),$(KIT2_ECO1_OFFSET_DIR)/$(corner)_shifted,$(KIT2_ECO1_OFFSET_DIR)/budget.txt)))

# Judge the cross-check and the bounds on every call
# The judgement reads only the timer's results, so a change of the bounds
# needs no new timing.
kit2-eco1-clock-offset: scripts/clock_offset.py $(addsuffix _shifted.txt,$(OFFSET_KIT2_ECO1_RUNS))
	python3 -B scripts/clock_offset.py check --results $(OFFSET_DIR) --databases kit2_eco1 --summary $(KIT2_ECO1_OFFSET_DIR) \
	    --least late=$(KIT2_ECO1_OFFSET_LATE) --least early=$(KIT2_ECO1_OFFSET_EARLY)
	cat $(KIT2_ECO1_OFFSET_DIR)/budget.txt

$(addsuffix .txt,$(OFFSET_KIT2_ECO1_RUNS)) $(addsuffix _shifted.txt,$(OFFSET_KIT2_ECO1_RUNS)): \
    private PLATFORM_DIR = $(abspath $(KIT2_PLATFORM))

# Fill the level's figures in the integration notes
KIT2_ECO1_SIGNOFF_REPORT ?= build/signoff/malabor_gs_kit2_eco1/report.json
KIT2_ECO1_SIGNOFF_DEF ?= $(KIT2_ECO1_DB).def
KIT2_ECO1_FIGURES_DOC ?= doc/integration.rst

kit2-eco1-handoff-figures: scripts/handoff_figures.py $(KIT2_ECO1_HANDOFF)/run.txt kit2-eco1-clock-offset
	python3 -B scripts/handoff_figures.py --kit2 $(KIT2_ECO1_HANDOFF) --level kit2_eco1 --signoff $(KIT2_ECO1_SIGNOFF_REPORT) \
	    --offset $(KIT2_ECO1_OFFSET_DIR) $(if $(KIT2_ECO1_SIGNOFF_DEF),--signoff-def $(KIT2_ECO1_SIGNOFF_DEF)) \
	    --doc $(KIT2_ECO1_FIGURES_DOC)
