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

.PHONY: census

census:
	rm -rf $(CENSUS_DIR)
	mkdir -p $(CENSUS_DIR)/dump $(CENSUS_DIR)/replay_cts $(CENSUS_DIR)/replay_route
	@echo "census: reading $(CENSUS_BUILD), writing $(CENSUS_DIR)"

	# Dump the cells and nets of every stage database and of the ECO
	for stage in $(CENSUS_STAGES); do \
	    CENSUS_DB=$(CENSUS_PNR)/$$stage.odb CENSUS_OUT=$(CENSUS_DIR)/dump/$$stage.tsv \
	        $(CENSUS_PINNED) $(PNR) scripts/census_dump.tcl > $(CENSUS_DIR)/dump/$$stage.log 2>&1 \
	        || { tail -20 $(CENSUS_DIR)/dump/$$stage.log; exit 1; }; \
	    grep '^census_dump:' $(CENSUS_DIR)/dump/$$stage.log; \
	done
	CENSUS_DB=$(CENSUS_ECO)/7_eco.odb CENSUS_OUT=$(CENSUS_DIR)/dump/7_eco.tsv \
	    $(CENSUS_PINNED) $(PNR) scripts/census_dump.tcl > $(CENSUS_DIR)/dump/7_eco.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/dump/7_eco.log; exit 1; }
	grep '^census_dump:' $(CENSUS_DIR)/dump/7_eco.log

	# List the pins that each stage's hold buffers drive
	python3 -B scripts/census.py hold-pins --synth $(CENSUS_SYNTH) --before $(CENSUS_DIR)/dump/3_place.tsv \
	    --after $(CENSUS_DIR)/dump/4_cts.tsv --out $(CENSUS_DIR)/replay_cts/pins.txt
	python3 -B scripts/census.py hold-pins --synth $(CENSUS_SYNTH) --before $(CENSUS_DIR)/dump/4_cts.tsv \
	    --after $(CENSUS_DIR)/dump/5_route.tsv --out $(CENSUS_DIR)/replay_route/pins.txt

	# Replay the clock tree and routing stages up to their last hold repair
	# Each replay reads the stage's input database through a link in its own
	# folder, so that everything that the stage writes lands there.
	ln -s $(abspath $(CENSUS_PNR)/3_place.odb) $(CENSUS_DIR)/replay_cts/3_place.odb
	ln -s $(abspath $(CENSUS_PNR)/4_cts.odb) $(CENSUS_DIR)/replay_route/4_cts.odb
	for stage in cts route; do \
	    replay=$(CENSUS_DIR)/replay_$$stage; \
	    python3 -B scripts/census.py replay-script --stage-script flow/$$stage.tcl --hooks scripts/census_replay.tcl \
	        --threads 4 --out $$replay/replay.tcl; \
	    echo "census: replaying flow/$$stage.tcl, log $$replay/replay.log"; \
	    CENSUS_REPLAY_OUT=$$replay/out CENSUS_PINS=$$replay/pins.txt NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) \
	        RESULTS=$$replay $(CENSUS_PINNED) $(PNR) $$replay/replay.tcl > $$replay/replay.log 2>&1 \
	        || { tail -20 $$replay/replay.log; exit 1; }; \
	    grep -E '^census_replay:|RSZ-0032' $$replay/replay.log; \
	done

	# Count, classify and group
	python3 -B scripts/census.py report --synth $(CENSUS_SYNTH) --settings flow/settings.tcl \
	    --place $(CENSUS_DIR)/dump/3_place.tsv --cts $(CENSUS_DIR)/dump/4_cts.tsv \
	    --route $(CENSUS_DIR)/dump/5_route.tsv --final $(CENSUS_DIR)/dump/6_final.tsv \
	    --eco $(CENSUS_DIR)/dump/7_eco.tsv \
	    --replay-cts $(CENSUS_DIR)/replay_cts/out --replay-route $(CENSUS_DIR)/replay_route/out \
	    --frozen-power $(CENSUS_FROZEN_SIGNOFF)/power/instances.tsv --frozen-report $(CENSUS_FROZEN_SIGNOFF)/report.json \
	    --eco-power $(CENSUS_ECO_SIGNOFF)/power/instances.tsv --eco-report $(CENSUS_ECO_SIGNOFF)/report.json \
	    --limits signoff/malabor_gs.limits.toml --fanout $(CENSUS_FANOUT) --span $(CENSUS_SPAN) \
	    --out $(CENSUS_DIR) 2>&1 | tee $(CENSUS_DIR)/census.log
