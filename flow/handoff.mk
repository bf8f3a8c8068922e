# Hand-off views of the routed block

HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/malabor_gs.gds $(HANDOFF_DIR)/malabor_gs.lef \
    $(HANDOFF_DIR)/malabor_gs.v $(HANDOFF_DIR)/malabor_gs.spef \
    $(HANDOFF_DIR)/malabor_gs_slow.lib $(HANDOFF_DIR)/malabor_gs_fast.lib \
    $(HANDOFF_DIR)/malabor_gs_func.sdc $(HANDOFF_DIR)/malabor_gs_shift.sdc

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views in $(HANDOFF_DIR)"

# Copy the layout, parasitics and constraints
$(HANDOFF_DIR)/malabor_gs.gds: $(PNR_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/malabor_gs.spef: $(PNR_DIR)/6_final.def
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/6_final.spef $@

$(HANDOFF_DIR)/malabor_gs_%.sdc: constraints/malabor_gs_%.sdc constraints/malabor_gs_common.sdc
	mkdir -p $(HANDOFF_DIR)
	awk '/^source .*malabor_gs_common.sdc/ { system("cat constraints/malabor_gs_common.sdc"); next } { print }' $< > $@

# Drop the driving cells for the timing views
$(HANDOFF_DIR)/malabor_gs_views.sdc: $(HANDOFF_DIR)/malabor_gs_func.sdc
	grep -v '^set_driving_cell' $< > $@

# Write each corner's timing view in a session of its own
$(HANDOFF_DIR)/malabor_gs_%.lib: flow/handoff.tcl $(PNR_DIR)/6_final.def $(HANDOFF_DIR)/malabor_gs_views.sdc
	RESULTS=$(PNR_DIR) HANDOFF=$(HANDOFF_DIR) HANDOFF_CORNER=$* $(PNR) flow/handoff.tcl

$(HANDOFF_DIR)/malabor_gs.lef $(HANDOFF_DIR)/malabor_gs.v: $(HANDOFF_DIR)/malabor_gs_slow.lib ;
