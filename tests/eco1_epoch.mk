# Directed epoch testbench of release 1.2, run on the patched RTL, release 1.1's RTL, a netlist and a mutant

ECO_DIR ?= build/eco1
EPOCH_ECO_DIR := $(ECO_DIR)
EPOCH_DIR ?= $(EPOCH_ECO_DIR)/epoch
EPOCH_JOBS ?= 4
EPOCH_FILES = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
EPOCH_BENCH = $(EPOCH_ECO_DIR)/model/ptr_model.sv $(EPOCH_ECO_DIR)/tb/epoch_tb.sv
EPOCH_MACROS := model/fakeregfile_128x64.v model/ICGx1_ASAP7_75t_R.v
EPOCH_FLOP := u_order_path.u_ingress.epoch_count\[[0-9]+\]\$$_DFFE_PP_

.PHONY: eco1-epoch eco1-epoch-1-1 eco1-epoch-gates eco1-epoch-mutant90

# $(call epoch_build,DIR,RTL_DIR,DEFINES): the bench on the RTL of RTL_DIR, in DIR/obj
define epoch_build
rm -rf $(1) && mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -j $(EPOCH_JOBS) --Mdir $(1)/obj --top-module epoch_tb -o bench $(3) \
	-I$(2) -I$(EPOCH_ECO_DIR)/model $(EPOCH_MACROS) $(addprefix $(2)/,$(EPOCH_FILES)) $(EPOCH_BENCH) \
	> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "FAIL $@: the bench did not build, see $(1)/build.log"; exit 1; }
endef

# $(call epoch_run,LOG,COMMAND): the case lines and the bench's verdict, then
# outcome is pass, rule (the bench failed on its records) or broken (a crash,
# a time-out or no verdict). A run that is not a pass has a status above 0.
define epoch_run
timeout 900 $(2) > $(1) 2>&1; status=$$?; \
grep -E '^(case|epoch bench|BENCH)' $(1); \
outcome=broken; \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1); then outcome=pass; \
elif [ $$status -ne 124 ] && grep -q '^BENCH FAIL.*records differ from the rule' $(1); then outcome=rule; fi; \
if [ $$outcome != pass ] && [ $$status -eq 0 ]; then status=1; fi; \
missed=$$(grep -E '^case .*MISMATCH$$' $(1) | sed -E 's/^case session ([0-9]+) ([^:]*):.*/\2 (session \1)/' | paste -sd ';' | sed 's/;/; /g'); \
reason=$$(grep -m 1 '^BENCH FAIL' $(1) | sed -E 's/^BENCH FAIL time=[0-9.]+ ns: //')
endef

# Release 1.2 RTL, from the patched copies
eco1-epoch: eco1-sources
	$(call epoch_build,$(EPOCH_DIR)/rtl,$(EPOCH_ECO_DIR)/rtl,)
	@$(call epoch_run,$(EPOCH_DIR)/rtl/run.log,$(EPOCH_DIR)/rtl/obj/bench +verilator+seed+1); \
	if [ $$outcome = pass ]; then \
		echo "PASS eco1-epoch: every record as the release 1.2 rule gives, $$(grep -c '^case ' $(EPOCH_DIR)/rtl/run.log) cases"; \
	else \
		echo "FAIL eco1-epoch: $${reason:-no verdict, status $$status}$${missed:+; cases: $$missed}; see $(EPOCH_DIR)/rtl/run.log"; exit 1; \
	fi

# Release 1.1 RTL, whose 24-bit epochs must fail the cases of 2^24 and more.
# The target keeps the bench's status.
eco1-epoch-1-1: eco1-sources
	$(call epoch_build,$(EPOCH_DIR)/release_1_1,rtl,-DEPOCH_COUNTER_24)
	@$(call epoch_run,$(EPOCH_DIR)/release_1_1/run.log,$(EPOCH_DIR)/release_1_1/obj/bench +verilator+seed+1); \
	if [ $$outcome = pass ]; then \
		echo "PASS eco1-epoch-1-1: release 1.1 gave every record of the release 1.2 rule"; \
	else \
		echo "FAIL eco1-epoch-1-1: $${reason:-no verdict, status $$status}$${missed:+; cases: $$missed}"; \
	fi; \
	exit $$status

# A flat netlist, NETLIST=FILE. The counter's width is read from its flops.
eco1-epoch-gates: eco1-sources
	@test -n "$(NETLIST)" && test -s "$(NETLIST)" || { echo "FAIL eco1-epoch-gates: no netlist at NETLIST=$(NETLIST)"; exit 1; }
	@test -n "$(SIMULATE_GATES)" || { echo "FAIL eco1-epoch-gates: no gate simulator command (SIMULATE_GATES)"; exit 1; }
	rm -rf $(EPOCH_DIR)/gates && mkdir -p $(EPOCH_DIR)/gates
	tclsh scripts/cell_models.tcl $(PLATFORM_DIR) $(EPOCH_DIR)/gates/cells.v > $(EPOCH_DIR)/gates/cells.log 2>&1 \
		|| { cat $(EPOCH_DIR)/gates/cells.log; echo "FAIL eco1-epoch-gates: no cell models"; exit 1; }
	@bits=$$(grep -o -E '$(EPOCH_FLOP)' $(NETLIST) | sort -u | wc -l); \
	case $$bits in \
		28) width= ;; \
		24) width=-DEPOCH_COUNTER_24 ;; \
		*) echo "FAIL eco1-epoch-gates: $$bits epoch counter flops in $(NETLIST), not 24 or 28"; exit 1 ;; \
	esac; \
	echo "eco1-epoch-gates: $$bits epoch counter flops in $(NETLIST)"; \
	$(call epoch_run,$(EPOCH_DIR)/gates/run.log,$(SIMULATE_GATES) --top epoch_tb -DEPOCH_GATES $$width \
		-I$(EPOCH_ECO_DIR)/rtl $(EPOCH_BENCH) $(EPOCH_DIR)/gates/cells.v $(EPOCH_MACROS) $(NETLIST)); \
	if [ $$outcome = pass ]; then \
		echo "PASS eco1-epoch-gates: every record as the release 1.2 rule gives, on $(NETLIST)"; \
	else \
		echo "FAIL eco1-epoch-gates: $${reason:-no verdict, status $$status}$${missed:+; cases: $$missed}; on $(NETLIST)"; \
	fi; \
	exit $$status

# Patched RTL with epoch bit 17 held at 1, for the counter and for its readers.
# The target passes when the bench fails on its records.
EPOCH_MUTANT := $(EPOCH_DIR)/mutant90
eco1-epoch-mutant90: eco1-sources
	rm -rf $(EPOCH_MUTANT) && mkdir -p $(EPOCH_MUTANT)
	cp -r $(EPOCH_ECO_DIR)/rtl $(EPOCH_MUTANT)/rtl
	sed -i -e "s/^\(\s*assign\s\+epoch\s*=\s*\)epoch_count\s*;/\1epoch_count | 28'h002_0000;/" \
		-e "s/^\(\s*epoch_count\s*<=\s*\)epoch_count\s*+\s*28'd1\s*;/\1(epoch_count | 28'h002_0000) + 28'd1;/" \
		$(EPOCH_MUTANT)/rtl/ingress_control.v
	@test $$(grep -c "epoch_count | 28'h002_0000" $(EPOCH_MUTANT)/rtl/ingress_control.v) -eq 2 \
		|| { echo "FAIL eco1-epoch-mutant90: bit 17 was not held in the copy"; exit 1; }
	$(call epoch_build,$(EPOCH_MUTANT)/bench,$(EPOCH_MUTANT)/rtl,)
	@$(call epoch_run,$(EPOCH_MUTANT)/bench/run.log,$(EPOCH_MUTANT)/bench/obj/bench +verilator+seed+1); \
	case $$outcome in \
		rule) echo "PASS eco1-epoch-mutant90: caught, $$reason; cases: $$missed" ;; \
		pass) echo "FAIL eco1-epoch-mutant90: the bench passed with epoch bit 17 held at 1"; exit 1 ;; \
		*) echo "FAIL eco1-epoch-mutant90: $${reason:-no verdict, status $$status}; see $(EPOCH_MUTANT)/bench/run.log"; exit 1 ;; \
	esac
