# Release 1.5 against release 1.2: XOR of the final GDS and comparison of the abstracts

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OLD_GDS ?= build/eco1/6_final.gds
NEW_GDS ?= build/eco2/6_final.gds
OLD_LEF ?= build/eco1/views/beaune_ptr.lef
NEW_LEF ?= build/eco2/views/beaune_ptr.lef
GDS_XOR_REPORT ?= build/eco2/gds_xor.tsv
GDS_XOR_LOG ?= build/eco2/gds_xor.log
LEF_COMPARE_LOG ?= build/eco2/lef_compare.log

.PHONY: eco2-gds-xor eco2-lef-compare

# Both targets only read the layouts and never build them. A difference is
# reported and does not fail the target; a comparison that cannot run does.
eco2-gds-xor:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL $@: PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(dir $(GDS_XOR_REPORT)) $(dir $(GDS_XOR_LOG)) && rm -f $(GDS_XOR_REPORT)
	@status=0; $(PYTHON_EXE) scripts/gds_xor.py --platform-dir $(PLATFORM_DIR) --report $(GDS_XOR_REPORT) \
		$(OLD_GDS) $(NEW_GDS) > $(GDS_XOR_LOG) 2>&1 || status=$$?; \
	cat $(GDS_XOR_LOG); \
	if [ $$status -ne 0 ]; then echo "FAIL $@: stopped with status $$status, see $(GDS_XOR_LOG)"; exit 1; fi; \
	grep -q -E '^gds-xor: [0-9]+ of [0-9]+ layers differ' $(GDS_XOR_LOG) && test -s $(GDS_XOR_REPORT) \
		|| { echo "FAIL $@: no layer count or no report $(GDS_XOR_REPORT), see $(GDS_XOR_LOG)"; exit 1; }

eco2-lef-compare:
	@mkdir -p $(dir $(LEF_COMPARE_LOG))
	@status=0; python3 scripts/lef_compare.py $(OLD_LEF) $(NEW_LEF) > $(LEF_COMPARE_LOG) 2>&1 || status=$$?; \
	cat $(LEF_COMPARE_LOG); \
	if [ $$status -ne 0 ]; then echo "FAIL $@: stopped with status $$status, see $(LEF_COMPARE_LOG)"; exit 1; fi; \
	grep -q -E '^lef-compare: (identical|[0-9]+ differences)$$' $(LEF_COMPARE_LOG) \
		|| { echo "FAIL $@: no verdict line, see $(LEF_COMPARE_LOG)"; exit 1; }
