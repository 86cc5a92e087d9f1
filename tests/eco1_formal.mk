# Release 1.2 token refill, proved with sby on patched copies of the RTL

ECO_FORMAL_DIR := build/eco1_formal
ECO_FORMAL_SBY := eco/formal/refill.sby

.PHONY: eco1-formal eco1-formal-wrong-threshold

# Proof on the patched RTL
# The verdict needs sby's own PASS, its status file and the induction line,
# so a time-out, an undecided induction or an error fails the target.
eco1-formal:
	@command -v sby > /dev/null || { echo "FAIL eco1-formal: sby is not installed"; exit 1; }
	rm -rf $(ECO_FORMAL_DIR)/rtl $(ECO_FORMAL_DIR)/refill $(ECO_FORMAL_DIR)/refill.log
	mkdir -p $(ECO_FORMAL_DIR)
	cp -r rtl $(ECO_FORMAL_DIR)/
	patch -s -p1 -d $(ECO_FORMAL_DIR) < eco/rtl.patch || { echo "FAIL eco1-formal: eco/rtl.patch does not apply"; exit 1; }

	REFILL_RTL=$(ECO_FORMAL_DIR)/rtl sby -f -d $(ECO_FORMAL_DIR)/refill $(ECO_FORMAL_SBY) \
		> $(ECO_FORMAL_DIR)/refill.log 2>&1; status=$$?; \
	grep -E 'summary: |DONE' $(ECO_FORMAL_DIR)/refill.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	result=$$(cat $(ECO_FORMAL_DIR)/refill/status 2>/dev/null); \
	seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(ECO_FORMAL_DIR)/refill.log); \
	if [ $$status -ne 0 ] || [ "$${result%% *}" != PASS ]; then \
		echo "FAIL eco1-formal: sby ended '$${result:-without a status}' with exit status $$status, see $(ECO_FORMAL_DIR)/refill.log"; \
		exit 1; fi; \
	if ! grep -q 'summary: successful proof by k-induction' $(ECO_FORMAL_DIR)/refill.log; then \
		echo "FAIL eco1-formal: sby ended PASS without a k-induction proof, see $(ECO_FORMAL_DIR)/refill.log"; \
		exit 1; fi; \
	echo "PASS eco1-formal: refilled count proved by k-induction for every stored word with T <= B and every 28-bit epoch pair, $${seconds} s"

# Same proof on a copy whose fill test reads elapsed bits [27:25]
# The target passes only when sby ends FAIL with a counterexample trace on
# the refill assertion.
ECO_FORMAL_WRONG_DIR := $(ECO_FORMAL_DIR)/wrong_threshold

eco1-formal-wrong-threshold:
	@command -v sby > /dev/null || { echo "FAIL eco1-formal-wrong-threshold: sby is not installed"; exit 1; }
	rm -rf $(ECO_FORMAL_WRONG_DIR)
	mkdir -p $(ECO_FORMAL_WRONG_DIR)
	cp -r rtl $(ECO_FORMAL_WRONG_DIR)/
	patch -s -p1 -d $(ECO_FORMAL_WRONG_DIR) < eco/rtl.patch \
		|| { echo "FAIL eco1-formal-wrong-threshold: eco/rtl.patch does not apply"; exit 1; }
	sed -i 's/(|elapsed\[27:24\])/(|elapsed[27:25])/' $(ECO_FORMAL_WRONG_DIR)/rtl/risk_check.v
	grep -q '(|elapsed\[27:25\])' $(ECO_FORMAL_WRONG_DIR)/rtl/risk_check.v \
		&& ! grep -q 'elapsed\[27:24\]' $(ECO_FORMAL_WRONG_DIR)/rtl/risk_check.v \
		|| { echo "FAIL eco1-formal-wrong-threshold: the fill test was not changed in the copy"; exit 1; }

	REFILL_RTL=$(ECO_FORMAL_WRONG_DIR)/rtl sby -f -d $(ECO_FORMAL_WRONG_DIR)/refill $(ECO_FORMAL_SBY) \
		> $(ECO_FORMAL_WRONG_DIR)/refill.log 2>&1; status=$$?; \
	grep -E 'summary: |DONE' $(ECO_FORMAL_WRONG_DIR)/refill.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	result=$$(cat $(ECO_FORMAL_WRONG_DIR)/refill/status 2>/dev/null); \
	seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(ECO_FORMAL_WRONG_DIR)/refill.log); \
	if [ $$status -ne 2 ] || [ "$${result%% *}" != FAIL ] \
		|| ! grep -q 'summary: counterexample trace' $(ECO_FORMAL_WRONG_DIR)/refill.log \
		|| ! grep -q 'summary: *failed assertion refill_check\.' $(ECO_FORMAL_WRONG_DIR)/refill.log \
		|| [ ! -s $(ECO_FORMAL_WRONG_DIR)/refill/engine_0/trace.vcd ]; then \
		echo "FAIL eco1-formal-wrong-threshold: sby ended '$${result:-without a status}' with exit status $$status and no counterexample, see $(ECO_FORMAL_WRONG_DIR)/refill.log"; \
		exit 1; fi; \
	echo "PASS eco1-formal-wrong-threshold: the proof fails with a counterexample on elapsed bits [27:25], $${seconds} s, trace $(ECO_FORMAL_WRONG_DIR)/refill/engine_0/trace.vcd"
