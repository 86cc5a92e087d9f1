# Back end after placement: clock tree, repair, routing, ECO, GDS and the
# hand-off views. Read after the Makefile, which gives DESIGN, RESULTS,
# LAYOUT_ENV and LAYOUT, and the tool commands of tools/tools.mk.

BACKEND_THREADS := 4
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEWS := $(RESULTS)/views
MODE_SDCS := $(SDC) $(SHIFT_SDC)

.PHONY: cts scan-order post-cts detail-route eco finish gds views signoff

# Every back-end stage runs on its own share of the machine.
$(RESULTS)/4_1_cts.odb $(RESULTS)/4_2_scan_order.odb $(RESULTS)/4_3_post_cts.odb $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_eco.odb \
$(RESULTS)/6_final.odb $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: THREADS = $(BACKEND_THREADS)

# Clock tree
cts: $(RESULTS)/4_1_cts.odb
$(RESULTS)/4_1_cts.odb: $(call stamp,flow/cts.tcl flow/$(DESIGN)/clock.tcl $(SDC) $(RESULTS)/3_3_repair.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(RESULTS)/4_1_cts.log 2>&1 \
		|| (tail -30 $(RESULTS)/4_1_cts.log; exit 1)

# Scan chains stitched again in the order of the clock tree's leaves
scan-order: $(RESULTS)/4_2_scan_order.odb
$(RESULTS)/4_2_scan_order.odb: $(call stamp,flow/scan_order.tcl flow/scan.tcl $(RESULTS)/4_1_cts.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/scan_order.tcl > $(RESULTS)/4_2_scan_order.log 2>&1 \
		|| (tail -30 $(RESULTS)/4_2_scan_order.log; exit 1)

# Clock gates on the tree, port budgets after it, setup and hold repair
post-cts: $(RESULTS)/4_3_post_cts.odb
$(RESULTS)/4_3_post_cts.odb: $(call stamp,flow/post_cts.tcl flow/corners.tcl flow/$(DESIGN)/clock.tcl $(MODE_SDCS) $(RESULTS)/4_2_scan_order.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/post_cts.tcl > $(RESULTS)/4_3_post_cts.log 2>&1 \
		|| (tail -30 $(RESULTS)/4_3_post_cts.log; exit 1)

# Global route, then detailed route once it has no overflow and timing is near
detail-route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(call stamp,flow/detail_route.tcl flow/corners.tcl $(MODE_SDCS) $(RESULTS)/4_3_post_cts.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/detail_route.tcl > $(RESULTS)/5_2_route.log 2>&1 \
		|| (tail -30 $(RESULTS)/5_2_route.log; exit 1)

# ECO for the last violations on the routed layout
eco: $(RESULTS)/5_3_eco.odb
$(RESULTS)/5_3_eco.odb: $(call stamp,flow/eco.tcl flow/$(DESIGN)/eco.tcl flow/corners.tcl flow/$(DESIGN)/clock.tcl $(MODE_SDCS) $(RESULTS)/5_2_route.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(RESULTS)/5_3_eco.log 2>&1 \
		|| (tail -30 $(RESULTS)/5_3_eco.log; exit 1)

# Repair on sign-off's own extraction of the routed layout, for a layout
# whose settings ask for it (FINISH_FROM=5_4_signoff_repair): sign-off's
# extraction of the flow's repaired layout at the slow and fast corners,
# then the last hold and setup repair on those wires, routed again in place
REPAIR_EXTRACTION := build/signoff/$(SIGNOFF_NAME)_routed
REPAIR_SPEFS := $(foreach corner,SS FF,$(REPAIR_EXTRACTION)/parasitics/$(corner).spef)
.PHONY: signoff-repair
signoff-repair: $(RESULTS)/5_4_signoff_repair.odb
$(RESULTS)/5_4_signoff_repair.odb: THREADS = $(BACKEND_THREADS)
$(REPAIR_SPEFS) &: $(call stamp,$(RESULTS)/5_3_eco.odb signoff/$(SIGNOFF_NAME).toml)
	signoff run signoff/$(SIGNOFF_NAME).toml -D layout=5_3_eco --only parasitics -j $(BACKEND_THREADS) \
		--out $(REPAIR_EXTRACTION) > $(RESULTS)/5_4_extraction.log 2>&1 || (tail -20 $(RESULTS)/5_4_extraction.log; exit 1)
	@for spef in $(REPAIR_SPEFS); do test -s $$spef || { echo "FAIL signoff-repair: sign-off's extraction wrote no $$spef"; exit 1; }; done
$(RESULTS)/5_4_signoff_repair.odb: $(call stamp,flow/signoff_repair.tcl flow/corners.tcl flow/$(DESIGN)/clock.tcl $(ECO_HOOKS) \
		$(MODE_SDCS) $(RESULTS)/5_3_eco.odb $(REPAIR_SPEFS) $(FLOW_DEPS))
	$(LAYOUT_ENV) ECO_HOOKS=$(ECO_HOOKS) SIGNOFF_PARASITICS=$(REPAIR_EXTRACTION)/parasitics $(LAYOUT) flow/signoff_repair.tcl \
		> $(RESULTS)/5_4_signoff_repair.log 2>&1 || (tail -30 $(RESULTS)/5_4_signoff_repair.log; exit 1)

# Final database, DEF and netlist, with the last checks and figures. It
# starts from the flow's routed repair, or from the repair on sign-off's
# extraction where a layout runs that stage.
FINISH_FROM ?= 5_3_eco
finish: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(call stamp,flow/finish.tcl flow/corners.tcl flow/$(DESIGN)/clock.tcl $(MODE_SDCS) $(RESULTS)/$(FINISH_FROM).odb $(FLOW_DEPS))
	$(LAYOUT_ENV) FINISH_FROM=$(FINISH_FROM) $(LAYOUT) flow/finish.tcl > $(RESULTS)/6_final.log 2>&1 \
		|| (tail -30 $(RESULTS)/6_final.log; exit 1)

# GDS on the seven-layer stack. The macro has no layout in the kit, so its
# cell stays empty, as in the kit's own flow.
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(call stamp,flow/gds/merge_gds.py $(RESULTS)/6_final.odb $(TECH_DIR)/asap7_tech_7m.lef)
	$(PYTHON_EXE) flow/gds/merge_gds.py --def $(RESULTS)/6_final.def --tech $(TECH_DIR)/asap7_7m.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --top $(DESIGN) \
		--allow-empty 'fakeregfile_128x64' --out $@ $(KIT_GDS) > $(RESULTS)/6_final_gds.log 2>&1 \
		|| (tail -20 $(RESULTS)/6_final_gds.log; exit 1)

# Sign-off's extraction of the final layout. The clock check reads the whole
# run's, and the timing views are written from a run of the extraction alone
# into a folder of its own, so that they need no whole run first. The open
# extractor with the kit's rules gave 177 ps of insertion where sign-off's
# wires give 266 ps, because sign-off takes the kit's own, higher wire
# resistance.
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_PARASITICS := build/signoff/$(SIGNOFF_NAME)/parasitics
SIGNOFF_SPEF := $(SIGNOFF_PARASITICS)/SS.spef
VIEW_EXTRACTION := build/signoff/$(SIGNOFF_NAME)_views
VIEW_PARASITICS := $(VIEW_EXTRACTION)/parasitics
VIEW_SPEFS := $(foreach corner,SS TT FF,$(VIEW_PARASITICS)/$(corner).spef)

$(VIEW_SPEFS) &: $(call stamp,$(RESULTS)/6_final.def signoff/$(SIGNOFF_NAME).toml)
	signoff run signoff/$(SIGNOFF_NAME).toml --only parasitics -j $(BACKEND_THREADS) --out $(VIEW_EXTRACTION) \
		> $(RESULTS)/views_extraction.log 2>&1 || (tail -20 $(RESULTS)/views_extraction.log; exit 1)
	@for spef in $(VIEW_SPEFS); do test -s $$spef || { echo "FAIL views: sign-off's extraction wrote no $$spef"; exit 1; }; done

# Hand-off views. The abstract and the netlist come from the final layout.
# The constraints of both modes, the parasitics and a timing model of each
# mode at each corner come from sign-off's extraction. Every model is
# written in a session of its own.
LAYOUT_VIEWS := $(VIEWS)/$(DESIGN).lef
TIMING_VIEWS := $(VIEWS)/$(DESIGN)_func.sdc $(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN)_$(corner).lib \
	$(VIEWS)/$(DESIGN)_shift_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
.PHONY: layout-views timing-views
views: layout-views timing-views
layout-views: $(LAYOUT_VIEWS)
timing-views: $(TIMING_VIEWS)

$(VIEWS)/$(DESIGN).lef: $(call stamp,flow/views.tcl $(RESULTS)/6_final.odb $(FLOW_DEPS))
	mkdir -p $(VIEWS)
	VIEW=layout $(LAYOUT_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS)/views_layout.log 2>&1 \
		|| (tail -30 $(VIEWS)/views_layout.log; exit 1)

$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc &: $(call stamp,flow/views.tcl flow/corners.tcl $(MODE_SDCS) $(RESULTS)/6_final.odb $(VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(VIEWS)
	VIEW=constraints VIEW_PARASITICS=$(VIEW_PARASITICS) $(LAYOUT_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS)/views_constraints.log 2>&1 \
		|| (tail -30 $(VIEWS)/views_constraints.log; exit 1)

# Functional and shift models. Make takes the rule with the shorter stem, so
# beaune_ptr_shift_ss.lib is written by the second rule and not read as a
# functional model of a corner shift_ss.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_shift_%.lib: THREADS = $(BACKEND_THREADS)
$(VIEWS)/$(DESIGN)_%.lib: $(call stamp,flow/views.tcl flow/corners.tcl $(SDC) $(RESULTS)/6_final.odb $(VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(VIEWS)
	VIEW=model MODE=func CORNER=$(shell echo $* | tr a-z A-Z) VIEW_PARASITICS=$(VIEW_PARASITICS) $(LAYOUT_ENV) $(LAYOUT) flow/views.tcl \
		> $(VIEWS)/views_$*.log 2>&1 || (tail -30 $(VIEWS)/views_$*.log; exit 1)

$(VIEWS)/$(DESIGN)_shift_%.lib: $(call stamp,flow/views.tcl flow/corners.tcl $(SHIFT_SDC) $(RESULTS)/6_final.odb $(VIEW_SPEFS) $(FLOW_DEPS))
	mkdir -p $(VIEWS)
	VIEW=model MODE=shift CORNER=$(shell echo $* | tr a-z A-Z) VIEW_PARASITICS=$(VIEW_PARASITICS) $(LAYOUT_ENV) $(LAYOUT) flow/views.tcl \
		> $(VIEWS)/views_shift_$*.log 2>&1 || (tail -30 $(VIEWS)/views_shift_$*.log; exit 1)

$(VIEWS)/$(DESIGN)_%.spef: $(call stamp,$(VIEW_SPEFS))
	mkdir -p $(VIEWS)
	cp $(VIEW_PARASITICS)/$(shell echo $* | tr a-z A-Z).spef $@

# Sign-off of the five layouts: release 1.1's, rebuilt to GDS with its
# views; the functional ECO on it (eco/eco.mk); the 1.1 GHz grade
# (grade/grade.mk); the compact derivative (compact/compact.mk); and release
# 1.5's metal-only ECO on release 1.2's layout (eco/eco2.mk), whose views are
# the 1.0 GHz grade's hand-off set. Each runs every mode and corner of the
# sign-off command, then the project's own checks, which read the views back
# against the whole run's extraction. Release 1.5's directed epoch bench then
# runs on its RTL and final netlist, and must fail on release 1.2's netlist.
# Each part runs to the end, and any failing fails the target.
SIGNOFF_JOBS := 8
signoff: gds views eco1-gds eco1-views eco1-sources grade-gds grade-views compact-gds compact-views \
		eco2-gds eco2-views eco2-sources eco2-synth
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	if [ -f scripts/checks.mk ]; then $(MAKE) --no-print-directory -f scripts/checks.mk own-checks \
		CLOCK_PARASITICS=$(SIGNOFF_SPEF) VIEW_PARASITICS=$(SIGNOFF_PARASITICS) || failed=1; \
	else echo "FAIL signoff: scripts/checks.mk is missing, so the project's own checks did not run"; failed=1; fi; \
	$(MAKE) --no-print-directory eco1-signoff || failed=1; \
	$(MAKE) --no-print-directory eco1-checks || failed=1; \
	$(MAKE) --no-print-directory grade-signoff || failed=1; \
	$(MAKE) --no-print-directory grade-checks || failed=1; \
	$(MAKE) --no-print-directory compact-signoff || failed=1; \
	$(MAKE) --no-print-directory compact-checks || failed=1; \
	$(MAKE) --no-print-directory eco2-signoff || failed=1; \
	$(MAKE) --no-print-directory eco2-checks || failed=1; \
	$(MAKE) --no-print-directory eco2-epoch || failed=1; \
	$(MAKE) --no-print-directory eco2-epoch-gates NETLIST=$(ECO2_DIR)/6_final.v || failed=1; \
	$(MAKE) --no-print-directory eco2-epoch-gates-1-2 || failed=1; \
	exit $$failed
