# =============================================================================
# mk/decision.mk: command to release decision, releases 1.2 and 1.3
# =============================================================================

DECISION_OUT ?= $(BUILD)/decision
DECISION_THREADS ?= $(THREADS)
# Release 1.2's RTL with the release 1.3 bench: ECO 1's patches and
# eco/eco2/bench.patch.
DECISION_R12_SRC := $(BUILD)/eco2/src_r12

DECISION_RUNS_R13 := +test=workload;+test=partial;+test=vload256;+test=hazard=>head_held;\
+test=random +seed=1=>table_full,issue_full;+test=random +seed=2;\
+test=reset_core=>reset_queue;+test=reset_fab;+test=reset_both=>reset_queue;\
+test=ahb=>enable_off;+test=credit=>issue_full;\
+test=backpressure=>head_held,issue_full,table_full,enable_off
DECISION_RUNS_R12 := +test=workload;+test=random +seed=1;+test=random +seed=2;+test=backpressure

.PHONY: decision decision-fails decision-r12 decision-r12-fails decision-r12-src \
  decision-mutants decision-mutants-noassert

#   $(call decision_run,DESIGN,SRC,BIND,RUNS,OUT,VFLAGS)
decision_run = env DECISION_THREADS=$(DECISION_THREADS) DECISION_RUNS='$(4)' DECISION_VFLAGS='$(6)' \
	  bash tests/decision/run_decision.sh $(1) $(2) tests/decision/$(3) $(5)

# Passes only when the run fails, and on the figure alone.
#   $(call decision_must_fail,NAME,DESIGN,SRC,BIND,RUNS,OUT,VFLAGS)
define decision_must_fail
mkdir -p $(DECISION_OUT); \
	if $(call decision_run,$(2),$(3),$(4),$(5),$(6),$(7)) > $(6).txt 2>&1; then \
	  cat $(6).txt; echo "$(1): FAIL: the check passed"; exit 1; \
	fi; \
	grep -v '^    DECISION_HIST' $(6).txt; \
	bash tests/decision/figure_failed.sh $(6).txt $(1)
endef

decision: eco2-src
	$(call decision_run,designs/mdaq_top_eco2.json,$(ECO2_SRC),mdaq_decision_bind_top.sv,$(DECISION_RUNS_R13),$(DECISION_OUT)/watch,)

# The watch two cycles late.
decision-fails: eco2-src
	@$(call decision_must_fail,$@,designs/mdaq_top_eco2.json,$(ECO2_SRC),mdaq_decision_bind_top.sv,$(DECISION_RUNS_R13),$(DECISION_OUT)/delayed,+define+DECISION_DELAY=2)

decision-r12-src: | $(BUILD)
	@$(call eco1_copy,$(DECISION_R12_SRC),eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco2/bench.patch)
	@echo "decision-r12-src: release 1.2's rtl/ with the bench of release 1.3 in $(DECISION_R12_SRC)"

decision-r12: decision-r12-src
	$(call decision_run,designs/mdaq_top_eco1.json,$(DECISION_R12_SRC),mdaq_decision_bind_r12.sv,$(DECISION_RUNS_R12),$(DECISION_OUT)/r12,)

decision-r12-fails: decision-r12-src
	@$(call decision_must_fail,$@,designs/mdaq_top_eco1.json,$(DECISION_R12_SRC),mdaq_decision_bind_r12.sv,$(DECISION_RUNS_R12),$(DECISION_OUT)/r12,)

# Hand-made mutants of cmd_ready's room terms and the decision queue, with
# the design's assertions and without them (as sign-off's mutants check).
decision-mutants: eco2-src
	env DECISION_THREADS=$(DECISION_THREADS) python3 tests/decision/decision_mutants.py $(ECO2_SRC) $(DECISION_OUT)/mutants

decision-mutants-noassert: eco2-src
	env DECISION_THREADS=$(DECISION_THREADS) DECISION_VFLAGS=--no-assert \
	  python3 tests/decision/decision_mutants.py $(ECO2_SRC) $(DECISION_OUT)/mutants_noassert
