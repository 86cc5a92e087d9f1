# Tool command lines of the flow. The Makefile calls only these variables.
# Synthesis: gatesyn. Place and route: laypnr. Equivalence: eqcheck.

THREADS ?= 5

# Synthesis script: OUT_DIR PLATFORM_DIR SDC INCLUDE_DIR RTL_FILES...
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Reference for the equivalence check: $(call REFERENCE,OUT_FILE,FINDINGS_FILE) RTL_FILES...
# It also writes OUT_FILE.boxes, which the job reads beside both designs.
# REFERENCE_INCLUDE is the folder of the RTL's include files.
REFERENCE_INCLUDE ?= rtl
REFERENCE = gatesyn ref --top $(DESIGN) --threads $(THREADS) \
	$(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) -I $(REFERENCE_INCLUDE) --findings $(2) -o $(1)

# Findings that leave a reference value open. The job keeps golden_x: free,
# so the check stops on any of them before the search. Make the RTL defined
# there, because an open value makes the proof run out of time.
REFERENCE_OPEN_VALUES = grep -E '^(x|z|undriven|full_case|parallel_case) '

# Layout commands that only the functional ECO's steps call
ECO_HOOKS := tools/eco_hooks.tcl

# A layout step: the script runs in a fresh session and exits.
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -no_init -no_splash -threads $(THREADS) -exit

# Equivalence job: JOB_FILE. The RTL is proved against the synthesized
# netlist (tools/equivalence.yaml), and that netlist against the stitched
# layout with registers paired by name (tools/equivalence_layout.yaml).
EQUIVALENCE = eqcheck --config
