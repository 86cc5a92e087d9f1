# Tool command lines of the flow. The Makefile calls only these variables.
# Synthesis: gatesyn. Place and route: laypnr. Equivalence: eqcheck.

THREADS ?= 5

# Synthesis script: OUT_DIR PLATFORM_DIR SDC INCLUDE_DIR RTL_FILES...
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Reference for the equivalence check: OUT_FILE RTL_FILES...
REFERENCE = gatesyn ref --top $(DESIGN) --threads $(THREADS) \
	$(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) -I rtl -o

# A layout step: the script runs in a fresh session and exits.
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Equivalence job: JOB_FILE. The RTL is proved against the synthesized
# netlist (tools/equivalence.yaml), and that netlist against the stitched
# layout with registers paired by name (tools/equivalence_layout.yaml).
EQUIVALENCE = eqcheck --config
