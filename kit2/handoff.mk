# Hand-off views of the level on the updated kit

HANDOFF_KIT2 ?= $(KIT2_PNR)/6_final
KIT2_HANDOFF := $(HANDOFF_DIR)/kit2

.PHONY: kit2-handoff kit2-lef-check kit2-handoff-figures

kit2-handoff: $(KIT2_HANDOFF)/run.txt

# Write the views with the released rules and scripts
# The Liberty and extraction rules are the updated kit's, as in the ECO's
# views, and every other kit file is read through the level's platform folder.
$(eval $(call handoff_views,$(KIT2_HANDOFF),$(HANDOFF_KIT2),$(KIT_UPDATE_DIR)/lib,$(KIT2_PLATFORM)/rcx_patterns.rules,$(KIT2_PLATFORM)/setRC.tcl,))

# Read the kit through the level's platform folder in each step
# The variable is private, because the rules that make the kit folders read
# the installed kit through the same name.
$(KIT2_HANDOFF)/run.txt $($(KIT2_HANDOFF)_VIEWS): private PLATFORM_DIR = $(abspath $(KIT2_PLATFORM))

# Compare the abstract with release 1.0's pins and outline
KIT2_LEF ?= $(KIT2_HANDOFF)/malabor_gs.lef
KIT2_LEF_REFERENCE := kit2/release_pins.txt

kit2-lef-check: scripts/lef_pins.py $(KIT2_LEF_REFERENCE) $(KIT2_LEF)
	python3 -B scripts/lef_pins.py compare $(KIT2_LEF) --reference $(KIT2_LEF_REFERENCE)

# Fill the level's figures in the integration notes
KIT2_SIGNOFF_REPORT ?= build/signoff/malabor_gs_kit2/report.json

# The DEF of a sign-off run on a folder outside the checkout, whose report
# lists no DEF among its inputs
KIT2_SIGNOFF_DEF ?=

kit2-handoff-figures: scripts/handoff_figures.py $(KIT2_HANDOFF)/run.txt $(OFFSET_DIR)/kit2/check.txt
	python3 -B scripts/handoff_figures.py --kit2 $(KIT2_HANDOFF) --signoff $(KIT2_SIGNOFF_REPORT) \
	    --offset $(OFFSET_DIR)/kit2 $(if $(KIT2_SIGNOFF_DEF),--signoff-def $(KIT2_SIGNOFF_DEF)) --doc doc/integration.rst
