# Proofs with SymbiYosys on the store queue (tests/formal/): the invariant
# of sa_d_eew and the equivalence of rtl/mdaq_stq.sv with sign-off's
# mutants 93 and 96 (load enable of sa_d_eew stuck at 1), and the variants
# that must fail. FORMAL_YICES = 1 adds the same two proofs with Yices.
# formal-st-align-eew, run first by formal-stq-eew: the store aligner
# (rtl/mdaq_st_align.sv) never reads d_eew while d_valid is 0, and its two
# variants that must fail.

FORMAL_OUT ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 900
FORMAL_YICES ?= 0

.PHONY: formal-stq-eew formal-st-align-eew

formal-stq-eew: formal-st-align-eew
	env OUT_DIR=$(abspath $(FORMAL_OUT)) STQ_TIMEOUT=$(FORMAL_TIMEOUT) STQ_YICES=$(FORMAL_YICES) \
	  bash tests/formal/run_stq_eew.sh

formal-st-align-eew:
	env OUT_DIR=$(abspath $(FORMAL_OUT))/st_align SA_TIMEOUT=$(FORMAL_TIMEOUT) \
	  bash tests/formal/run_st_align_eew.sh
