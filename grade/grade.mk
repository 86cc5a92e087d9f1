# Release 1.3: the 1.1 GHz speed grade of release 1.2's block. The patched
# RTL of release 1.2 (eco/eco.mk) is implemented again from synthesis by the
# Makefile's own rules and flow scripts, in the same floorplan and pins,
# with the grade's constraints (core clock 909 ps) and settings. Release
# 1.1's layout and the release 1.2 ECO on it are built as before.

GRADE := $(DESIGN)_1100mhz
GRADE_DIR := build/$(GRADE)
GRADE_SDC := constraints/func_1100mhz.sdc
GRADE_SHIFT_SDC := constraints/shift_1100mhz.sdc
GRADE_SETTINGS := grade/layout.tcl
GRADE_SIGNOFF := build/signoff/$(GRADE)
# The grade takes the same slot, so its floorplan takes the signal pins of
# release 1.1's placed layout, which releases 1.1 and 1.2 share.
GRADE_PIN_SOURCE := build/$(DESIGN)/3_2_stitch.def

# The Makefile again, on the grade's results folder, RTL, constraints and
# settings. The patched RTL is made first, in this make.
GRADE_MAKE = $(MAKE) --no-print-directory RESULTS=$(GRADE_DIR) SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	GRADE_SETUP=$(GRADE_SETTINGS) SIGNOFF_NAME=$(GRADE) RTL_INCLUDE=$(ECO_DIR)/rtl PIN_SOURCE=$(GRADE_PIN_SOURCE) \
	RTL_FILES="$(ECO_RTL_FILES)" RTL_DEPS="$(ECO_RTL_FILES) $(ECO_DIR)/rtl/beaune_ptr_config.vh" \
	REFERENCE_INCLUDE=$(ECO_DIR)/rtl

GRADE_STAGES := synth floorplan grid scan place stitch repair route cts scan-order post-cts detail-route eco finish \
	gds views hold-buffers equivalence equivalence-final check-floorplan
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-early grade-signoff grade-checks grade-picture grade-function ci-grade

# grade-STAGE: that stage of the Makefile (and those before it) for the grade,
# once the patched RTL and release 1.1's placed layout stand
$(addprefix grade-,$(GRADE_STAGES)): grade-%: eco1-rtl build/$(DESIGN)/3_2_stitch.odb
	+$(GRADE_MAKE) $*

# Sign-off's early checks on the grade's placed and stitched layout
grade-early: grade-stitch
	signoff run signoff/$(GRADE).toml --early $(GRADE_DIR)/3_2_stitch.def

# Sign-off's function checks on the grade's configuration
grade-function: eco1-sources
	signoff run signoff/$(GRADE).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_$(GRADE)

# Whole sign-off of the grade's layout, then the project's own checks on it
grade-signoff: eco1-sources eco1-gds grade-gds grade-views
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

grade-checks:
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks RESULTS=$(GRADE_DIR) SYNTH_DIR=$(GRADE_DIR)/synth \
		FUNC_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
		CLOCK_PARASITICS=$(GRADE_SIGNOFF)/parasitics/SS.spef VIEW_PARASITICS=$(GRADE_SIGNOFF)/parasitics \
		EQUIVALENCE_TARGET=grade-equivalence-final

# Small picture of the grade's final layout for the README
grade-picture: grade-finish
	DEF=$(GRADE_DIR)/6_final.def PICTURE=runs/$(GRADE)_final.png TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) scripts/layout_picture.tcl > $(GRADE_DIR)/picture.log 2>&1 || (tail -20 $(GRADE_DIR)/picture.log; exit 1)

# Continuous integration: the grade's flow through global placement, its
# floorplan checks and sign-off's early checks
ci-grade: grade-stitch grade-check-floorplan grade-early
