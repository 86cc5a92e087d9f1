# Release 1.5 stored bucket, proved with sby on patched copies of the RTL

ECO2_FORMAL_DIR := build/eco2_formal
ECO2_FORMAL_SBY := eco/formal/store.sby

.PHONY: eco2-formal eco2-formal-1-2

# Proof on release 1.5's RTL
# The verdict needs sby's own PASS, its status file and the induction line,
# so a time-out, an undecided induction or an error fails the target.
eco2-formal:
	@command -v sby > /dev/null || { echo "FAIL eco2-formal: sby is not installed"; exit 1; }
	rm -rf $(ECO2_FORMAL_DIR)/rtl $(ECO2_FORMAL_DIR)/store $(ECO2_FORMAL_DIR)/store.log
	mkdir -p $(ECO2_FORMAL_DIR)
	cp -r rtl $(ECO2_FORMAL_DIR)/
	for patch in eco/rtl.patch eco/eco2_rtl.patch; do \
		patch -s -p1 -d $(ECO2_FORMAL_DIR) < $$patch || { echo "FAIL eco2-formal: $$patch does not apply"; exit 1; }; \
	done

	STORE_RTL=$(ECO2_FORMAL_DIR)/rtl sby -f -d $(ECO2_FORMAL_DIR)/store $(ECO2_FORMAL_SBY) \
		> $(ECO2_FORMAL_DIR)/store.log 2>&1; status=$$?; \
	grep -E 'summary: |DONE' $(ECO2_FORMAL_DIR)/store.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	result=$$(cat $(ECO2_FORMAL_DIR)/store/status 2>/dev/null); \
	seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(ECO2_FORMAL_DIR)/store.log); \
	if [ $$status -ne 0 ] || [ "$${result%% *}" != PASS ]; then \
		echo "FAIL eco2-formal: sby ended '$${result:-without a status}' with exit status $$status, see $(ECO2_FORMAL_DIR)/store.log"; \
		exit 1; fi; \
	if ! grep -q 'summary: successful proof by k-induction' $(ECO2_FORMAL_DIR)/store.log; then \
		echo "FAIL eco2-formal: sby ended PASS without a k-induction proof, see $(ECO2_FORMAL_DIR)/store.log"; \
		exit 1; fi; \
	echo "PASS eco2-formal: outside initialization every token writer in U writes its forwarded bucket to its own bank and address, and no other message writes the token table, proved by k-induction, $${seconds} s"

# Same proof on release 1.2's RTL
# A rejected order there hands its bucket on but writes nothing, so the
# target passes only when sby ends FAIL with a counterexample trace on the
# store assertion.
ECO2_FORMAL_OLD_DIR := $(ECO2_FORMAL_DIR)/release_1_2

eco2-formal-1-2:
	@command -v sby > /dev/null || { echo "FAIL eco2-formal-1-2: sby is not installed"; exit 1; }
	rm -rf $(ECO2_FORMAL_OLD_DIR)
	mkdir -p $(ECO2_FORMAL_OLD_DIR)
	cp -r rtl $(ECO2_FORMAL_OLD_DIR)/
	patch -s -p1 -d $(ECO2_FORMAL_OLD_DIR) < eco/rtl.patch \
		|| { echo "FAIL eco2-formal-1-2: eco/rtl.patch does not apply"; exit 1; }
	grep -q 'wire token_write *= data_config_token | accept;' $(ECO2_FORMAL_OLD_DIR)/rtl/risk_check.v \
		|| { echo "FAIL eco2-formal-1-2: the copy does not write the token table on accept alone"; exit 1; }

	STORE_RTL=$(ECO2_FORMAL_OLD_DIR)/rtl sby -f -d $(ECO2_FORMAL_OLD_DIR)/store $(ECO2_FORMAL_SBY) \
		> $(ECO2_FORMAL_OLD_DIR)/store.log 2>&1; status=$$?; \
	grep -E 'summary: |DONE' $(ECO2_FORMAL_OLD_DIR)/store.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	result=$$(cat $(ECO2_FORMAL_OLD_DIR)/store/status 2>/dev/null); \
	seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(ECO2_FORMAL_OLD_DIR)/store.log); \
	if [ $$status -ne 2 ] || [ "$${result%% *}" != FAIL ] \
		|| ! grep -q 'summary: counterexample trace' $(ECO2_FORMAL_OLD_DIR)/store.log \
		|| ! grep -qE 'summary: +failed assertion risk_check\.\\?token_store\.store at' $(ECO2_FORMAL_OLD_DIR)/store.log \
		|| [ ! -s $(ECO2_FORMAL_OLD_DIR)/store/engine_0/trace.vcd ]; then \
		echo "FAIL eco2-formal-1-2: sby ended '$${result:-without a status}' with exit status $$status and no counterexample on the store assertion, see $(ECO2_FORMAL_OLD_DIR)/store.log"; \
		exit 1; fi; \
	echo "PASS eco2-formal-1-2: the proof fails with a counterexample on release 1.2's RTL, $${seconds} s, trace $(ECO2_FORMAL_OLD_DIR)/store/engine_0/trace.vcd"
