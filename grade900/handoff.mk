# Hand-off and offset budget of malabor_gs_900
# The grade's views are made as those of malabor_gs_kit2_eco1, with the
# constraints of each mode from grade900/, and its abstract and clock offset
# budget must be those of that level.

# Defaults of grade900/grade900.mk, for a Makefile that reads this file first
G900_DIR ?= build/grade900
G900_PNR ?= $(G900_DIR)/pnr
G900_SDC ?= grade900/malabor_gs_900_func.sdc
G900_SHIFT_SDC ?= grade900/malabor_gs_900_shift.sdc

.PHONY: g900-handoff g900-lef-check g900-clock-offset g900-handoff-figures

# Hand-off views
HANDOFF_G900 ?= $(G900_PNR)/6_final
G900_HANDOFF := $(HANDOFF_DIR)/g900
G900_HANDOFF_PATCHES := $(addprefix $(G900_HANDOFF)/,$(notdir $(wildcard grade900/*_rtl.patch)))

g900-handoff: $(G900_HANDOFF)/run.txt $(G900_HANDOFF_PATCHES)

handoff: g900-handoff

# Write the views with the released rules and scripts
# The Liberty and extraction rules are the updated kit's, as in the views of
# malabor_gs_kit2_eco1. The grade starts from no other database.
$(eval $(call handoff_views,$(G900_HANDOFF),$(HANDOFF_G900),$(KIT_UPDATE_DIR)/lib,$(KIT2_PLATFORM)/rcx_patterns.rules,$(KIT2_PLATFORM)/setRC.tcl,))

# Read the kit through the platform folder in each step
# The variable is private, because the rules that make the kit folders read
# the installed kit through the same name.
$(G900_HANDOFF)/run.txt $($(G900_HANDOFF)_VIEWS): private PLATFORM_DIR = $(abspath $(KIT2_PLATFORM))

# Write each mode's constraints from the grade's own file
# The grade's files source the released common and shift constraints, so
# those stay prerequisites through the released rule.
G900_FUNC_VIEWS := $(G900_HANDOFF)/malabor_gs_func_slow.sdc $(G900_HANDOFF)/malabor_gs_func_fast.sdc
G900_SHIFT_VIEWS := $(G900_HANDOFF)/malabor_gs_shift_slow.sdc $(G900_HANDOFF)/malabor_gs_shift_fast.sdc

$(G900_FUNC_VIEWS): $(G900_SDC)
$(G900_FUNC_VIEWS): private export HANDOFF_CONSTRAINTS = $(G900_SDC)
$(G900_SHIFT_VIEWS): $(G900_SHIFT_SDC)
$(G900_SHIFT_VIEWS): private export HANDOFF_CONSTRAINTS = $(G900_SHIFT_SDC)

# Mark the commit in the views' record when the grade's own make file or
# constraints differ from it, as the released ones do
$(G900_HANDOFF)/run.txt: private HANDOFF_MARKED = grade900/handoff.mk $(G900_SDC) $(G900_SHIFT_SDC)

# Ship the grade's own patches, of which there are none at present
$(G900_HANDOFF)/%.patch: grade900/%.patch
	mkdir -p $(@D)
	cp $< $@

# Compare the abstract with release 1.0's pins and outline
G900_LEF ?= $(G900_HANDOFF)/malabor_gs.lef

g900-lef-check: scripts/lef_pins.py $(KIT2_LEF_REFERENCE) $(G900_LEF)
	python3 -B scripts/lef_pins.py compare $(G900_LEF) --reference $(KIT2_LEF_REFERENCE)

# Clock pin offset budget, from the grade's own views
# The bounds are those of malabor_gs_kit2_eco1, in ps. The grade's
# constraints add them to the uncertainty between the clocks, and the timer
# takes that off, so the budget is measured as for the other levels.
G900_OFFSET_LATE := 82.0
G900_OFFSET_EARLY := 24.0
G900_OFFSET_DIR := $(OFFSET_DIR)/g900
OFFSET_G900_RUNS := $(G900_OFFSET_DIR)/slow $(G900_OFFSET_DIR)/fast

$(foreach corner,slow fast,$(eval $(call clock_offset_run,g900,$(corner),$(OFFSET_KIT2_LIB),$(G900_OFFSET_DIR)/$(corner),)))

$(G900_OFFSET_DIR)/budget.txt: scripts/clock_offset.py $(addsuffix .txt,$(OFFSET_G900_RUNS))
	python3 -B scripts/clock_offset.py budget --results $(OFFSET_DIR) --databases g900 --summary $(G900_OFFSET_DIR)

$(foreach corner,slow fast,$(eval $(call clock_offset_run,g900,$(corner),$(OFFSET_KIT2_LIB),$(G900_OFFSET_DIR)/$(corner)_shifted,$(G900_OFFSET_DIR)/budget.txt)))

# Judge the cross-check and the bounds on every call
g900-clock-offset: scripts/clock_offset.py $(addsuffix _shifted.txt,$(OFFSET_G900_RUNS))
	python3 -B scripts/clock_offset.py check --results $(OFFSET_DIR) --databases g900 --summary $(G900_OFFSET_DIR) \
	    --least late=$(G900_OFFSET_LATE) --least early=$(G900_OFFSET_EARLY)
	cat $(G900_OFFSET_DIR)/budget.txt

$(addsuffix .txt,$(OFFSET_G900_RUNS)) $(addsuffix _shifted.txt,$(OFFSET_G900_RUNS)): \
    private PLATFORM_DIR = $(abspath $(KIT2_PLATFORM))

# Fill the grade's figures in the integration notes
G900_SIGNOFF_REPORT ?= build/signoff/malabor_gs_900/report.json
G900_SIGNOFF_DEF ?= $(HANDOFF_G900).def
G900_FIGURES_DOC ?= doc/integration.rst

g900-handoff-figures: scripts/handoff_figures.py $(G900_HANDOFF)/run.txt g900-clock-offset
	python3 -B scripts/handoff_figures.py --kit2 $(G900_HANDOFF) --level g900 --signoff $(G900_SIGNOFF_REPORT) \
	    --offset $(G900_OFFSET_DIR) $(if $(G900_SIGNOFF_DEF),--signoff-def $(G900_SIGNOFF_DEF)) \
	    --doc $(G900_FIGURES_DOC)
