# Project checks of the targets that the sign-off command does not measure

DESIGN ?= beaune_ptr
RESULTS ?= build/$(DESIGN)
SYNTH_DIR ?= $(RESULTS)/synth
TECH_DIR ?= build/tech
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECK_THREADS ?= 2
include tools/gate_sim.mk

CHECK_DIR := $(RESULTS)/checks
CHECK_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
# Constraints of both modes: the 1.0 GHz grade's unless a speed grade names its own
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
CHECK_ENV := TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

# Inputs
# The layout checks read the final layout unless given another one, for
# example LAYOUT_DEF=build/beaune_ptr/3_2_stitch.def before routing.
LAYOUT_DEF ?= $(RESULTS)/6_final.def
LAYOUT_GDS ?= $(RESULTS)/6_final.gds
CLOCK_PARASITICS ?= extract
CLOCK_MODES ?= func:$(FUNC_SDC) shift:$(SHIFT_SDC)
# The chains are stitched again in clock-tree order after the tree, so the
# scan checks read the final netlist.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/synth.v
VIEWS ?= $(RESULTS)/views
VIEW_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
POWER_SOURCES ?= signoff/$(DESIGN).power.toml

# Limits of the specification
INSTANCE_PLAN := 37000
INSTANCE_CEILING := 74000
SLVT_LIMIT_PCT := 35
SIGNAL_TRACK_MIN_PCT := 65
MAX_INSERTION_PS := 350
MAX_SKEW_PS := 80
MAX_CHAIN_FLOPS := 500

# Equivalence step of the build that the check runs, with the variables that
# it needs back where a caller changed them
EQUIVALENCE_TARGET ?= equivalence-final
EQUIVALENCE_ARGS ?=

# Largest difference between a timing model and the routed block
VIEW_TOLERANCE_PS := 10

# $(call verdict,NAME,LOG,STATUS): the report lines of LOG, then its verdict.
# Tool notes are left out of the screen copy, and the full log stays.
define verdict
grep -v -E '^\[(INFO|WARNING) [A-Z]+-[0-9]+\]|^  [^ ]+$$' $(2) | grep -v -E '^(PASS|FAIL) ' ; \
if grep -q -E '^FAIL ' $(2); then grep -E '^FAIL ' $(2); exit 1; fi; \
if [ $(3) -ne 0 ]; then echo "FAIL $(1): stopped with status $(3), see $(2)"; exit 1; fi; \
if ! grep -q -E '^PASS ' $(2); then echo "FAIL $(1): ended without a verdict, see $(2)"; exit 1; fi; \
grep -E '^PASS ' $(2)
endef

OWN_CHECKS := check-instances check-vt-mix check-track-share check-layers check-clock-tree \
	check-scan-chains check-scan-shift check-four-state check-views check-equivalence
.PHONY: own-checks $(OWN_CHECKS)

# Every check, on to the end, then one verdict
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: all $(words $(OWN_CHECKS)) checks"

$(CHECK_DIR):
	mkdir -p $@

# Placed instances and utilization
check-instances: | $(CHECK_DIR)
	@$(CHECK_ENV) LAYOUT_DEF=$(LAYOUT_DEF) INSTANCE_PLAN=$(INSTANCE_PLAN) INSTANCE_CEILING=$(INSTANCE_CEILING) \
		$(CHECK_OPENROAD) scripts/check_instances.tcl > $(CHECK_DIR)/instances.log 2>&1; \
	status=$$?; $(call verdict,instances,$(CHECK_DIR)/instances.log,$$status)

# Vt mix
check-vt-mix: | $(CHECK_DIR)
	@$(CHECK_ENV) LAYOUT_DEF=$(LAYOUT_DEF) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
		$(CHECK_OPENROAD) scripts/check_vt_mix.tcl > $(CHECK_DIR)/vt_mix.log 2>&1; \
	status=$$?; $(call verdict,vt-mix,$(CHECK_DIR)/vt_mix.log,$$status)

# M6 and M7 tracks left to signals
check-track-share: | $(CHECK_DIR)
	@$(CHECK_ENV) LAYOUT_DEF=$(LAYOUT_DEF) SIGNAL_TRACK_MIN_PCT=$(SIGNAL_TRACK_MIN_PCT) \
		$(CHECK_OPENROAD) scripts/check_track_share.tcl > $(CHECK_DIR)/track_share.log 2>&1; \
	status=$$?; $(call verdict,track-share,$(CHECK_DIR)/track_share.log,$$status)

# Routing layers in the DEF and the GDS
check-layers: | $(CHECK_DIR)
	@$(CHECK_ENV) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_GDS=$(LAYOUT_GDS) \
		$(PYTHON_EXE) scripts/check_layers.py > $(CHECK_DIR)/layers.log 2>&1; \
	status=$$?; $(call verdict,layers,$(CHECK_DIR)/layers.log,$$status)

# Clock insertion, skew and clock-path slew, each mode at every corner
check-clock-tree: | $(CHECK_DIR)
	@failed=0; \
	for entry in $(CLOCK_MODES); do \
		mode=$${entry%%:*}; \
		log=$(CHECK_DIR)/clock_tree_$$mode.log; \
		$(CHECK_ENV) LAYOUT_DEF=$(LAYOUT_DEF) CLOCK_MODE=$$mode CLOCK_SDC=$${entry#*:} \
			CLOCK_PARASITICS=$(CLOCK_PARASITICS) MAX_INSERTION_PS=$(MAX_INSERTION_PS) MAX_SKEW_PS=$(MAX_SKEW_PS) \
			$(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $$log 2>&1; \
		status=$$?; ( $(call verdict,clock-tree $$mode,$$log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# Scan chains traced through the stitched netlist
check-scan-chains: | $(CHECK_DIR)
	@$(CHECK_ENV) SCAN_NETLIST=$(SCAN_NETLIST) MAX_CHAIN_FLOPS=$(MAX_CHAIN_FLOPS) SCAN_SDC=$(FUNC_SDC) \
		CHAIN_TABLE=$(CHECK_DIR)/scan_chains.tsv \
		$(CHECK_OPENROAD) scripts/check_scan_chains.tcl > $(CHECK_DIR)/scan_chains.log 2>&1; \
	status=$$?; $(call verdict,scan-chains,$(CHECK_DIR)/scan_chains.log,$$status)

# Kit cell models for all three Vt, outside the repository
$(CHECK_DIR)/cells.v: scripts/cell_models.tcl | $(CHECK_DIR)
	tclsh scripts/cell_models.tcl $(PLATFORM_DIR) $@

# Scan shift simulation through every chain. The chains are traced again
# here, whatever the verdict on their lengths, so that the simulation runs
# on its own.
check-scan-shift: $(CHECK_DIR)/cells.v
	@rm -f $(CHECK_DIR)/scan_shift_chains.tsv; \
	$(CHECK_ENV) SCAN_NETLIST=$(SCAN_NETLIST) MAX_CHAIN_FLOPS=$(MAX_CHAIN_FLOPS) SCAN_SDC=$(FUNC_SDC) \
		CHAIN_TABLE=$(CHECK_DIR)/scan_shift_chains.tsv \
		$(CHECK_OPENROAD) scripts/check_scan_chains.tcl > $(CHECK_DIR)/scan_shift_trace.log 2>&1; \
	if [ ! -s $(CHECK_DIR)/scan_shift_chains.tsv ]; then \
		echo "FAIL scan-shift: the chains could not be traced, see $(CHECK_DIR)/scan_shift_trace.log"; exit 1; fi; \
	tclsh scripts/scan_shift_bench.tcl $(CHECK_DIR)/scan_shift_chains.tsv $(CHECK_DIR)/scan_shift_bench.sv \
		> $(CHECK_DIR)/scan_shift.log 2>&1 && \
	$(SIMULATE_GATES) --top scan_shift_bench $(CHECK_DIR)/scan_shift_bench.sv $(CHECK_DIR)/cells.v \
		model/ICGx1_ASAP7_75t_R.v model/fakeregfile_128x64.v $(SCAN_NETLIST) >> $(CHECK_DIR)/scan_shift.log 2>&1; \
	status=$$?; grep -E '^chain [0-9]+:' $(CHECK_DIR)/scan_shift.log; \
	if ! grep -q -E '^PASS scan-shift:' $(CHECK_DIR)/scan_shift.log && ! grep -q -E '^FAIL scan-shift:' $(CHECK_DIR)/scan_shift.log; then \
		echo "FAIL scan-shift: ended without a verdict, see $(CHECK_DIR)/scan_shift.log"; exit 1; fi; \
	grep -E '^(PASS|FAIL) scan-shift:' $(CHECK_DIR)/scan_shift.log; \
	if [ $$status -ne 0 ] || grep -q -E '^FAIL scan-shift:' $(CHECK_DIR)/scan_shift.log; then exit 1; fi

# Four-state reset simulation of the synthesized netlist
check-four-state: $(CHECK_DIR)/cells.v
	@tclsh scripts/four_state_bench.tcl $(FOUR_STATE_NETLIST) $(CHECK_DIR)/four_state_bench.sv \
		> $(CHECK_DIR)/four_state.log 2>&1 && \
	$(SIMULATE_GATES) --top four_state_bench $(CHECK_DIR)/four_state_bench.sv $(CHECK_DIR)/cells.v \
		model/ICGx1_ASAP7_75t_R.v model/fakeregfile_128x64.v $(FOUR_STATE_NETLIST) >> $(CHECK_DIR)/four_state.log 2>&1; \
	status=$$?; grep -E '^(ord_tready|ack_valid|tx_tvalid|tx_tlast|md_tready|scan_out)[: ]' $(CHECK_DIR)/four_state.log; \
	if ! grep -q -E '^(PASS|FAIL) four-state:' $(CHECK_DIR)/four_state.log; then \
		echo "FAIL four-state: ended without a verdict, see $(CHECK_DIR)/four_state.log"; exit 1; fi; \
	grep -E '^(PASS|FAIL) four-state:' $(CHECK_DIR)/four_state.log; \
	if [ $$status -ne 0 ] || grep -q -E '^FAIL four-state:' $(CHECK_DIR)/four_state.log; then exit 1; fi

# Hand-off views read back as a chip reads them: the abstract, the netlist
# with the constraints of each mode and the parasitics, and each model of
# each mode and corner in a small top against the routed block with
# sign-off's extraction. Every part runs, then a summary table of the models
# of each mode.
check-views: | $(CHECK_DIR)
	@failed=0; \
	rm -f $(CHECK_DIR)/views_block_*.tsv $(CHECK_DIR)/views_compare_*.tsv; \
	log=$(CHECK_DIR)/views_abstract.log; \
	$(CHECK_ENV) VIEWS=$(VIEWS) LAYOUT_DEF=$(LAYOUT_DEF) POWER_SOURCES=$(POWER_SOURCES) \
		$(CHECK_OPENROAD) scripts/check_views_abstract.tcl > $$log 2>&1; \
	status=$$?; ( $(call verdict,views-abstract,$$log,$$status) ) || failed=1; \
	for corner in SS TT FF; do \
		view=$(VIEWS)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).spef; whole=$(VIEW_PARASITICS)/$$corner.spef; \
		if [ ! -s $$view ] || [ ! -s $$whole ]; then echo "FAIL views-parasitics $$corner: $$view or $$whole is missing"; failed=1; \
		elif grep -v '^\*DATE ' $$view > $(CHECK_DIR)/view.spef.body && grep -v '^\*DATE ' $$whole > $(CHECK_DIR)/whole.spef.body \
			&& cmp -s $(CHECK_DIR)/view.spef.body $(CHECK_DIR)/whole.spef.body; then \
			echo "PASS views-parasitics $$corner: $$view equals the whole sign-off run's extraction but for its date"; \
			rm -f $(CHECK_DIR)/view.spef.body $(CHECK_DIR)/whole.spef.body; \
		else echo "FAIL views-parasitics $$corner: $$view differs from $$whole"; failed=1; fi; \
	done; \
	for mode in func shift; do \
		log=$(CHECK_DIR)/views_netlist_$$mode.log; \
		$(CHECK_ENV) VIEWS=$(VIEWS) VIEW_MODE=$$mode $(CHECK_OPENROAD) scripts/check_views_netlist.tcl > $$log 2>&1; \
		status=$$?; ( $(call verdict,views-netlist $$mode,$$log,$$status) ) || failed=1; \
	done; \
	for mode in func shift; do \
		prefix=; name=; \
		if [ $$mode = shift ]; then prefix=shift_; name="shift "; fi; \
		for corner in SS TT FF; do \
			for side in block model; do \
				log=$(CHECK_DIR)/views_$${side}_$$prefix$$corner.log; \
				$(CHECK_ENV) VIEWS=$(VIEWS) VIEW_WORK=$(CHECK_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_MODE=$$mode VIEW_SIDE=$$side \
					CORNER=$$corner VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) $(CHECK_OPENROAD) scripts/check_views_timing.tcl > $$log 2>&1; \
				status=$$?; ( $(call verdict,views-$$side $$name$$corner,$$log,$$status) ) || { failed=1; break; }; \
			done; \
		done; \
		log=$(CHECK_DIR)/views_table$${prefix:+_shift}.log; \
		$(CHECK_ENV) VIEW_WORK=$(CHECK_DIR) VIEW_MODE=$$mode VIEW_SIDE=table $(CHECK_OPENROAD) scripts/check_views_timing.tcl > $$log 2>&1; \
		status=$$?; ( $(call verdict,views-table $$name,$$log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# Equivalence of the final netlist with the RTL, scan held off: the chains
# were stitched again after the tree, and the tree, the repair cells and the
# hold cells stand in it. The check is the build's own equivalence step,
# pointed at the final netlist.
check-equivalence: | $(CHECK_DIR)
	@$(MAKE) --no-print-directory -f Makefile $(EQUIVALENCE_TARGET) $(EQUIVALENCE_ARGS) > $(CHECK_DIR)/equivalence.log 2>&1; \
	status=$$?; tail -2 $(CHECK_DIR)/equivalence.log; \
	if [ $$status -ne 0 ]; then echo "FAIL equivalence: the final netlist was not proved equal to the RTL, see $(CHECK_DIR)/equivalence.log"; exit 1; fi; \
	echo "PASS equivalence: RTL to synthesis and synthesis to the final netlist, scan held off"
