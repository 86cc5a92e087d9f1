# Directed epoch testbench of release 1.5, run on its RTL, release 1.2's RTL and netlist, a netlist and a mutant

EPOCH2_DIR := build/eco2_tests/epoch
EPOCH2_TARGETS := eco2-epoch eco2-epoch-1-2 eco2-epoch-gates eco2-epoch-gates-1-2 eco2-epoch-revert

# The release 1.2 bench's builds and runs, on the release 1.5 model and bench
$(EPOCH2_TARGETS): EPOCH_ECO_DIR := $(ECO2_DIR)

# Cases that miss on release 1.2's RTL and netlist, which keep the old write enable
EPOCH2_MISSES := no hand-over after 4 cycles (session 61); credit rejects across the wrap (session 70); \
	halt rejects across the wrap on bank 1 (session 200); headroom rejects across the wrap (session 71); \
	collar rejects across the wrap (session 72); configuration halt rejects on bank 0 (session 80); \
	configuration halt rejects on bank 1 (session 208); feed halt rejects on bank 0 (session 81); \
	feed halt rejects on bank 1 (session 209); collar rejects on bank 0 (session 82); \
	collar rejects on bank 1 (session 210); headroom rejects on bank 0 (session 83); \
	headroom rejects on bank 1 (session 211); credit rejects on bank 0 (session 84); \
	credit rejects on bank 1 (session 212)

# Sources under test
EPOCH2_RTL ?= $(ECO2_DIR)/rtl
EPOCH2_RTL_1_2 ?= $(ECO_DIR)/rtl
EPOCH2_FINAL_1_2 := $(ECO_DIR)/6_final.v

.PHONY: $(EPOCH2_TARGETS)

# $(call epoch2_rule_fail,TARGET,WHAT): verdict of a run that must fail on the expected cases
define epoch2_rule_fail
case $$outcome in \
	rule) if [ "$$missed" = "$(EPOCH2_MISSES)" ]; then \
			echo "PASS $(1): $(2) fails the release 1.5 rule, $$reason; cases: $$missed"; \
		else \
			echo "FAIL $(1): $(2) fails other cases than expected; cases: $${missed:-none}; expected: $(EPOCH2_MISSES)"; exit 1; \
		fi ;; \
	pass) echo "FAIL $(1): the bench passed on $(2)"; exit 1 ;; \
	*) echo "FAIL $(1): $${reason:-no verdict, status $$status} on $(2)"; exit 1 ;; \
esac
endef

# $(call epoch2_cells,DIR): cell models for the gate simulator
define epoch2_cells
@test -n "$(SIMULATE_GATES)" || { echo "FAIL $@: no gate simulator command (SIMULATE_GATES)"; exit 1; }
rm -rf $(1) && mkdir -p $(1)
tclsh scripts/cell_models.tcl $(PLATFORM_DIR) $(1)/cells.v > $(1)/cells.log 2>&1 \
	|| { cat $(1)/cells.log; echo "FAIL $@: no cell models"; exit 1; }
endef

# $(call epoch2_gates,DIR,NETLIST): the bench on a flat netlist with 28 counter flops
define epoch2_gates
bits=$$(grep -o -E '$(EPOCH_FLOP)' $(2) | sort -u | wc -l); \
if [ $$bits -ne 28 ]; then echo "FAIL $@: $$bits epoch counter flops in $(2), not 28"; exit 1; fi; \
$(call epoch_run,$(1)/run.log,$(SIMULATE_GATES) --top epoch_tb -DEPOCH_GATES -I$(EPOCH_ECO_DIR)/rtl $(EPOCH_BENCH) $(1)/cells.v $(EPOCH_MACROS) $(2))
endef

# Release 1.5 RTL
eco2-epoch: eco2-sources
	$(call epoch_build,$(EPOCH2_DIR)/rtl,$(EPOCH2_RTL),)
	@$(call epoch_run,$(EPOCH2_DIR)/rtl/run.log,$(EPOCH2_DIR)/rtl/obj/bench +verilator+seed+1); \
	if [ $$outcome = pass ]; then \
		echo "PASS eco2-epoch: every record as the release 1.5 rule gives, $$(grep -c '^case ' $(EPOCH2_DIR)/rtl/run.log) cases"; \
	else \
		echo "FAIL eco2-epoch: $${reason:-no verdict, status $$status}$${missed:+; cases: $$missed}; see $(EPOCH2_DIR)/rtl/run.log"; exit 1; \
	fi

# Release 1.2 RTL
eco2-epoch-1-2: eco2-sources eco1-rtl
	$(call epoch_build,$(EPOCH2_DIR)/release_1_2,$(EPOCH2_RTL_1_2),)
	@$(call epoch_run,$(EPOCH2_DIR)/release_1_2/run.log,$(EPOCH2_DIR)/release_1_2/obj/bench +verilator+seed+1); \
	$(call epoch2_rule_fail,eco2-epoch-1-2,release 1.2's RTL)

# A flat netlist, NETLIST=FILE. The target keeps the bench's status.
eco2-epoch-gates: eco2-sources
	@test -n "$(NETLIST)" && test -s "$(NETLIST)" || { echo "FAIL eco2-epoch-gates: no netlist at NETLIST=$(NETLIST)"; exit 1; }
	$(call epoch2_cells,$(EPOCH2_DIR)/gates)
	@$(call epoch2_gates,$(EPOCH2_DIR)/gates,$(NETLIST)); \
	if [ $$outcome = pass ]; then \
		echo "PASS eco2-epoch-gates: every record as the release 1.5 rule gives, on $(NETLIST)"; \
	else \
		echo "FAIL eco2-epoch-gates: $${reason:-no verdict, status $$status}$${missed:+; cases: $$missed}; on $(NETLIST)"; \
	fi; \
	exit $$status

# Release 1.2's final netlist
eco2-epoch-gates-1-2: eco2-sources
	@test -s $(EPOCH2_FINAL_1_2) || { echo "FAIL eco2-epoch-gates-1-2: no netlist at $(EPOCH2_FINAL_1_2)"; exit 1; }
	$(call epoch2_cells,$(EPOCH2_DIR)/gates_1_2)
	@$(call epoch2_gates,$(EPOCH2_DIR)/gates_1_2,$(EPOCH2_FINAL_1_2)); \
	$(call epoch2_rule_fail,eco2-epoch-gates-1-2,$(EPOCH2_FINAL_1_2))

# Release 1.5 RTL with the token table's write enable back on accepted orders.
# The target passes when the bench fails on its records.
EPOCH2_REVERT := $(EPOCH2_DIR)/revert
eco2-epoch-revert: eco2-sources
	rm -rf $(EPOCH2_REVERT) && mkdir -p $(EPOCH2_REVERT)
	cp -r $(ECO2_DIR)/rtl $(EPOCH2_REVERT)/rtl
	sed -i "s/^\(\s*wire\s\+token_write\s*=\s*\)data_config_token\s*|\s*data_order\s*;/\1data_config_token | accept;/" \
		$(EPOCH2_REVERT)/rtl/risk_check.v
	@! cmp -s $(ECO2_DIR)/rtl/risk_check.v $(EPOCH2_REVERT)/rtl/risk_check.v \
		&& test $$(grep -c -E '^\s*wire\s+token_write\s*=\s*data_config_token \| accept;' $(EPOCH2_REVERT)/rtl/risk_check.v) -eq 1 \
		|| { echo "FAIL eco2-epoch-revert: the write enable was not reverted in the copy"; exit 1; }
	$(call epoch_build,$(EPOCH2_REVERT)/bench,$(EPOCH2_REVERT)/rtl,)
	@$(call epoch_run,$(EPOCH2_REVERT)/bench/run.log,$(EPOCH2_REVERT)/bench/obj/bench +verilator+seed+1); \
	case $$outcome in \
		rule) echo "PASS eco2-epoch-revert: caught, $$reason; cases: $$missed" ;; \
		pass) echo "FAIL eco2-epoch-revert: the bench passed with the write enable on accepted orders"; exit 1 ;; \
		*) echo "FAIL eco2-epoch-revert: $${reason:-no verdict, status $$status}; see $(EPOCH2_REVERT)/bench/run.log"; exit 1 ;; \
	esac
