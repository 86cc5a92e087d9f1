# Release 1.4: the compact derivative of release 1.2's block. The patched
# RTL of release 1.2 (eco/eco.mk) is implemented again from synthesis by the
# Makefile's own rules and flow scripts at 1.0 GHz, in a 1.6:1 core sized
# for 56% starting utilization (compact/layout.tcl), with every signal pin
# on release 1.2's edge in release 1.2's order. After the flow's routed
# repair, a last repair reads sign-off's own extraction of the routed
# layout. Release 1.1's layout, the ECO on it and the 1.1 GHz grade are
# built as before.

COMPACT := $(DESIGN)_compact
COMPACT_DIR := build/$(COMPACT)
COMPACT_SETTINGS := compact/layout.tcl
COMPACT_SIGNOFF := build/signoff/$(COMPACT)
# Release 1.1's placed layout has the signal pins that releases 1.1 and 1.2
# share; the floorplan scales their places onto the smaller edges.
COMPACT_PIN_SOURCE := build/$(DESIGN)/3_2_stitch.def
COMPACT_POWER := signoff/$(COMPACT).power.toml

# The Makefile again, on the derivative's results folder, RTL and settings.
# Its final step starts from the repair on sign-off's extraction.
COMPACT_MAKE = $(MAKE) --no-print-directory RESULTS=$(COMPACT_DIR) GRADE_SETUP=$(COMPACT_SETTINGS) SIGNOFF_NAME=$(COMPACT) \
	RTL_INCLUDE=$(ECO_DIR)/rtl PIN_SOURCE=$(COMPACT_PIN_SOURCE) FINISH_FROM=5_4_signoff_repair \
	RTL_FILES="$(ECO_RTL_FILES)" RTL_DEPS="$(ECO_RTL_FILES) $(ECO_DIR)/rtl/beaune_ptr_config.vh" \
	REFERENCE_INCLUDE=$(ECO_DIR)/rtl

COMPACT_STAGES := synth floorplan grid scan place stitch repair route cts scan-order post-cts detail-route eco \
	signoff-repair finish gds views hold-buffers equivalence equivalence-final check-floorplan images
.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact-early compact-signoff compact-checks compact-picture \
	compact-function compact-power-sources ci-compact

# compact-STAGE: that stage of the Makefile (and those before it) for the
# derivative, once the patched RTL and release 1.1's placed layout stand
$(addprefix compact-,$(COMPACT_STAGES)): compact-%: eco1-rtl build/$(DESIGN)/3_2_stitch.odb
	+$(COMPACT_MAKE) $*

# Sign-off's early checks on the derivative's placed and stitched layout
compact-early: compact-stitch
	signoff run signoff/$(COMPACT).toml --early $(COMPACT_DIR)/3_2_stitch.def

# Sign-off's function checks on the derivative's configuration
compact-function: eco1-sources
	signoff run signoff/$(COMPACT).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_$(COMPACT)

# Whole sign-off of the derivative's layout, then the project's own checks
compact-signoff: eco1-sources eco1-gds compact-gds compact-views
	signoff run signoff/$(COMPACT).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

compact-checks:
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks RESULTS=$(COMPACT_DIR) SYNTH_DIR=$(COMPACT_DIR)/synth \
		GRADE_SETUP=$(COMPACT_SETTINGS) POWER_SOURCES=$(COMPACT_POWER) \
		CLOCK_PARASITICS=$(COMPACT_SIGNOFF)/parasitics/SS.spef VIEW_PARASITICS=$(COMPACT_SIGNOFF)/parasitics \
		EQUIVALENCE_TARGET=compact-equivalence-final

# Bump feed points of the derivative's die for sign-off
compact-power-sources:
	GRADE_SETUP=$(COMPACT_SETTINGS) tclsh scripts/make_power_sources.tcl > $(COMPACT_POWER)

# Small picture of the derivative's final layout for the README
compact-picture: compact-finish
	DEF=$(COMPACT_DIR)/6_final.def PICTURE=runs/$(COMPACT)_final.png TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) scripts/layout_picture.tcl > $(COMPACT_DIR)/picture.log 2>&1 || (tail -20 $(COMPACT_DIR)/picture.log; exit 1)

# Continuous integration: the derivative's flow through global placement,
# its floorplan checks and sign-off's early checks
ci-compact: compact-stitch compact-check-floorplan compact-early

# The grade's and the derivative's flows through global placement side by
# side, each at the flow's own thread count, then both equivalence checks
# and both sets of sign-off's early checks side by side, for continuous
# integration.
.PHONY: side-by-side-stitch side-by-side-equivalence side-by-side-early
side-by-side-stitch: eco1-rtl build/$(DESIGN)/3_2_stitch.odb
	$(MAKE) --no-print-directory -j 2 grade-stitch compact-stitch
side-by-side-equivalence: side-by-side-stitch
	$(MAKE) --no-print-directory -j 2 grade-equivalence compact-equivalence
side-by-side-early: side-by-side-stitch
	$(MAKE) --no-print-directory -j 2 grade-early compact-early
