# Release 1.2: functional ECO on the routed layout of release 1.1, a 28-bit
# token epoch. The RTL, model and testbench of release 1.1 stay as they are;
# their patches in eco/ are applied to copies under build/eco1.

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco1-rtl eco1-sources eco1-synth ci-eco1-function

# Patched copy of the RTL
eco1-rtl: $(ECO_DIR)/rtl.done
$(ECO_DIR)/rtl.done: $(call stamp,eco/rtl.patch $(RTL_DEPS))
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/
	patch -s -p1 -d $(ECO_DIR) < eco/rtl.patch || { echo "FAIL eco1-rtl: eco/rtl.patch does not apply"; exit 1; }
	touch $@

# Patched copies of the reference model and the testbench
eco1-sources: $(ECO_DIR)/sources.done
$(ECO_DIR)/sources.done: $(ECO_DIR)/rtl.done $(call stamp,eco/model.patch eco/tb.patch model/ptr_model.sv tb/beaune_ptr_tb.sv)
	rm -rf $(ECO_DIR)/model $(ECO_DIR)/tb
	cp -r model tb $(ECO_DIR)/
	for patch in eco/model.patch eco/tb.patch; do \
		patch -s -p1 -d $(ECO_DIR) < $$patch || { echo "FAIL eco1-sources: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Sign-off's function checks on the patched copies, for continuous integration
ci-eco1-function: eco1-sources
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_$(ECO)

# Synthesis of the patched RTL, with the script and constraints of release 1.1
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
eco1-synth: $(ECO_SYNTH_DIR)/synth.v
$(ECO_SYNTH_DIR)/synth.v: $(ECO_DIR)/rtl.done $(call stamp,tools/synth.tcl $(SDC))
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO_SYNTH_DIR) $(PLATFORM_DIR) $(SDC) $(ECO_DIR)/rtl $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# Edits: the cones of the changed endpoints, from both synthesized netlists
eco1-edits: $(ECO_DIR)/cone_edits.tcl
$(ECO_DIR)/cone_edits.tcl: $(call stamp,eco/cone_patch.py $(SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/synth.v)
	python3 eco/cone_patch.py --old $(SYNTH_DIR)/synth.v --new $(ECO_SYNTH_DIR)/synth.v \
		$(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) --tcl $@ --report $(ECO_DIR)/cone_report.tsv

# Layout stages on release 1.1's routed database
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) RESULTS=$(ECO_DIR) ECO_HOOKS=$(ECO_HOOKS)
ECO_DEPS := $(ECO_HOOKS) flow/corners.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/eco.tcl flow/scan.tcl $(MODE_SDCS) $(FLOW_DEPS)
ECO_EDIT_EXTRACTION := build/signoff/$(DESIGN)_$(ECO)_edit
$(ECO_DIR)/5_1_edit.odb $(ECO_DIR)/5_3_eco.odb $(ECO_DIR)/6_final.odb $(ECO_DIR)/views/$(DESIGN).lef: THREADS = $(BACKEND_THREADS)

.PHONY: eco1-edits eco1-edit eco1-repair eco1-finish eco1-gds eco1-views eco1-equivalence eco1-signoff eco1-checks
eco1-edit: $(ECO_DIR)/5_1_edit.odb
$(ECO_DIR)/5_1_edit.odb: $(call stamp,eco/layout_edit.tcl $(ECO_DIR)/cone_edits.tcl $(RESULTS)/6_final.odb $(ECO_DEPS))
	$(ECO_ENV) ECO_START=$(RESULTS)/6_final.odb ECO_EDITS=$(ECO_DIR)/cone_edits.tcl $(LAYOUT) eco/layout_edit.tcl \
		> $(ECO_DIR)/5_1_edit.log 2>&1 || (tail -30 $(ECO_DIR)/5_1_edit.log; exit 1)

# Sign-off's extraction of the edited layout, for the repair that follows
$(ECO_EDIT_EXTRACTION)/parasitics/SS.spef $(ECO_EDIT_EXTRACTION)/parasitics/FF.spef &: \
		$(call stamp,$(ECO_DIR)/5_1_edit.odb signoff/$(DESIGN)_$(ECO).toml)
	signoff run signoff/$(DESIGN)_$(ECO).toml -D layout=5_1_edit --only parasitics -j $(BACKEND_THREADS) \
		--out $(ECO_EDIT_EXTRACTION) > $(ECO_DIR)/edit_extraction.log 2>&1 || (tail -20 $(ECO_DIR)/edit_extraction.log; exit 1)
	@for corner in SS FF; do test -s $(ECO_EDIT_EXTRACTION)/parasitics/$$corner.spef \
		|| { echo "FAIL eco1: sign-off's extraction wrote no $$corner.spef"; exit 1; }; done

eco1-repair: $(ECO_DIR)/5_3_eco.odb
$(ECO_DIR)/5_3_eco.odb: $(call stamp,eco/layout_repair.tcl $(ECO_DIR)/5_1_edit.odb $(ECO_EDIT_EXTRACTION)/parasitics/SS.spef \
		$(ECO_EDIT_EXTRACTION)/parasitics/FF.spef $(ECO_DEPS))
	$(ECO_ENV) SIGNOFF_PARASITICS=$(ECO_EDIT_EXTRACTION)/parasitics $(LAYOUT) eco/layout_repair.tcl \
		> $(ECO_DIR)/5_3_eco.log 2>&1 || (tail -30 $(ECO_DIR)/5_3_eco.log; exit 1)

# Final database, DEF and netlists, by release 1.1's own final step
eco1-finish: $(ECO_DIR)/6_final.odb
$(ECO_DIR)/6_final.odb: $(call stamp,flow/finish.tcl $(ECO_DIR)/5_3_eco.odb $(ECO_DEPS))
	$(ECO_ENV) $(LAYOUT) flow/finish.tcl > $(ECO_DIR)/6_final.log 2>&1 || (tail -30 $(ECO_DIR)/6_final.log; exit 1)

eco1-gds: $(ECO_DIR)/6_final.gds
$(ECO_DIR)/6_final.gds: $(call stamp,flow/gds/merge_gds.py $(ECO_DIR)/6_final.odb $(TECH_DIR)/asap7_tech_7m.lef)
	$(PYTHON_EXE) flow/gds/merge_gds.py --def $(ECO_DIR)/6_final.def --tech $(TECH_DIR)/asap7_7m.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --top $(DESIGN) \
		--allow-empty 'fakeregfile_128x64' --out $@ $(KIT_GDS) > $(ECO_DIR)/6_final_gds.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/6_final_gds.log; exit 1)

# Hand-off views of the ECO layout, as release 1.1's are made
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_EXTRACTION := build/signoff/$(DESIGN)_$(ECO)_views
ECO_VIEW_PARASITICS := $(ECO_VIEW_EXTRACTION)/parasitics
ECO_VIEW_SPEFS := $(foreach corner,SS TT FF,$(ECO_VIEW_PARASITICS)/$(corner).spef)
ECO_TIMING_VIEWS := $(ECO_VIEWS)/$(DESIGN)_func.sdc $(foreach corner,ss tt ff,$(ECO_VIEWS)/$(DESIGN)_$(corner).lib \
	$(ECO_VIEWS)/$(DESIGN)_shift_$(corner).lib $(ECO_VIEWS)/$(DESIGN)_$(corner).spef)

$(ECO_VIEW_SPEFS) &: $(call stamp,$(ECO_DIR)/6_final.def signoff/$(DESIGN)_$(ECO).toml)
	signoff run signoff/$(DESIGN)_$(ECO).toml --only parasitics -j $(BACKEND_THREADS) --out $(ECO_VIEW_EXTRACTION) \
		> $(ECO_DIR)/views_extraction.log 2>&1 || (tail -20 $(ECO_DIR)/views_extraction.log; exit 1)
	@for spef in $(ECO_VIEW_SPEFS); do test -s $$spef || { echo "FAIL eco1-views: sign-off's extraction wrote no $$spef"; exit 1; }; done

eco1-views: $(ECO_VIEWS)/$(DESIGN).lef $(ECO_TIMING_VIEWS)

$(ECO_VIEWS)/$(DESIGN).lef: $(call stamp,flow/views.tcl $(ECO_DIR)/6_final.odb $(FLOW_DEPS))
	mkdir -p $(ECO_VIEWS)
	VIEW=layout $(ECO_ENV) $(LAYOUT) flow/views.tcl > $(ECO_VIEWS)/views_layout.log 2>&1 \
		|| (tail -30 $(ECO_VIEWS)/views_layout.log; exit 1)

$(ECO_VIEWS)/$(DESIGN)_func.sdc $(ECO_VIEWS)/$(DESIGN)_shift.sdc &: \
		$(call stamp,flow/views.tcl flow/corners.tcl $(MODE_SDCS) $(ECO_DIR)/6_final.odb $(ECO_VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(ECO_VIEWS)
	VIEW=constraints VIEW_PARASITICS=$(ECO_VIEW_PARASITICS) $(ECO_ENV) $(LAYOUT) flow/views.tcl > $(ECO_VIEWS)/views_constraints.log 2>&1 \
		|| (tail -30 $(ECO_VIEWS)/views_constraints.log; exit 1)

$(ECO_VIEWS)/$(DESIGN)_%.lib $(ECO_VIEWS)/$(DESIGN)_shift_%.lib: THREADS = $(BACKEND_THREADS)
$(ECO_VIEWS)/$(DESIGN)_%.lib: $(call stamp,flow/views.tcl flow/corners.tcl $(SDC) $(ECO_DIR)/6_final.odb $(ECO_VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(ECO_VIEWS)
	VIEW=model MODE=func CORNER=$(shell echo $* | tr a-z A-Z) VIEW_PARASITICS=$(ECO_VIEW_PARASITICS) $(ECO_ENV) $(LAYOUT) \
		flow/views.tcl > $(ECO_VIEWS)/views_$*.log 2>&1 || (tail -30 $(ECO_VIEWS)/views_$*.log; exit 1)

$(ECO_VIEWS)/$(DESIGN)_shift_%.lib: $(call stamp,flow/views.tcl flow/corners.tcl $(SHIFT_SDC) $(ECO_DIR)/6_final.odb $(ECO_VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(ECO_VIEWS)
	VIEW=model MODE=shift CORNER=$(shell echo $* | tr a-z A-Z) VIEW_PARASITICS=$(ECO_VIEW_PARASITICS) $(ECO_ENV) $(LAYOUT) \
		flow/views.tcl > $(ECO_VIEWS)/views_shift_$*.log 2>&1 || (tail -30 $(ECO_VIEWS)/views_shift_$*.log; exit 1)

$(ECO_VIEWS)/$(DESIGN)_%.spef: $(call stamp,$(ECO_VIEW_SPEFS))
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_VIEW_PARASITICS)/$(shell echo $* | tr a-z A-Z).spef $@

# Equivalence of the ECO's final netlist with the patched RTL, scan held off
eco1-equivalence: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory equivalence-run EQ_RTL_FILES="$(ECO_RTL_FILES)" EQ_SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQ_RESULTS=$(ECO_DIR) EQ_LAYOUT_NETLIST=$(ECO_DIR)/6_final_functional.v \
		EQ_DIR=$(abspath $(ECO_DIR))/equivalence_final REFERENCE_INCLUDE=$(ECO_DIR)/rtl

# Sign-off of the ECO layout, then the project's own checks on it
ECO_SIGNOFF := build/signoff/$(DESIGN)_$(ECO)
eco1-signoff: eco1-sources eco1-gds eco1-views
	signoff run signoff/$(DESIGN)_$(ECO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco1-checks:
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks RESULTS=$(ECO_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
		CLOCK_PARASITICS=$(ECO_SIGNOFF)/parasitics/SS.spef VIEW_PARASITICS=$(ECO_SIGNOFF)/parasitics \
		EQUIVALENCE_TARGET=eco1-equivalence EQUIVALENCE_ARGS="RESULTS=$(RESULTS) SYNTH_DIR=$(SYNTH_DIR)"

# The [frozen] exceptions of the ECO's configuration, from its own records
.PHONY: eco1-frozen-list
eco1-frozen-list: $(ECO_DIR)/5_1_edit.odb
	python3 eco/frozen_except.py --removed $(ECO_DIR)/eco_removed.txt --edits $(ECO_DIR)/cone_edits.tcl \
		--config signoff/$(DESIGN)_$(ECO).toml

# Small picture of the ECO layout for the README
.PHONY: eco1-picture
eco1-picture: $(ECO_DIR)/6_final.odb
	DEF=$(ECO_DIR)/6_final.def PICTURE=runs/$(DESIGN)_eco1_final.png TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) scripts/layout_picture.tcl > $(ECO_DIR)/picture.log 2>&1 || (tail -20 $(ECO_DIR)/picture.log; exit 1)
