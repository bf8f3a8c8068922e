# Level malabor_gs_kit2_eco1: the block at 830 MHz on the updated kit
# The level is implemented anew from synthesis on by the stages of kit2/,
# and signs off their run in build/kit2.

KIT2_ECO1_DIR := $(KIT2_DIR)
KIT2_ECO1_PNR := $(KIT2_PNR)
KIT2_ECO1_DB := $(KIT2_PNR)/6_final
KIT2_ECO1_NETLIST := $(KIT2_NETLIST)
KIT2_ECO1_CONFIG := signoff/malabor_gs_kit2_eco1.toml

# Options of the level's sign-off run, such as --only or --out
KIT2_ECO1_SIGNOFF_FLAGS ?=
KIT2_ECO1_SIGNOFF = $(SIGNOFF) run -j 4 $(KIT2_ECO1_CONFIG) -D kit2_dir=$(KIT2_DIR) -D kit_dir=$(KIT_UPDATE_DIR)

.PHONY: kit2-eco1-gds kit2-eco1-signoff kit2-eco1-early kit2-eco1-function kit2-eco1-equivalence kit2-eco1-routed-picture

kit2-eco1-gds: $(KIT2_ECO1_DB).gds

# Sign-off of the level
kit2-eco1-signoff: $(KIT2_ECO1_DB).gds
	$(KIT2_ECO1_SIGNOFF) $(KIT2_ECO1_SIGNOFF_FLAGS)

# Constraints and taps before routing, on the placement
KIT2_ECO1_EARLY_OUT ?= build/signoff/malabor_gs_kit2_eco1.early

kit2-eco1-early: $(KIT2_PNR)/3_place.def
	$(KIT2_ECO1_SIGNOFF) --early $(KIT2_PNR)/3_place.def --out $(KIT2_ECO1_EARLY_OUT)

# Lock, design and bench checks on the sources
KIT2_ECO1_FUNCTION_OUT ?= build/signoff/malabor_gs_kit2_eco1.function

kit2-eco1-function: $(KIT_UPDATE_DIR)/banned_cells.txt
	$(KIT2_ECO1_SIGNOFF) --only lock,design,bench --out $(KIT2_ECO1_FUNCTION_OUT)

# Equivalence of the placed netlist with the sources
# The scan outputs leave both sides, since the chains are stitched only
# once the clock tree is built.
kit2-eco1-equivalence: $(KIT2_PNR)/3_place.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(KIT2_PNR)/3_place.v EQ_REMOVE_PORTS=scan_out \
	    EQ_HINTS=$(KIT2_SYNTH_DIR)/stages

# Draw the routed layout without its signal wires and shrink it for the README
KIT2_ECO1_PICTURE := $(KIT2_PNR)/6_final_routed.png

kit2-eco1-routed-picture: runs/malabor_gs_kit2_eco1_routed.png

runs/malabor_gs_kit2_eco1_routed.png: flow/routed_picture.tcl $(KIT2_ECO1_DB).def
	QT_QPA_PLATFORM=offscreen $(KIT2_ENV) PICTURE=$(KIT2_ECO1_PICTURE) $(OPENROAD) -exit -no_init flow/routed_picture.tcl 2>&1 \
	    | tee $(basename $(KIT2_ECO1_PICTURE)).log
	$(CONVERT) $(KIT2_ECO1_PICTURE) -resize 1200x -colors 32 -define png:exclude-chunk=date,time $@
