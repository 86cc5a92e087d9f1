# Beaune-PTR build: technology, synthesis, layout through global route, checks

include flow/beaune_ptr/config.mk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_DIR := build/tech
RESULTS := build/$(DESIGN)
SYNTH_DIR := $(RESULTS)/synth
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

# Content stamps
# A stage depends on the stamps of its inputs. A stamp is rewritten only when
# its file's content changes, so a stage is redone for a changed input and
# not for a new date.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $< | cut -d' ' -f1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
FORCE:
.PHONY: FORCE

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_DEPS := $(RTL_FILES) rtl/beaune_ptr_config.vh
RTL_INCLUDE ?= rtl
# A speed grade builds with its own constraints and settings (grade/grade.mk);
# the 1.0 GHz grade's are the defaults.
# PIN_SOURCE, a DEF whose signal pins the floorplan takes as they stand.
GRADE_SETUP ?=
PIN_SOURCE ?=
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) RESULTS=$(RESULTS) FUNC_SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
	$(if $(GRADE_SETUP),GRADE_SETUP=$(GRADE_SETUP)) $(if $(PIN_SOURCE),PIN_SOURCE=$(PIN_SOURCE))
FLOW_DEPS := tools/layout_hooks.tcl flow/setup.tcl flow/checks.tcl flow/$(DESIGN)/setup.tcl $(SDC) $(SHIFT_SDC) $(TECH_DIR)/asap7_tech_7m.lef \
	$(GRADE_SETUP)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all ci ci-function hold-buffers picture tech synth size floorplan grid scan place stitch ci-flow equivalence early \
	check-floorplan repair route images power-sources clean
.DELETE_ON_ERROR:

all: ci-flow

# Continuous integration: the bench, its coverage and mutants, the bench at
# two converters, the flow through placement with its checks, then the final
# netlist, whose chains are stitched again after the tree, with its
# equivalence and scan checks. Release 1.2's patched copies follow: their
# bench, coverage and mutants, the directed epoch bench, the refill proof
# and its failure on a wrong threshold, and the ECO's edits. Release 1.5's
# function checks run beside release 1.2's, and its directed bench and store
# proof run on its RTL and fail on release 1.2's. Then the
# 1.1 GHz grade's and the compact derivative's flows through global
# placement, side by side, with their equivalence, floorplan checks and
# sign-off's early checks. Every step runs, and the count is of the steps
# that passed.
CI_STEPS := ci-function bench-converters-2 stitch equivalence early check-floorplan \
	equivalence-final check-scan-chains check-scan-shift \
	side-by-side-function eco1-epoch eco1-formal eco1-formal-wrong-threshold eco1-edits \
	eco2-epoch eco2-epoch-1-2 eco2-formal eco2-formal-1-2 \
	side-by-side-stitch side-by-side-equivalence grade-check-floorplan compact-check-floorplan side-by-side-early
ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# Seven-layer technology
tech: $(TECH_DIR)/asap7_tech_7m.lef
$(TECH_DIR)/asap7_tech_7m.lef: $(call stamp,flow/tech/make_tech.tcl)
	tclsh flow/tech/make_tech.tcl $(PLATFORM_DIR) $(TECH_DIR)

# Synthesis
synth: $(SYNTH_DIR)/synth.v
$(SYNTH_DIR)/synth.v: $(call stamp,tools/synth.tcl $(SDC) $(RTL_DEPS))
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(PLATFORM_DIR) $(SDC) $(RTL_INCLUDE) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# Size projection for both converter counts, from a copy of the RTL
size: $(SYNTH_DIR)/synth.v
	rm -rf $(RESULTS)/size && mkdir -p $(RESULTS)/size/rtl
	cp rtl/* $(RESULTS)/size/rtl/
	sed -i 's/`define BEAUNE_CONVERTERS .*/`define BEAUNE_CONVERTERS 2/' $(RESULTS)/size/rtl/beaune_ptr_config.vh
	$(SYNTHESIZE) $(RESULTS)/size $(PLATFORM_DIR) $(SDC) $(RESULTS)/size/rtl \
		$(addprefix $(RESULTS)/size/rtl/,$(notdir $(RTL_FILES))) > $(RESULTS)/size/synth.log 2>&1
	tclsh scripts/project_size.tcl $(SYNTH_DIR)/cells.rpt $(RESULTS)/size/cells.rpt

# Floorplan, grid and scan flops
floorplan: $(RESULTS)/2_1_floorplan.odb
$(RESULTS)/2_1_floorplan.odb: $(call stamp,flow/$(DESIGN)/floorplan.tcl $(SYNTH_DIR)/synth.v $(PIN_SOURCE) $(FLOW_DEPS))
	$(LAYOUT_ENV) NETLIST=$(SYNTH_DIR)/synth.v $(LAYOUT) flow/$(DESIGN)/floorplan.tcl > $(RESULTS)/2_1_floorplan.log 2>&1 \
		|| (tail -30 $(RESULTS)/2_1_floorplan.log; exit 1)

grid: $(RESULTS)/2_2_grid.odb
$(RESULTS)/2_2_grid.odb: $(call stamp,flow/$(DESIGN)/grid.tcl flow/$(DESIGN)/bumps.tcl $(RESULTS)/2_1_floorplan.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/$(DESIGN)/grid.tcl > $(RESULTS)/2_2_grid.log 2>&1 \
		|| (tail -30 $(RESULTS)/2_2_grid.log; exit 1)

scan: $(RESULTS)/2_3_scan.odb
$(RESULTS)/2_3_scan.odb: $(call stamp,flow/scan_swap.tcl $(RESULTS)/2_2_grid.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/scan_swap.tcl > $(RESULTS)/2_3_scan.log 2>&1 \
		|| (tail -30 $(RESULTS)/2_3_scan.log; exit 1)

# Global placement and scan stitching
place: $(RESULTS)/3_1_place.odb
$(RESULTS)/3_1_place.odb: $(call stamp,flow/place.tcl $(RESULTS)/2_3_scan.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(RESULTS)/3_1_place.log 2>&1 \
		|| (tail -30 $(RESULTS)/3_1_place.log; exit 1)

stitch: $(RESULTS)/3_2_stitch.odb
$(RESULTS)/3_2_stitch.odb: $(call stamp,flow/scan_stitch.tcl flow/scan.tcl $(RESULTS)/3_1_place.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/scan_stitch.tcl > $(RESULTS)/3_2_stitch.log 2>&1 \
		|| (tail -30 $(RESULTS)/3_2_stitch.log; exit 1)

# Continuous integration: the flow through placement, then its checks
ci-flow: stitch equivalence early check-floorplan

# Equivalence of the stitched netlist with the RTL through the synthesized
# netlist, scan held off. The checker runs in the physical folder (cd -P),
# because it refuses a path through a symbolic link such as build.
EQ_DIR = $(abspath $(RESULTS))/equivalence
REFERENCE_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(LIB_DIR)/fakeregfile_128x64.lib
EQ_LAYOUT_NETLIST = $(RESULTS)/3_2_stitch_functional.v
EQ_RTL_FILES = $(RTL_FILES)
EQ_SYNTH_DIR = $(SYNTH_DIR)
EQ_RESULTS = $(RESULTS)
.PHONY: equivalence-run
equivalence: $(RESULTS)/3_2_stitch.odb
	$(MAKE) --no-print-directory equivalence-run

# The steps alone, on the netlists that the EQ_ variables name
equivalence-run:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/synthesis/inputs $(EQ_DIR)/layout/inputs
	$(call REFERENCE,$(EQ_DIR)/synthesis/inputs/reference.v,$(EQ_DIR)/reference.findings) $(EQ_RTL_FILES) \
		> $(EQ_DIR)/reference.log 2>&1 || (tail -20 $(EQ_DIR)/reference.log; exit 1)
	open=$$($(REFERENCE_OPEN_VALUES) -c $(EQ_DIR)/reference.findings); test "$$open" = 0 \
		|| { $(REFERENCE_OPEN_VALUES) $(EQ_DIR)/reference.findings; echo "open values in the reference: $$open"; exit 1; }
	cp $(EQ_SYNTH_DIR)/synth.v $(EQ_DIR)/synthesis/inputs/synth.v
	cp -r $(EQ_SYNTH_DIR)/stages $(EQ_DIR)/synthesis/inputs/stages
	$(LAYOUT_ENV) RESULTS=$(EQ_RESULTS) NETLIST=$(EQ_SYNTH_DIR)/synth.v $(LAYOUT) flow/functional_netlist.tcl > $(EQ_DIR)/functional.log 2>&1
	cp $(EQ_RESULTS)/synth_functional.v $(EQ_DIR)/layout/inputs/synth_functional.v
	cp $(EQ_LAYOUT_NETLIST) $(EQ_DIR)/layout/inputs/netlist.v
	for step in synthesis layout; do \
		job=tools/equivalence.yaml; [ $$step = layout ] && job=tools/equivalence_layout.yaml; \
		sed -e 's|@LIBS@|$(foreach lib,$(REFERENCE_LIBS),"$(lib)",)|; s|,\]|]|' $$job > $(EQ_DIR)/$$step/job.yaml; \
		(cd -P $(EQ_DIR)/$$step && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1) || { tail -20 $(EQ_DIR)/$$step/equivalence.log; exit 1; }; \
		tail -1 $(EQ_DIR)/$$step/equivalence.log; \
	done

# The same check on the final netlist, whose chains were stitched again in
# clock-tree order and which holds the tree and the repair cells
.PHONY: equivalence-final
equivalence-final: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equivalence EQ_LAYOUT_NETLIST=$(RESULTS)/6_final_functional.v \
		EQ_DIR=$(abspath $(RESULTS))/equivalence_final

# Sign-off's early checks on the placed and stitched layout
early: $(RESULTS)/3_2_stitch.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_2_stitch.def

# Floorplan and scan targets on the placed layout
check-floorplan: $(RESULTS)/3_2_stitch.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1 \
		|| (tail -30 $(RESULTS)/check_floorplan.log; exit 1)
	grep -E '^(PASS|FAIL)' $(RESULTS)/check_floorplan.log
check-floorplan: export DEF = $(RESULTS)/3_2_stitch.def
check-floorplan: export TECH_DIR := $(TECH_DIR)
check-floorplan: export PLATFORM_DIR := $(PLATFORM_DIR)
check-floorplan: export SYNTH_CELLS = $(SYNTH_DIR)/cells.rpt
check-floorplan: export FUNC_SDC := $(SDC)

# After CI: repair after placement, then global route
repair: $(RESULTS)/3_3_repair.odb
$(RESULTS)/3_3_repair.odb: $(call stamp,flow/repair.tcl $(RESULTS)/3_2_stitch.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/repair.tcl > $(RESULTS)/3_3_repair.log 2>&1 \
		|| (tail -30 $(RESULTS)/3_3_repair.log; exit 1)

route: $(RESULTS)/5_1_route.odb
$(RESULTS)/5_1_route.odb: $(call stamp,flow/global_route.tcl $(RESULTS)/3_3_repair.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/global_route.tcl > $(RESULTS)/5_1_route.log 2>&1 \
		|| (tail -30 $(RESULTS)/5_1_route.log; exit 1)

# Layout and congestion pictures for runs/
IMAGE_PREFIX ?= runs/$(DESIGN)_route
images: $(RESULTS)/5_1_route.odb
	DEF=$(RESULTS)/5_1_route.def IMAGE_PREFIX=$(IMAGE_PREFIX) TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) scripts/layout_images.tcl > $(RESULTS)/images.log 2>&1 || (tail -20 $(RESULTS)/images.log; exit 1)

# Small picture of the final layout for the README
picture: $(RESULTS)/6_final.odb
	DEF=$(RESULTS)/6_final.def PICTURE=runs/$(DESIGN)_final.png TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) scripts/layout_picture.tcl > $(RESULTS)/picture.log 2>&1 || (tail -20 $(RESULTS)/picture.log; exit 1)

# Hold buffers of each back-end stage, by the pins that their chains end on
HOLD_STAGES := 4_3_post_cts 5_2_route 5_3_eco 6_final
hold-buffers: $(RESULTS)/6_final.odb
	@for stage in $(HOLD_STAGES); do \
		LAYOUT_DEF=$(RESULTS)/$$stage.def TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
			$(OPENROAD) scripts/hold_buffers.tcl > $(RESULTS)/hold_buffers_$$stage.log 2>&1 \
			|| { tail -5 $(RESULTS)/hold_buffers_$$stage.log; exit 1; }; \
		grep -v -E '^\[(INFO|WARNING)' $(RESULTS)/hold_buffers_$$stage.log; \
	done

# Bump feed points for sign-off, from the outline
power-sources:
	tclsh scripts/make_power_sources.tcl > signoff/$(DESIGN).power.toml

clean:
	rm -rf $(RESULTS) $(TECH_DIR)

# Back end after placement, and the project's own checks
include flow/backend.mk
include scripts/checks.mk
include tests/converters.mk
include eco/eco.mk
include eco/eco2.mk
include tests/eco1_formal.mk
include tests/eco2_formal.mk
include tests/eco1_epoch.mk
include tests/eco2_epoch.mk
include grade/grade.mk
include compact/compact.mk
include scripts/compare.mk
