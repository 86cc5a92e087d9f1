# Back end after placement: clock tree, repair, routing, ECO, GDS and the
# hand-off views. Read after the Makefile, which gives DESIGN, RESULTS,
# LAYOUT_ENV and LAYOUT, and the tool commands of tools/tools.mk.

BACKEND_THREADS := 4
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEWS := $(RESULTS)/views
MODE_SDCS := constraints/func.sdc constraints/shift.sdc

.PHONY: cts post-cts detail-route eco finish gds views signoff

# Every back-end stage runs on its own share of the machine.
$(RESULTS)/4_1_cts.odb $(RESULTS)/4_2_post_cts.odb $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_eco.odb \
$(RESULTS)/6_final.odb $(VIEWS)/$(DESIGN).lef: THREADS = $(BACKEND_THREADS)

# Clock tree
cts: $(RESULTS)/4_1_cts.odb
$(RESULTS)/4_1_cts.odb: $(call stamp,flow/cts.tcl flow/$(DESIGN)/clock.tcl $(SDC) $(RESULTS)/3_3_repair.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(RESULTS)/4_1_cts.log 2>&1 \
		|| (tail -30 $(RESULTS)/4_1_cts.log; exit 1)

# Clock gates on the tree, port budgets after it, setup and hold repair
post-cts: $(RESULTS)/4_2_post_cts.odb
$(RESULTS)/4_2_post_cts.odb: $(call stamp,flow/post_cts.tcl flow/corners.tcl flow/$(DESIGN)/clock.tcl $(MODE_SDCS) $(RESULTS)/4_1_cts.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/post_cts.tcl > $(RESULTS)/4_2_post_cts.log 2>&1 \
		|| (tail -30 $(RESULTS)/4_2_post_cts.log; exit 1)

# Global route, then detailed route once it has no overflow and timing is near
detail-route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(call stamp,flow/detail_route.tcl flow/corners.tcl $(MODE_SDCS) $(RESULTS)/4_2_post_cts.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/detail_route.tcl > $(RESULTS)/5_2_route.log 2>&1 \
		|| (tail -30 $(RESULTS)/5_2_route.log; exit 1)

# ECO for the last violations on the routed layout
eco: $(RESULTS)/5_3_eco.odb
$(RESULTS)/5_3_eco.odb: $(call stamp,flow/eco.tcl flow/$(DESIGN)/eco.tcl flow/corners.tcl flow/$(DESIGN)/clock.tcl $(MODE_SDCS) $(RESULTS)/5_2_route.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(RESULTS)/5_3_eco.log 2>&1 \
		|| (tail -30 $(RESULTS)/5_3_eco.log; exit 1)

# Final database, DEF and netlist, with the last checks and figures
finish: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(call stamp,flow/finish.tcl flow/corners.tcl flow/$(DESIGN)/clock.tcl $(MODE_SDCS) $(RESULTS)/5_3_eco.odb $(FLOW_DEPS))
	$(LAYOUT_ENV) $(LAYOUT) flow/finish.tcl > $(RESULTS)/6_final.log 2>&1 \
		|| (tail -30 $(RESULTS)/6_final.log; exit 1)

# GDS on the seven-layer stack. The macro has no layout in the kit, so its
# cell stays empty, as in the kit's own flow.
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(call stamp,flow/gds/merge_gds.py $(RESULTS)/6_final.odb $(TECH_DIR)/asap7_tech_7m.lef)
	$(PYTHON_EXE) flow/gds/merge_gds.py --def $(RESULTS)/6_final.def --tech $(TECH_DIR)/asap7_7m.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --top $(DESIGN) \
		--allow-empty 'fakeregfile_128x64' --out $@ $(KIT_GDS) > $(RESULTS)/6_final_gds.log 2>&1 \
		|| (tail -20 $(RESULTS)/6_final_gds.log; exit 1)

# Hand-off views: abstract, netlist, parasitics and constraints, then a
# timing model for each corner, each in a session of its own
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN)_$(corner).lib)
$(VIEWS)/$(DESIGN).lef: $(call stamp,flow/views.tcl $(SDC) $(RESULTS)/6_final.odb $(FLOW_DEPS))
	mkdir -p $(VIEWS)
	$(LAYOUT_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS)/views.log 2>&1 \
		|| (tail -30 $(VIEWS)/views.log; exit 1)
$(VIEWS)/$(DESIGN)_%.lib: THREADS = $(BACKEND_THREADS)
$(VIEWS)/$(DESIGN)_%.lib: $(call stamp,flow/views.tcl flow/corners.tcl $(SDC) $(RESULTS)/6_final.odb $(FLOW_DEPS))
	mkdir -p $(VIEWS)
	CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 \
		|| (tail -30 $(VIEWS)/views_$*.log; exit 1)

# The clock check reads sign-off's own extraction of the layout. The open
# extractor with the kit's rules gave 177 ps of insertion where sign-off's
# wires give 266 ps, because sign-off takes the kit's own, higher wire
# resistance.
SIGNOFF_SPEF := build/signoff/$(DESIGN)/parasitics/SS.spef

# Sign-off: the layout rebuilt to GDS and views, every mode and corner of the
# sign-off command, then the project's own checks. Both run to the end, and
# either failing fails the target.
signoff: gds views
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(BACKEND_THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	if [ -f scripts/checks.mk ]; then $(MAKE) --no-print-directory -f scripts/checks.mk own-checks CLOCK_PARASITICS=$(SIGNOFF_SPEF) || failed=1; \
	else echo "FAIL signoff: scripts/checks.mk is missing, so the project's own checks did not run"; failed=1; fi; \
	exit $$failed
