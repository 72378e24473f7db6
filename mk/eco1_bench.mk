# The store release check of ECO 1 (eco/eco1/bench.patch;
# runs/eco1_store_release.rst, "Test"), on both system benches, by
# tests/eco1/run_eco1_bench.sh:
# - eco1-bench: the benches on $(ECO1_SRC) (rtl.patch and bench.patch):
#   every run of both levels must pass;
# - eco1-check-fails: the benches on $(ECO1_SRC_CHECK) (the released RTL
#   with bench.patch): each level's bench must fail, on the check's own
#   message and on nothing else.
# The top's bench is built with tests/eco1/mdaq_top_sdq_rel.sv, which binds
# the check to each lane partition; sign-off's design check refuses such a
# bind, so these are builds of their own. Builds and logs in
# $(ECO1_DIR)/bench and $(ECO1_DIR)/bench_check (or as given).

ECO1_BENCH_OUT ?= $(ECO1_DIR)/bench
ECO1_CHECK_OUT ?= $(ECO1_DIR)/bench_check

.PHONY: eco1-bench eco1-check-fails

eco1-bench: eco1-src
	bash tests/eco1/run_eco1_bench.sh pass $(ECO1_SRC) $(ECO1_BENCH_OUT)

eco1-check-fails: eco1-src-check
	bash tests/eco1/run_eco1_bench.sh fails $(ECO1_SRC_CHECK) $(ECO1_CHECK_OUT)
