# What continuous integration adds to make test (.ci/run runs both): the
# flows of both levels through routing and the checks on their results
# (README.md, "Commands"). Each step runs in a make of its own.

CI_DIR := $(BUILD)/ci
CI_SUMMARY := $(CI_DIR)/summary.txt
CI_JOBS ?= $(THREADS)
CI_ONLY ?= lock,design,bench,mutants,coverage,equiv,rtl,constrained,exceptions,macros,grid,routing,slack
# The top's constrained and exceptions checks on the routed layout take most
# of an hour; its --early run judges both on the placed layout.
CI_ONLY_TOP ?= lock,design,bench,mutants,coverage,equiv,rtl,macros,grid,routing,slack

CI_STEPS ?= lane-flow=lane-views top-flow=top-final bumps=top-bumps-check flow-reports=ci-flow-reports \
	targets=check-targets early-lane=ci-early-lane only-lane=ci-only-lane \
	early-top=ci-early-top only-top=ci-only-top
CI_REPORTS := early-lane:$(CI_DIR)/early-lane/report.json early-top:$(CI_DIR)/early-top/report.json \
	only-lane:$(CI_DIR)/only-lane/report.json only-top:$(CI_DIR)/only-top/report.json

CI_PENDING := --pending signoff/pending --pending tb/pending

.PHONY: ci ci-flow-reports ci-early-lane ci-early-top ci-only-lane ci-only-top

ci:
	$(call run_steps,make ci,$(CI_SUMMARY),$(CI_STEPS),$(CI_REPORTS))

ci-flow-reports:
	python3 scripts/check_flow.py --name mdaq_lane $(CI_PENDING) \
	  --drc $(BUILD)/lane/reports/5_route.drc.rpt --drc $(BUILD)/lane/reports/5_eco.drc.rpt \
	  --drc $(BUILD)/lane/reports/6_final.drc.rpt
	python3 scripts/check_flow.py --name mdaq_top $(CI_PENDING) \
	  --drc $(BUILD)/top/reports/5_2_route.drc.rpt --drc $(BUILD)/top/reports/5_4_eco.drc.rpt \
	  --drc $(BUILD)/top/reports/6_final.drc.rpt --counts $(BUILD)/top/reports/6_final.counts

ci-early-lane:
	signoff run signoff/mdaq_lane.toml --early $(BUILD)/lane/3_place.def -j $(CI_JOBS) --out $(CI_DIR)/early-lane

ci-early-top:
	signoff run signoff/mdaq_top.toml --early $(BUILD)/top/3_place.def -j $(CI_JOBS) --out $(CI_DIR)/early-top

ci-only-lane:
	signoff run signoff/mdaq_lane.toml --only $(CI_ONLY) -j $(CI_JOBS) --out $(CI_DIR)/only-lane

ci-only-top:
	signoff run signoff/mdaq_top.toml --only $(CI_ONLY_TOP) -j $(CI_JOBS) --out $(CI_DIR)/only-top
