# Release 1.5: metal-only ECO on release 1.2's routed layout, every decoded
# order stores its refilled token bucket. Its patches follow release 1.2's on
# copies under build/eco2.

ECO2 := eco2
ECO2_DIR := build/$(ECO2)
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_PATCHES := eco/rtl.patch eco/eco2_rtl.patch

.PHONY: eco2-rtl eco2-sources

# Patched copy of the RTL
eco2-rtl: $(ECO2_DIR)/rtl.done
$(ECO2_DIR)/rtl.done: $(call stamp,$(ECO2_PATCHES) $(RTL_DEPS))
	rm -rf $(ECO2_DIR)/rtl && mkdir -p $(ECO2_DIR)
	cp -r rtl $(ECO2_DIR)/
	for patch in $(ECO2_PATCHES); do \
		patch -s -p1 -d $(ECO2_DIR) < $$patch || { echo "FAIL eco2-rtl: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Patched copies of the reference model and the testbench
ECO2_SOURCE_PATCHES := eco/model.patch eco/tb.patch eco/eco2_model.patch eco/eco2_tb.patch
eco2-sources: $(ECO2_DIR)/sources.done
$(ECO2_DIR)/sources.done: $(ECO2_DIR)/rtl.done $(call stamp,$(ECO2_SOURCE_PATCHES) model/ptr_model.sv tb/beaune_ptr_tb.sv)
	rm -rf $(ECO2_DIR)/model $(ECO2_DIR)/tb
	cp -r model tb $(ECO2_DIR)/
	for patch in $(ECO2_SOURCE_PATCHES); do \
		patch -s -p1 -d $(ECO2_DIR) < $$patch || { echo "FAIL eco2-sources: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Layout stages on release 1.2's routed database
ECO2_ENV := PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) RESULTS=$(ECO2_DIR)
ECO2_START := $(ECO_DIR)/6_final.odb
$(ECO2_DIR)/5_1_edit.odb $(ECO2_DIR)/eco2_wires.tcl $(ECO2_DIR)/5_3_eco.odb $(ECO2_DIR)/6_final.odb: THREADS = $(BACKEND_THREADS)

.PHONY: eco2-edit eco2-route eco2-wires eco2-finish eco2-gds
eco2-edit: $(ECO2_DIR)/5_1_edit.odb
$(ECO2_DIR)/5_1_edit.odb: $(call stamp,eco/eco2_edit.tcl $(ECO2_START) $(FLOW_DEPS))
	mkdir -p $(ECO2_DIR)
	$(ECO2_ENV) ECO_START=$(ECO2_START) $(LAYOUT) eco/eco2_edit.tcl > $(ECO2_DIR)/5_1_edit.log 2>&1 \
		|| (tail -30 $(ECO2_DIR)/5_1_edit.log; exit 1)

# Route of the changed nets in a scratch copy, every other wire held
eco2-route: $(ECO2_DIR)/eco2_wires.tcl
$(ECO2_DIR)/eco2_wires.tcl: $(call stamp,eco/eco2_route.tcl $(ECO2_DIR)/5_1_edit.odb $(FLOW_DEPS))
	$(ECO2_ENV) $(LAYOUT) eco/eco2_route.tcl > $(ECO2_DIR)/5_2_route.log 2>&1 \
		|| (tail -30 $(ECO2_DIR)/5_2_route.log; exit 1)

# The new wires on the edited database
eco2-wires: $(ECO2_DIR)/5_3_eco.odb
$(ECO2_DIR)/5_3_eco.odb: $(call stamp,eco/eco2_wires.tcl $(ECO2_DIR)/eco2_wires.tcl $(ECO2_DIR)/5_1_edit.odb $(FLOW_DEPS))
	$(ECO2_ENV) $(LAYOUT) eco/eco2_wires.tcl > $(ECO2_DIR)/5_3_eco.log 2>&1 \
		|| (tail -30 $(ECO2_DIR)/5_3_eco.log; exit 1)

# Synthesis of the patched RTL, for the equivalence checks alone
ECO2_RTL_FILES := $(addprefix $(ECO2_DIR)/,$(RTL_FILES))
.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/synth.v
$(ECO2_SYNTH_DIR)/synth.v: $(ECO2_DIR)/rtl.done $(call stamp,tools/synth.tcl $(SDC))
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO2_SYNTH_DIR) $(PLATFORM_DIR) $(SDC) $(ECO2_DIR)/rtl $(ECO2_RTL_FILES) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)

# Final database, DEF and netlists, by the flow's own final step
eco2-finish: $(ECO2_DIR)/6_final.odb
$(ECO2_DIR)/6_final.odb: $(call stamp,flow/finish.tcl $(ECO2_DIR)/5_3_eco.odb $(ECO_DEPS))
	$(ECO2_ENV) ECO_HOOKS=$(ECO_HOOKS) $(LAYOUT) flow/finish.tcl > $(ECO2_DIR)/6_final.log 2>&1 || (tail -30 $(ECO2_DIR)/6_final.log; exit 1)

eco2-gds: $(ECO2_DIR)/6_final.gds
$(ECO2_DIR)/6_final.gds: $(call stamp,flow/gds/merge_gds.py $(ECO2_DIR)/6_final.odb $(TECH_DIR)/asap7_tech_7m.lef)
	$(PYTHON_EXE) flow/gds/merge_gds.py --def $(ECO2_DIR)/6_final.def --tech $(TECH_DIR)/asap7_7m.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --top $(DESIGN) \
		--allow-empty 'fakeregfile_128x64' --out $@ $(KIT_GDS) > $(ECO2_DIR)/6_final_gds.log 2>&1 \
		|| (tail -20 $(ECO2_DIR)/6_final_gds.log; exit 1)

# Hand-off views of the new layout, as release 1.2's are made
ECO2_VIEWS := $(ECO2_DIR)/views
ECO2_VIEW_EXTRACTION := build/signoff/$(DESIGN)_$(ECO2)_views
ECO2_VIEW_PARASITICS := $(ECO2_VIEW_EXTRACTION)/parasitics
ECO2_VIEW_SPEFS := $(foreach corner,SS TT FF,$(ECO2_VIEW_PARASITICS)/$(corner).spef)
ECO2_TIMING_VIEWS := $(ECO2_VIEWS)/$(DESIGN)_func.sdc $(foreach corner,ss tt ff,$(ECO2_VIEWS)/$(DESIGN)_$(corner).lib \
	$(ECO2_VIEWS)/$(DESIGN)_shift_$(corner).lib $(ECO2_VIEWS)/$(DESIGN)_$(corner).spef)

$(ECO2_VIEW_SPEFS) &: $(call stamp,$(ECO2_DIR)/6_final.def signoff/$(DESIGN)_$(ECO2).toml)
	signoff run signoff/$(DESIGN)_$(ECO2).toml --only parasitics -j $(BACKEND_THREADS) --out $(ECO2_VIEW_EXTRACTION) \
		> $(ECO2_DIR)/views_extraction.log 2>&1 || (tail -20 $(ECO2_DIR)/views_extraction.log; exit 1)
	@for spef in $(ECO2_VIEW_SPEFS); do test -s $$spef || { echo "FAIL eco2-views: sign-off's extraction wrote no $$spef"; exit 1; }; done

.PHONY: eco2-views eco2-equivalence eco2-signoff eco2-checks eco2-picture
eco2-views: $(ECO2_VIEWS)/$(DESIGN).lef $(ECO2_TIMING_VIEWS)

$(ECO2_VIEWS)/$(DESIGN).lef $(ECO2_VIEWS)/$(DESIGN)_%.lib $(ECO2_VIEWS)/$(DESIGN)_shift_%.lib: THREADS = $(BACKEND_THREADS)
$(ECO2_VIEWS)/$(DESIGN).lef: $(call stamp,flow/views.tcl $(ECO2_DIR)/6_final.odb $(FLOW_DEPS))
	mkdir -p $(ECO2_VIEWS)
	VIEW=layout $(ECO2_ENV) $(LAYOUT) flow/views.tcl > $(ECO2_VIEWS)/views_layout.log 2>&1 \
		|| (tail -30 $(ECO2_VIEWS)/views_layout.log; exit 1)

$(ECO2_VIEWS)/$(DESIGN)_func.sdc $(ECO2_VIEWS)/$(DESIGN)_shift.sdc &: \
		$(call stamp,flow/views.tcl flow/corners.tcl $(MODE_SDCS) $(ECO2_DIR)/6_final.odb $(ECO2_VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(ECO2_VIEWS)
	VIEW=constraints VIEW_PARASITICS=$(ECO2_VIEW_PARASITICS) $(ECO2_ENV) $(LAYOUT) flow/views.tcl > $(ECO2_VIEWS)/views_constraints.log 2>&1 \
		|| (tail -30 $(ECO2_VIEWS)/views_constraints.log; exit 1)

$(ECO2_VIEWS)/$(DESIGN)_%.lib: $(call stamp,flow/views.tcl flow/corners.tcl $(SDC) $(ECO2_DIR)/6_final.odb $(ECO2_VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(ECO2_VIEWS)
	VIEW=model MODE=func CORNER=$(shell echo $* | tr a-z A-Z) VIEW_PARASITICS=$(ECO2_VIEW_PARASITICS) $(ECO2_ENV) $(LAYOUT) \
		flow/views.tcl > $(ECO2_VIEWS)/views_$*.log 2>&1 || (tail -30 $(ECO2_VIEWS)/views_$*.log; exit 1)

$(ECO2_VIEWS)/$(DESIGN)_shift_%.lib: $(call stamp,flow/views.tcl flow/corners.tcl $(SHIFT_SDC) $(ECO2_DIR)/6_final.odb $(ECO2_VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(ECO2_VIEWS)
	VIEW=model MODE=shift CORNER=$(shell echo $* | tr a-z A-Z) VIEW_PARASITICS=$(ECO2_VIEW_PARASITICS) $(ECO2_ENV) $(LAYOUT) \
		flow/views.tcl > $(ECO2_VIEWS)/views_shift_$*.log 2>&1 || (tail -30 $(ECO2_VIEWS)/views_shift_$*.log; exit 1)

$(ECO2_VIEWS)/$(DESIGN)_%.spef: $(call stamp,$(ECO2_VIEW_SPEFS))
	mkdir -p $(ECO2_VIEWS)
	cp $(ECO2_VIEW_PARASITICS)/$(shell echo $* | tr a-z A-Z).spef $@

# Equivalence of the new final netlist with the patched RTL, scan held off
eco2-equivalence: $(ECO2_DIR)/6_final.odb $(ECO2_SYNTH_DIR)/synth.v
	$(MAKE) --no-print-directory equivalence-run EQ_RTL_FILES="$(ECO2_RTL_FILES)" EQ_SYNTH_DIR=$(ECO2_SYNTH_DIR) \
		EQ_RESULTS=$(ECO2_DIR) EQ_LAYOUT_NETLIST=$(ECO2_DIR)/6_final_functional.v \
		EQ_DIR=$(abspath $(ECO2_DIR))/equivalence_final REFERENCE_INCLUDE=$(ECO2_DIR)/rtl

# Sign-off of the new layout, then the project's own checks on it
ECO2_SIGNOFF := build/signoff/$(DESIGN)_$(ECO2)
eco2-signoff: eco1-gds eco2-sources eco2-synth eco2-gds eco2-views
	signoff run signoff/$(DESIGN)_$(ECO2).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco2-checks:
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks RESULTS=$(ECO2_DIR) SYNTH_DIR=$(ECO2_SYNTH_DIR) \
		CLOCK_PARASITICS=$(ECO2_SIGNOFF)/parasitics/SS.spef VIEW_PARASITICS=$(ECO2_SIGNOFF)/parasitics \
		EQUIVALENCE_TARGET=eco2-equivalence EQUIVALENCE_ARGS="RESULTS=$(RESULTS) SYNTH_DIR=$(SYNTH_DIR)"

# Small picture of the new layout for the README
eco2-picture: $(ECO2_DIR)/6_final.odb
	DEF=$(ECO2_DIR)/6_final.def PICTURE=runs/$(DESIGN)_eco2_final.png TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) scripts/layout_picture.tcl > $(ECO2_DIR)/picture.log 2>&1 || (tail -20 $(ECO2_DIR)/picture.log; exit 1)

# Slack of the changed paths on sign-off's extraction, before and after
.PHONY: eco2-paths
ECO_SIGNOFF_PARASITICS := build/signoff/$(DESIGN)_$(ECO)/parasitics
eco2-paths: $(ECO2_VIEW_SPEFS)
	@for corner in SS FF; do \
		test -s $(ECO_SIGNOFF_PARASITICS)/$$corner.spef || { echo "FAIL eco2-paths: no sign-off extraction $(ECO_SIGNOFF_PARASITICS)/$$corner.spef of release 1.2"; exit 1; }; \
		PATHS_STAGE=6_final PATHS_CORNER=$$corner PATHS_PARASITICS=$(abspath $(ECO_SIGNOFF_PARASITICS))/$$corner.spef \
			PATHS_REPORT=$(abspath $(ECO2_DIR))/paths_before_$$corner.rpt PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) \
			RESULTS=$(ECO_DIR) $(LAYOUT) eco/eco2_paths.tcl > $(ECO2_DIR)/paths_before_$$corner.log 2>&1 \
			|| { tail -20 $(ECO2_DIR)/paths_before_$$corner.log; exit 1; }; \
		PATHS_STAGE=6_final PATHS_CORNER=$$corner PATHS_PARASITICS=$(abspath $(ECO2_VIEW_PARASITICS))/$$corner.spef \
			PATHS_REPORT=$(abspath $(ECO2_DIR))/paths_after_$$corner.rpt $(ECO2_ENV) $(LAYOUT) eco/eco2_paths.tcl \
			> $(ECO2_DIR)/paths_after_$$corner.log 2>&1 || { tail -20 $(ECO2_DIR)/paths_after_$$corner.log; exit 1; }; \
		cat $(ECO2_DIR)/paths_before_$$corner.rpt $(ECO2_DIR)/paths_after_$$corner.rpt; \
	done

# The equivalence check must fail where the layout change and the RTL part:
# on release 1.2's final netlist, and on RTL that names data_token_writer,
# which equals data_order | data_config_token only in reachable states. Each
# target passes when the check finds exactly the two write enables apart.
.PHONY: eco2-equivalence-1-2 eco2-equivalence-writer
# $(call eco2_equivalence_apart,TARGET,RTL_DIR,SYNTH_DIR,NETLIST,EQ_DIR)
define eco2_equivalence_apart
	@$(MAKE) --no-print-directory equivalence-run EQ_RTL_FILES="$(addprefix $(2)/,$(notdir $(RTL_FILES)))" EQ_SYNTH_DIR=$(3) \
		EQ_RESULTS=$(3) EQ_LAYOUT_NETLIST=$(4) EQ_DIR=$(abspath $(5)) REFERENCE_INCLUDE=$(2) > $(5).log 2>&1; status=$$?; \
	log=$(5)/layout/equivalence.log; \
	points=$$(grep -o 'points that differ, with registers paired by name or behaviour ([0-9]*): .*' $$log 2>/dev/null); \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $$log 2>/dev/null \
		&& [ "$$points" = 'points that differ, with registers paired by name or behaviour (2): u_order_path.u_risk.update_token_write[0]$$_DFF_P_:data, u_order_path.u_risk.update_token_write[1]$$_DFF_P_:data' ]; then \
		echo "PASS $(1): the check parts them at the two token write enables alone"; \
	else \
		echo "FAIL $(1): status $$status, $${points:-no list of differing points}; see $(5).log and $$log"; exit 1; \
	fi
endef

eco2-equivalence-1-2: $(ECO2_SYNTH_DIR)/synth.v
	$(call eco2_equivalence_apart,$@,$(ECO2_DIR)/rtl,$(ECO2_SYNTH_DIR),$(ECO_DIR)/6_final_functional.v,$(ECO2_DIR)/equivalence_release_1_2)

ECO2_WRITER_DIR := $(ECO2_DIR)/writer
eco2-equivalence-writer: $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/rtl.done
	rm -rf $(ECO2_WRITER_DIR) && mkdir -p $(ECO2_WRITER_DIR)/synth
	cp -r $(ECO2_DIR)/rtl $(ECO2_WRITER_DIR)/rtl
	sed -i 's/^\(\s*wire token_write\s*=\s*\)data_config_token | data_order;/\1data_config_token | data_token_writer;/' \
		$(ECO2_WRITER_DIR)/rtl/risk_check.v
	grep -q 'wire token_write    = data_config_token | data_token_writer;' $(ECO2_WRITER_DIR)/rtl/risk_check.v \
		|| { echo "FAIL eco2-equivalence-writer: the write enable was not changed in the copy"; exit 1; }
	$(SYNTHESIZE) $(ECO2_WRITER_DIR)/synth $(PLATFORM_DIR) $(SDC) $(ECO2_WRITER_DIR)/rtl \
		$(addprefix $(ECO2_WRITER_DIR)/,$(RTL_FILES)) > $(ECO2_WRITER_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO2_WRITER_DIR)/synth/synth.log; exit 1)
	$(call eco2_equivalence_apart,$@,$(ECO2_WRITER_DIR)/rtl,$(ECO2_WRITER_DIR)/synth,$(ECO2_DIR)/6_final_functional.v,$(ECO2_WRITER_DIR)/equivalence)

# Sign-off's function checks on the patched copies, for continuous
# integration, beside release 1.2's on the other half of the machine
.PHONY: ci-eco2-function side-by-side-function
ci-eco2-function: eco2-sources
	signoff run signoff/$(DESIGN)_$(ECO2).toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_$(ECO2)
side-by-side-function: eco1-sources eco2-sources
	$(MAKE) --no-print-directory -j 2 ci-eco1-function ci-eco2-function

# The two changed nets alone over the new layout, for the run record
.PHONY: eco2-nets-picture
eco2-nets-picture: $(ECO2_DIR)/6_final.odb
	DEF=$(ECO2_DIR)/6_final.def NETS="$$(tr '\n' ' ' < $(ECO2_DIR)/eco2_nets.txt)" PICTURE=runs/$(DESIGN)_eco2_nets.png \
		TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/net_picture.tcl > $(ECO2_DIR)/nets_picture.log 2>&1 \
		|| (tail -20 $(ECO2_DIR)/nets_picture.log; exit 1)

# Closest clock wires to the changed nets, for the run record
.PHONY: eco2-spacing
eco2-spacing: $(ECO2_DIR)/6_final.odb
	$(ECO2_ENV) SPACING_REPORT=$(ECO2_DIR)/spacing.rpt $(LAYOUT) eco/eco2_spacing.tcl > $(ECO2_DIR)/spacing.log 2>&1 \
		|| (tail -20 $(ECO2_DIR)/spacing.log; exit 1)
	column -t $(ECO2_DIR)/spacing.rpt

# Coupling of the changed nets on sign-off's slow-corner extraction, against release 1.2's
.PHONY: eco2-coupling
eco2-coupling:
	$(PYTHON_EXE) scripts/spef_coupling.py $(ECO2_SIGNOFF)/parasitics/SS.spef $$(cat $(ECO2_DIR)/eco2_nets.txt) \
		--before $(ECO_SIGNOFF)/parasitics/SS.spef
