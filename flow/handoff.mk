# Hand-off views
# make handoff builds the views of every database that chip integration can
# take, which the levels' make files add. The rules of the frozen and the
# ECO database of release 1.0.1 stay for their own targets.

HANDOFF_DIR ?= build/handoff
HANDOFF_FROZEN ?= $(PNR_DIR)/6_final
HANDOFF_ECO ?= $(ECO_DIR)/7_eco
HANDOFF_CHECK = python3 scripts/handoff_check.py
STA ?= sta -no_init -no_splash -threads 4 -exit

# Folders of the release 1.0.1 databases
ECO_DIR ?= build/eco
KIT_UPDATE_DIR ?= build/kit_update

.PHONY: handoff handoff-frozen handoff-eco handoff-figures

handoff:

handoff-frozen: $(HANDOFF_DIR)/frozen/run.txt

handoff-eco: $(HANDOFF_DIR)/eco/run.txt

# Fill the layout's figures in the integration notes
handoff-figures: $(HANDOFF_DIR)/frozen/run.txt $(HANDOFF_DIR)/eco/run.txt
	python3 scripts/handoff_figures.py --frozen $(HANDOFF_DIR)/frozen --eco $(HANDOFF_DIR)/eco --doc doc/integration.rst

HANDOFF_SCRIPTS := flow/handoff.tcl scripts/handoff_libs.tcl eco/extract.tcl \
    scripts/handoff_sdc.tcl scripts/handoff_check_sdc.tcl scripts/handoff_check.py

# Constraints of one mode and corner, checked in a session that reads them
# alone: $(1) is the views' folder, $(2) the Liberty folder, $(3) the mode
# and $(4) the corner
define handoff_constraints
$(1)/malabor_gs_$(3)_$(4).sdc: $(HANDOFF_SCRIPTS) $(SDC_FILES) $(1)/malabor_gs.v $(1)/malabor_gs_$(4).spef
	HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_LIB_DIR=$(2) HANDOFF_NETLIST=$(1)/malabor_gs.v \
	    HANDOFF_SPEF=$(1)/malabor_gs_$(4).spef HANDOFF_SDC=$$@ HANDOFF_REFERENCE=$(1)/work/$(3)_$(4).reference \
	    $(STA) scripts/handoff_sdc.tcl 2>&1 | tee $(1)/logs/sdc_$(3)_$(4).log
	HANDOFF_CORNER=$(4) HANDOFF_LIB_DIR=$(2) HANDOFF_NETLIST=$(1)/malabor_gs.v \
	    HANDOFF_SPEF=$(1)/malabor_gs_$(4).spef HANDOFF_SDC=$$@ HANDOFF_REFERENCE=$(1)/work/$(3)_$(4).reference \
	    HANDOFF_CHECKED=$(1)/work/$(3)_$(4).checked \
	    $(STA) scripts/handoff_check_sdc.tcl 2>&1 | tee $(1)/logs/check_sdc_$(3)_$(4).log
endef

# Views of one database: $(1) is their folder, $(2) the database's files
# without their extension, $(3) the Liberty folder, $(4) the extraction rules,
# $(5) what makes the kit and $(6) the frozen DEF that an ECO started from
define handoff_views
$(1)_VIEWS := $(addprefix $(1)/,malabor_gs.gds malabor_gs.v malabor_gs.lef \
    malabor_gs_slow.spef malabor_gs_fast.spef malabor_gs_slow.lib malabor_gs_fast.lib \
    malabor_gs_func_slow.sdc malabor_gs_func_fast.sdc malabor_gs_shift_slow.sdc malabor_gs_shift_fast.sdc)

# Copy the layout and the netlist, and check each against the DEF
$(1)/malabor_gs.gds: $(2).gds $(2).def scripts/handoff_check.py
	mkdir -p $(1)/work $(1)/logs
	cp $(2).gds $$@
	$(HANDOFF_CHECK) gds $$@ --def $(2).def

$(1)/malabor_gs.v: $(2).v $(2).def scripts/handoff_check.py
	mkdir -p $(1)/work $(1)/logs
	cp $(2).v $$@
	$(HANDOFF_CHECK) netlist $$@ --def $(2).def

# Extract the wires once for each corner, in OpenROAD as sign-off does
# The router's own extraction read 7.7% more wire capacitance from the
# same rules, and about 13 ps less setup slack.
$(1)/malabor_gs_%.spef: eco/extract.tcl scripts/handoff_check.py $(2).odb $(2).def $(5)
	mkdir -p $(1)/work $(1)/logs
	DEF=$(2).def RULES=$(4) RC=$(dir $(4))setRC.tcl SPEF=$$@ $(OPENROAD) -no_init -exit eco/extract.tcl 2>&1 | tee $(1)/logs/spef_$$*.log
	$(HANDOFF_CHECK) spef $$@ --def $(2).def

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_constraints,$(1),$(3),$(mode),$(corner)))))

# Write each corner's timing view in a session of its own, from the
# functional constraints without the driving cells
$(1)/malabor_gs_%.lib: $(HANDOFF_SCRIPTS) $(2).odb $(2).def $(1)/malabor_gs_%.spef $(1)/malabor_gs_func_%.sdc
	grep -v '^set_driving_cell' $(1)/malabor_gs_func_$$*.sdc > $(1)/work/malabor_gs_views_$$*.sdc
	HANDOFF_DB=$(2).odb HANDOFF=$(1) HANDOFF_CORNER=$$* HANDOFF_LIB_DIR=$(3) \
	    $(PNR) flow/handoff.tcl 2>&1 | tee $(1)/logs/views_$$*.log
	$(HANDOFF_CHECK) lib $$@ --def $(2).def --sdc $(1)/malabor_gs_func_$$*.sdc \
	    $$(if $$(filter fast,$$*),--slower $(1)/malabor_gs_slow.lib)
	$$(if $$(filter slow,$$*),$(HANDOFF_CHECK) lef $(1)/malabor_gs.lef --def $(2).def)

$(1)/malabor_gs_fast.lib: $(1)/malabor_gs_slow.lib

$(1)/malabor_gs.lef: $(1)/malabor_gs_slow.lib ;

# Record the run that made the views
# The commit is marked when the released make file, scripts or constraints,
# or a level's own files in HANDOFF_MARKED, differ from it.
# A layout run that rewrites the database during the views' run leaves views
# of two layouts, so the record fails on any view older than the database.
$(1)/run.txt: $$($(1)_VIEWS)
	for database in $(2).odb $(2).def $(2).v $(2).gds; do \
	    if [ -n "$$$$(find $$($(1)_VIEWS) ! -newer $$$$database)" ]; then \
	        echo "handoff: $$$$database is newer than some views in $(1), so remove them and run again"; \
	        exit 1; \
	    fi; \
	done
	{ echo "commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- flow/handoff.mk $(HANDOFF_SCRIPTS) $(SDC_FILES) $$(HANDOFF_MARKED) || echo ' with local changes')"; \
	  echo "written $$$$(date -u '+%Y-%m-%d %H:%M')"; \
	  echo "database $(2).odb"; \
	  echo "database_date $$$$(date -u -r $(2).odb '+%Y-%m-%d %H:%M')"; \
	  echo "def_sha256 $$$$(sha256sum < $(2).def | cut -d ' ' -f 1)"; \
	  echo "liberty $(3)"; \
	  echo "rules $(4)"; \
	  $(if $(6),test ! -f $(6) || echo "start_def_sha256 $$$$(sha256sum < $(6) | cut -d ' ' -f 1)";) } > $$@
	cat $$@
endef

$(eval $(call handoff_views,$(HANDOFF_DIR)/frozen,$(HANDOFF_FROZEN),$(KIT_LIB),$(PLATFORM_DIR)/rcx_patterns.rules,))
$(eval $(call handoff_views,$(HANDOFF_DIR)/eco,$(HANDOFF_ECO),$(KIT_UPDATE_DIR)/lib,$(KIT_UPDATE_DIR)/rcx_patterns.rules,$(KIT_UPDATE_DIR)/banned_cells.txt,$(dir $(HANDOFF_ECO))6_final.def))
