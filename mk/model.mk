# =============================================================================
# mk/model.mk: protocol models checked with rumur
# =============================================================================

MODEL_OUT := $(BUILD)/model
MODEL_RUN := bash models/run_models.sh $(MODEL_OUT)

.PHONY: model model-check-bad model-reset-gap

model:
	@mkdir -p $(MODEL_OUT)
	@rc=0; \
	$(MODEL_RUN) range_check models/range_check.m pass || rc=1; \
	MODEL_TIMEOUT=2400 $(MODEL_RUN) range_check_table4 models/range_check.m pass N=4 AMAX=0 || rc=1; \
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
	$(MODEL_RUN) range_check_bad4 models/range_check.m "a write into the decision queue finds it full (a_push_room)" BROKEN=4 AMAX=0 || rc=1; \
	$(MODEL_RUN) range_check_bad5 models/range_check.m "a legal command in C2 finds no free table entry (a_insert_free)" BROKEN=5 || rc=1; \
	$(MODEL_RUN) range_check_bad6 models/range_check.m "a mask bit is set only for a valid entry (a_mask_valid)" BROKEN=6 || rc=1; \
	$(MODEL_RUN) range_check_bad7 models/range_check.m "a command is not decided exactly 3 cycles after its handshake (a_decision_latency)" BROKEN=7 AMAX=0 || rc=1; \
	$(MODEL_RUN) range_check_bad8 models/range_check.m "commands leave the decision queue out of program order" BROKEN=8 N=3 AMAX=0 || rc=1; \
	$(MODEL_RUN) range_check_bad9 models/range_check.m "no progress: the head of the decision queue is not released within PROGRESS draining cycles" BROKEN=9 AMAX=0 || rc=1; \
	$(MODEL_RUN) range_check_bad10 models/range_check.m "a legal command in C2 finds no free table entry (a_insert_free)" BROKEN=10 || rc=1; \
	$(MODEL_RUN) range_check_bad11 models/range_check.m "a command is released before an older overlapping operation has completed" BROKEN=11 || rc=1; \
	$(MODEL_RUN) range_check_bad12 models/range_check.m "a mask bit is set only for a valid entry (a_mask_valid)" BROKEN=12 || rc=1; \
	$(MODEL_RUN) range_check_bound models/range_check.m "no progress: the head of the decision queue is not released within PROGRESS draining cycles" PROGRESS=10 AMAX=0 || rc=1; \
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
