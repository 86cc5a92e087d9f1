# Gate-level simulation of the project's own checks (Poppy, four states, no specify blocks)
# Usage: $(SIMULATE_GATES) --top TOP FILES...

SIMULATE_GATES = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed 1
