# Command to release decision (limit 4 cycles, doc/plan.rst): the top's
# bench on the design of designs/mdaq_top_eco1.json (make eco1-src) with a
# watch bound into mdaq_top that counts, for each load, the cycles from the
# cmd_ handshake to the registering of its decision
# (tests/decision/run_decision.sh), over the runs workload, random seed 1
# and random seed 2.
#
# decision         fails when a figure is over 4 cycles or cannot be
#                  measured
# decision-fails   the same runs with a watch that sees each decision two
#                  cycles late (tests/decision/mdaq_decision_bind_delayed.sv):
#                  passes only if the check then fails on the figure that
#                  leaves out the stalls of C2

DECISION_OUT ?= $(BUILD)/decision
DECISION_THREADS ?= $(THREADS)

.PHONY: decision decision-fails

decision: eco1-src
	env DECISION_THREADS=$(DECISION_THREADS) bash tests/decision/run_decision.sh \
	  $(ECO1_SRC) tests/decision/mdaq_decision_bind_top.sv $(DECISION_OUT)/watch

decision-fails: eco1-src
	@mkdir -p $(DECISION_OUT); \
	if env DECISION_THREADS=$(DECISION_THREADS) bash tests/decision/run_decision.sh \
	    $(ECO1_SRC) tests/decision/mdaq_decision_bind_delayed.sv $(DECISION_OUT)/delayed \
	    > $(DECISION_OUT)/delayed.txt 2>&1; then \
	  cat $(DECISION_OUT)/delayed.txt; \
	  echo "decision-fails: FAIL: the check passed with a watch two cycles late"; exit 1; \
	fi; \
	grep -v '^    DECISION_HIST' $(DECISION_OUT)/delayed.txt; \
	if grep -q '^FAIL command to release decision less the cycles in which C2 was stalled: [0-9]* cycles, over the limit' \
	    $(DECISION_OUT)/delayed.txt; then \
	  echo "decision-fails: PASS: the check fails with a watch two cycles late"; \
	else \
	  echo "decision-fails: FAIL: the check failed, but not on the figure"; exit 1; \
	fi
