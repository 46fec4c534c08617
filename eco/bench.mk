# BENCH CHECK
# Each patch in tests/cases/eco_mutants breaks a copy of the patched sources,
# most of them the new RTL and one the counts of a vector file. The bench
# targets must pass on the copy as it is and fail on every broken one.
eco_bench_mutants := $(sort $(wildcard tests/cases/eco_mutants/*.patch))

.PHONY: eco-bench-test

eco-bench-test: $(ECO_SRC)/patches.txt
	eco/bench_mutants.sh $(ECO_SRC) $(ECO_DIR)/bench/mutants $(eco_bench_mutants)
