# Testbench at two converters, on a copy of the RTL built with Verilator

CONVERTERS_DIR := build/converters_2
CONVERTERS_JOBS ?= 3
CONVERTERS_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONVERTERS_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: bench-converters-2

bench-converters-2:
	rm -rf $(CONVERTERS_DIR) && mkdir -p $(CONVERTERS_DIR)/rtl
	cp rtl/* $(CONVERTERS_DIR)/rtl/
	sed -i 's/^`define BEAUNE_CONVERTERS .*/`define BEAUNE_CONVERTERS 2/' $(CONVERTERS_DIR)/rtl/beaune_ptr_config.vh
	grep -q '^`define BEAUNE_CONVERTERS 2$$' $(CONVERTERS_DIR)/rtl/beaune_ptr_config.vh \
		|| { echo "FAIL bench-converters-2: the converter count was not set in the copy"; exit 1; }

	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique -j $(CONVERTERS_JOBS) \
		--Mdir $(CONVERTERS_DIR)/obj --top-module beaune_ptr_tb -o bench \
		-I$(CONVERTERS_DIR)/rtl -Itb -Imodel \
		model/fakeregfile_128x64.v model/ICGx1_ASAP7_75t_R.v \
		$(addprefix $(CONVERTERS_DIR)/,$(CONVERTERS_FILES)) $(CONVERTERS_BENCH) \
		> $(CONVERTERS_DIR)/build.log 2>&1 || { tail -20 $(CONVERTERS_DIR)/build.log; exit 1; }

	# The run fails on its own status, on a missing BENCH PASS or on any BENCH FAIL.
	for run in "test=workload" "test=hazard seed=1"; do \
		log=$(CONVERTERS_DIR)/$$(echo $$run | tr ' =' '_-').log; \
		$(CONVERTERS_DIR)/obj/bench +verilator+seed+1 $$(for arg in $$run; do printf '+%s ' $$arg; done) \
			+period_ns=1 > $$log 2>&1; status=$$?; \
		grep -E '^(FIGURE|BENCH)' $$log; \
		if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS$$' $$log; then \
			echo "FAIL bench-converters-2: $$run, see $$log"; exit 1; fi; \
	done
	grep -q '^FIGURE converters 2$$' $(CONVERTERS_DIR)/test-workload.log \
		|| { echo "FAIL bench-converters-2: the bench was not built with two converters"; exit 1; }
	grep -q '^FIGURE render_cycles_per_order 4.00$$' $(CONVERTERS_DIR)/test-workload.log \
		|| { echo "FAIL bench-converters-2: render_cycles_per_order is not 4.00"; exit 1; }
	@echo "PASS bench-converters-2: workload and hazard runs at two converters, 4.00 cycles an order"
