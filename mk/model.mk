# Protocol models checked with rumur (doc/models.rst); not part of make test
# or CI. The verifiers are written under $(BUILD)/model.

MODEL_OUT := $(BUILD)/model
MODEL_RUN := bash models/run_models.sh $(MODEL_OUT)

.PHONY: model model-check-bad model-reset-gap

model:
	@mkdir -p $(MODEL_OUT)
	@rc=0; \
	$(MODEL_RUN) range_check models/range_check.m pass || rc=1; \
	$(MODEL_RUN) messages_deadlock models/messages.m pass RESETS=0 || rc=1; \
	$(MODEL_RUN) messages_reset models/messages.m pass RESETS=1 || rc=1; \
	$(MODEL_RUN) messages_rows2 models/messages.m pass RESETS=0 ROWS=2 LDA=3 CM=4 || rc=1; \
	$(MODEL_RUN) messages_loads3_deadlock models/messages.m pass RESETS=0 ROWS=2 LDA=3 CM=4 OPS=3 LOADONLY=1 || rc=1; \
	$(MODEL_RUN) messages_loads3 models/messages.m pass RESETS=1 ROWS=2 LDA=3 CM=4 OPS=3 LOADONLY=1 || rc=1; \
	$(MODEL_RUN) messages_cdc models/messages.m pass CDC=1 || rc=1; \
	exit $$rc

model-check-bad:
	@mkdir -p $(MODEL_OUT)
	@rc=0; \
	$(MODEL_RUN) range_check_bad1 models/range_check.m "a command is released before an older overlapping operation has completed" BROKEN=1 || rc=1; \
	$(MODEL_RUN) range_check_bad2 models/range_check.m "a store that entered the table in the last cycle is not seen by the command checked now" BROKEN=2 || rc=1; \
	$(MODEL_RUN) range_check_bad3 models/range_check.m "an entry holds the range, kind and descriptor number of its operation" BROKEN=3 || rc=1; \
	$(MODEL_RUN) messages_bad1 models/messages.m "lane: a return beat for a row that the lane has not allocated" BROKEN=1 || rc=1; \
	$(MODEL_RUN) messages_bad2 models/messages.m "data: a load sees a value other than program order gives" BROKEN=2 || rc=1; \
	$(MODEL_RUN) messages_bad3 models/messages.m "crossing: the core captures the hold registers while the fabric may load them" BROKEN=3 CDC=1 || rc=1; \
	$(MODEL_RUN) messages_bad4 models/messages.m "ownership: a beat is taken by an owner of the row index other than its own" BROKEN=4 || rc=1; \
	$(MODEL_RUN) messages_bad5 models/messages.m "data: a load sees a value other than program order gives" BROKEN=5 LOADONLY=1 || rc=1; \
	$(MODEL_RUN) messages_bad6 models/messages.m "memory: a row sent before its credit by count" BROKEN=6 || rc=1; \
	$(MODEL_RUN) messages_bad7 models/messages.m "memory: the count of request word 1 differs from the running sum of R" BROKEN=7 || rc=1; \
	$(MODEL_RUN) messages_bad8 models/messages.m "memory holds the program-order image when nothing is in flight" BROKEN=8 || rc=1; \
	exit $$rc

model-reset-gap:
	@mkdir -p $(MODEL_OUT)
	@$(MODEL_RUN) messages_reset_gap models/messages.m "memory: a drn_ row with no store request taken" STRICT=1
