# =============================================================================
# mk/ci.mk: what continuous integration adds to make test
# =============================================================================

CI_DIR := $(BUILD)/ci
CI_SUMMARY := $(CI_DIR)/summary.txt
CI_JOBS ?= $(THREADS)
# Release 3.0 (README.md, "Continuous integration"): both levels through
# detailed routing and their final stages (mk/r3.mk), the --early runs on
# the placed layouts and the --only groups on the final ones. The flows of
# releases 2.1, 2.0 and 1.x are not run here: make top-r21-build, make
# top-r2-build and make top-eco2-build build them, and their own commits
# sign them off (README.md, "Releases").
CI_ONLY ?= lock,design,bench,mutants,coverage,equiv,rtl,constrained,exceptions,macros,grid,routing,slack
# The top's constrained and exceptions checks on the routed layout take most
# of an hour; its --early run judges both on the placed layout.
CI_ONLY_TOP ?= lock,design,bench,mutants,coverage,equiv,rtl,macros,grid,routing,slack

CI_FLOW_STEPS ?= lane-flow=lane-r3-views top-flow=top-r3-final bumps=top-r3-bumps-check \
	flow-reports=ci-flow-reports targets=check-targets
CI_FLOW_VARS = TARGETS_LANE_PLACED=$(BUILD)/lane_r3/3_place.def TARGETS_TOP_PLACED=$(BUILD)/top_r3/3_place.def \
	TARGETS_LANE_ROUTED=$(BUILD)/lane_r3/6_final.def TARGETS_TOP_ROUTED=$(BUILD)/top_r3/6_final.def \
	TARGETS_LANE_LEF=$(BUILD)/lane_r3/views/mdaq_lane.lef
CI_LANE_STEPS ?= early-lane=ci-early-lane only-lane=ci-only-lane early-top=ci-early-top \
	lane-r3-equiv=lane-r3-equiv+lane-r3-equiv-check-fails top-r3-equiv=top-r3-equiv \
	decision=decision-r3+decision-r3-fails
CI_TOP_STEPS ?= only-top=ci-only-top
CI_TOP_JOBS ?= $(CI_JOBS)
CI_REPORTS := early-lane:$(CI_DIR)/early-lane/report.json early-top:$(CI_DIR)/early-top/report.json \
	only-lane:$(CI_DIR)/only-lane/report.json only-top:$(CI_DIR)/only-top/report.json

CI_PENDING := --pending signoff/pending --pending tb/pending

.PHONY: ci ci-flows ci-checks ci-checks-lane ci-checks-top ci-flow-reports ci-early-lane ci-early-top \
	ci-only-lane ci-only-top

# The summary lists every step of both parts; a step that did not run
# because the flows failed is listed as not run.
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/flows.txt $(CI_DIR)/checks-lane.txt $(CI_DIR)/checks-top.txt; \
	status=0; $(MAKE) --no-print-directory ci-flows || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory ci-checks || status=1; \
	else for step in $(CI_LANE_STEPS) $(CI_TOP_STEPS); do echo "NOT RUN $${step%%=*} (after the failed flows)"; done > $(CI_DIR)/checks-lane.txt; fi; \
	cat $(CI_DIR)/flows.txt $(CI_DIR)/checks-lane.txt $(CI_DIR)/checks-top.txt > $(CI_SUMMARY) 2>/dev/null; \
	echo "=== make ci summary ($(CI_SUMMARY), commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)):"; \
	cat $(CI_SUMMARY); \
	echo "make ci: $$(grep -c '^PASS' $(CI_SUMMARY)) of $$(wc -l < $(CI_SUMMARY)) steps passed"; \
	exit $$status

ci-flows:
	$(call run_steps,make ci-flows,$(CI_DIR)/flows.txt,$(CI_FLOW_STEPS),,$(CI_FLOW_VARS))

# Both groups run to their end; each writes its log, printed when both are
# done, and either one's failure fails the target.
ci-checks:
	@mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory ci-checks-lane > $(CI_DIR)/checks-lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory ci-checks-top > $(CI_DIR)/checks-top.log 2>&1 & top=$$!; \
	wait $$lane; lane_status=$$?; wait $$top; top_status=$$?; \
	cat $(CI_DIR)/checks-lane.log $(CI_DIR)/checks-top.log; \
	[ $$lane_status -eq 0 ] && [ $$top_status -eq 0 ]

# The two groups run side by side and read the patched sources that
# ci-flows made: neither copies them again (SIGNOFF_KEEP_SRC, mk/signoff.mk).
ci-checks-lane:
	$(call run_steps,make ci-checks-lane,$(CI_DIR)/checks-lane.txt,$(CI_LANE_STEPS),$(CI_REPORTS),$(SIGNOFF_KEEP_SRC))

ci-checks-top:
	$(call run_steps,make ci-checks-top,$(CI_DIR)/checks-top.txt,$(CI_TOP_STEPS),$(CI_REPORTS),$(SIGNOFF_KEEP_SRC))

ci-flow-reports:
	python3 scripts/check_flow.py --name mdaq_lane_r3 $(CI_PENDING) \
	  --drc $(BUILD)/lane_r3/reports/5_route.drc.rpt --drc $(BUILD)/lane_r3/reports/5_eco.drc.rpt \
	  --drc $(BUILD)/lane_r3/reports/6_final.drc.rpt
	python3 scripts/check_flow.py --name mdaq_top_r3 $(CI_PENDING) \
	  --drc $(BUILD)/top_r3/reports/5_2_route.drc.rpt --drc $(BUILD)/top_r3/reports/5_4_eco.drc.rpt \
	  --drc $(BUILD)/top_r3/reports/6_final.drc.rpt --counts $(BUILD)/top_r3/reports/6_final.counts

ci-early-lane:
	signoff run signoff/mdaq_lane_r3.toml --early $(BUILD)/lane_r3/3_place.def -j $(CI_JOBS) --out $(CI_DIR)/early-lane

ci-early-top:
	signoff run signoff/mdaq_top_r3.toml --early $(BUILD)/top_r3/3_place.def -j $(CI_JOBS) --out $(CI_DIR)/early-top

ci-only-lane:
	signoff run signoff/mdaq_lane_r3.toml --only $(CI_ONLY) -j $(CI_JOBS) --out $(CI_DIR)/only-lane

ci-only-top:
	signoff run signoff/mdaq_top_r3.toml --only $(CI_ONLY_TOP) -j $(CI_TOP_JOBS) --out $(CI_DIR)/only-top
