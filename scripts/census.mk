# Census of the cells that the layout adds

# Build to read and folder to write
# The census reads a build and writes nothing into it, so CENSUS_BUILD may
# name a released build.
CENSUS_BUILD ?= build
CENSUS_DIR ?= build/census
CENSUS_PNR = $(CENSUS_BUILD)/pnr
CENSUS_ECO = $(CENSUS_BUILD)/eco
CENSUS_SYNTH = $(CENSUS_BUILD)/synth/malabor_gs.v

# Per-cell power of the sign-off runs and their totals
CENSUS_FROZEN_SIGNOFF ?= $(CENSUS_BUILD)/signoff/malabor_gs
CENSUS_ECO_SIGNOFF ?= $(CENSUS_BUILD)/signoff/malabor_gs_eco

# Rules of the repair buffer kinds: fanout of the buffered tree and its span in um
CENSUS_FANOUT ?= 16
CENSUS_SPAN ?= 100

# Cores of the timer sessions, which run on four threads
CENSUS_CORES ?= 4-7
CENSUS_PINNED = taskset -c $(CENSUS_CORES)

CENSUS_STAGES := 3_place 4_cts 5_route 6_final

# Dump, list the hold pins and replay one level
# Arguments: the level's pnr folder, its synthesized netlist, the folder of
# its clock tree and routing scripts, the environment of its stage scripts
# and the census folder. Each replay reads the stage's input database
# through a link in its own folder, so that everything that the stage
# writes lands there.
define census_layout
	rm -rf $(5)
	mkdir -p $(5)/dump $(5)/replay_cts $(5)/replay_route
	@echo "census: reading $(1), writing $(5)"

	# Dump the cells and nets of every stage database
	for stage in $(CENSUS_STAGES); do \
	    CENSUS_DB=$(1)/$$stage.odb CENSUS_OUT=$(5)/dump/$$stage.tsv \
	        $(CENSUS_PINNED) $(PNR) scripts/census_dump.tcl > $(5)/dump/$$stage.log 2>&1 \
	        || { tail -20 $(5)/dump/$$stage.log; exit 1; }; \
	    grep '^census_dump:' $(5)/dump/$$stage.log; \
	done

	# List the pins that each stage's hold buffers drive
	python3 -B scripts/census.py hold-pins --synth $(2) --before $(5)/dump/3_place.tsv \
	    --after $(5)/dump/4_cts.tsv --out $(5)/replay_cts/pins.txt
	python3 -B scripts/census.py hold-pins --synth $(2) --before $(5)/dump/4_cts.tsv \
	    --after $(5)/dump/5_route.tsv --out $(5)/replay_route/pins.txt

	# Replay the clock tree and routing stages up to their last repair
	ln -s $(abspath $(1)/3_place.odb) $(5)/replay_cts/3_place.odb
	ln -s $(abspath $(1)/4_cts.odb) $(5)/replay_route/4_cts.odb
	for stage in cts route; do \
	    replay=$(5)/replay_$$stage; \
	    python3 -B scripts/census.py replay-script --stage-script $(3)/$$stage.tcl --hooks scripts/census_replay.tcl \
	        --threads 4 --out $$replay/replay.tcl || exit 1; \
	    echo "census: replaying $(3)/$$stage.tcl, log $$replay/replay.log"; \
	    $(4) CENSUS_REPLAY_OUT=$$replay/out CENSUS_PINS=$$replay/pins.txt RESULTS=$$replay \
	        $(CENSUS_PINNED) $(PNR) $$replay/replay.tcl > $$replay/replay.log 2>&1 \
	        || { tail -20 $$replay/replay.log; exit 1; }; \
	    grep -E '^census_replay:|RSZ-0032' $$replay/replay.log; \
	    if grep -q '^census_replay: FAIL' $$replay/replay.log; then exit 1; fi; \
	done
endef

.PHONY: census kit2-census

census:
	$(call census_layout,$(CENSUS_PNR),$(CENSUS_SYNTH),flow,NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC),$(CENSUS_DIR))

	# Dump the ECO database
	CENSUS_DB=$(CENSUS_ECO)/7_eco.odb CENSUS_OUT=$(CENSUS_DIR)/dump/7_eco.tsv \
	    $(CENSUS_PINNED) $(PNR) scripts/census_dump.tcl > $(CENSUS_DIR)/dump/7_eco.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/dump/7_eco.log; exit 1; }
	grep '^census_dump:' $(CENSUS_DIR)/dump/7_eco.log

	# Count, classify and group
	python3 -B scripts/census.py report --synth $(CENSUS_SYNTH) \
	    --place $(CENSUS_DIR)/dump/3_place.tsv --cts $(CENSUS_DIR)/dump/4_cts.tsv \
	    --route $(CENSUS_DIR)/dump/5_route.tsv --final $(CENSUS_DIR)/dump/6_final.tsv \
	    --eco $(CENSUS_DIR)/dump/7_eco.tsv \
	    --replay-cts $(CENSUS_DIR)/replay_cts/out --replay-route $(CENSUS_DIR)/replay_route/out \
	    --final-power $(CENSUS_FROZEN_SIGNOFF)/power/instances.tsv --final-report $(CENSUS_FROZEN_SIGNOFF)/report.json \
	    --eco-power $(CENSUS_ECO_SIGNOFF)/power/instances.tsv --eco-report $(CENSUS_ECO_SIGNOFF)/report.json \
	    --limits signoff/malabor_gs.limits.toml --fanout $(CENSUS_FANOUT) --span $(CENSUS_SPAN) \
	    --out $(CENSUS_DIR) 2>&1 | tee $(CENSUS_DIR)/census.log

# Census of the level on the updated kit, against release 1.0's ECO database
# The level has no ECO database. Its power comes from the level's sign-off
# folder, which must hold the power check's per-cell table. The release
# side is a census folder of the released build that this version of the
# census wrote, and make writes it when it is missing.
KIT2_CENSUS_DIR ?= $(KIT2_DIR)/census
KIT2_CENSUS_SCRIPTS ?= kit2
KIT2_CENSUS_SIGNOFF ?= build/signoff/malabor_gs_kit2
KIT2_CENSUS_LIMITS ?= signoff/malabor_gs_kit2.limits.toml
KIT2_RELEASE_BUILD ?= build
KIT2_RELEASE_CENSUS ?= build/census_release

kit2-census:
	@test -n "$(KIT2_PNR)" || { echo "census: FAIL, the level's make include (KIT2_PNR) is not read"; exit 1; }
	@test -f $(KIT2_CENSUS_SIGNOFF)/power/instances.tsv -a -f $(KIT2_CENSUS_SIGNOFF)/report.json \
	    || { echo "census: FAIL, $(KIT2_CENSUS_SIGNOFF) holds no power/instances.tsv and report.json;" \
	        "run the level's sign-off with its power check, or set KIT2_CENSUS_SIGNOFF to a folder that has them"; \
	        exit 1; }
	@test -f $(KIT2_RELEASE_CENSUS)/eco_cells.tsv \
	    || $(MAKE) --no-print-directory census CENSUS_BUILD=$(KIT2_RELEASE_BUILD) CENSUS_DIR=$(KIT2_RELEASE_CENSUS)
	$(call census_layout,$(KIT2_PNR),$(KIT2_NETLIST),$(KIT2_CENSUS_SCRIPTS),$(KIT2_ENV),$(KIT2_CENSUS_DIR))

	# Count, classify and group
	python3 -B scripts/census.py report --name kit2 --synth $(KIT2_NETLIST) \
	    --place $(KIT2_CENSUS_DIR)/dump/3_place.tsv --cts $(KIT2_CENSUS_DIR)/dump/4_cts.tsv \
	    --route $(KIT2_CENSUS_DIR)/dump/5_route.tsv --final $(KIT2_CENSUS_DIR)/dump/6_final.tsv \
	    --replay-cts $(KIT2_CENSUS_DIR)/replay_cts/out --replay-route $(KIT2_CENSUS_DIR)/replay_route/out \
	    --final-power $(KIT2_CENSUS_SIGNOFF)/power/instances.tsv --final-report $(KIT2_CENSUS_SIGNOFF)/report.json \
	    --limits $(KIT2_CENSUS_LIMITS) --fanout $(CENSUS_FANOUT) --span $(CENSUS_SPAN) \
	    --out $(KIT2_CENSUS_DIR) 2>&1 | tee $(KIT2_CENSUS_DIR)/census.log

	# Compare with the released ECO database
	python3 -B scripts/census.py compare \
	    --release $(KIT2_RELEASE_CENSUS) --release-name eco --release-label "release 1.0 ECO" \
	    --release-report $(KIT2_RELEASE_BUILD)/signoff/malabor_gs_eco/report.json \
	    --release-timing $(KIT2_RELEASE_BUILD)/eco/reports/7_eco.rpt \
	    --level $(KIT2_CENSUS_DIR) --level-name kit2 --level-label kit2 \
	    --level-report $(KIT2_CENSUS_SIGNOFF)/report.json --level-timing $(KIT2_PNR)/reports/6_final.rpt \
	    --out $(KIT2_CENSUS_DIR)/compare.rst 2>&1 | tee $(KIT2_CENSUS_DIR)/compare.log
