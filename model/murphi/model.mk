MODEL_DIR := model/murphi
MODEL_CHECK := $(MODEL_DIR)/check_model.sh
export MODEL_BUILD ?= build/murphi
export MODEL_THREADS ?= 2

.PHONY: model model-bugs

# Every run is attempted, so one failure does not hide another.
model:
	@status=0; \
	$(MODEL_CHECK) messages $(MODEL_DIR)/messages.m "" || status=1; \
	$(MODEL_CHECK) pipeline_window $(MODEL_DIR)/pipeline.m "" || status=1; \
	$(MODEL_CHECK) pipeline_executor $(MODEL_DIR)/pipeline.m "" CHECK_WINDOW=false || status=1; \
	exit $$status

model-bugs:
	@status=0; \
	$(MODEL_CHECK) bug_cas_pad $(MODEL_DIR)/messages.m "CAS outside an aligned slot pair" BUG_NO_CAS_PAD=true || status=1; \
	$(MODEL_CHECK) bug_stream_order $(MODEL_DIR)/messages.m "warp instructions return out of order" BUG_NO_STREAM_ORDER=true || status=1; \
	$(MODEL_CHECK) bug_depart_gap $(MODEL_DIR)/pipeline.m "merge into an entry that is leaving" DEPART_GAP=1 || status=1; \
	$(MODEL_CHECK) bug_same_beat_hit $(MODEL_DIR)/pipeline.m "entry skips an older lane-op" BUG_SAME_BEAT_HIT=true || status=1; \
	$(MODEL_CHECK) bug_no_forward $(MODEL_DIR)/pipeline.m "old value differs from serial execution" CHECK_WINDOW=false BUG_NO_FORWARD=true || status=1; \
	$(MODEL_CHECK) bug_short_forward $(MODEL_DIR)/pipeline.m "old value differs from serial execution" CHECK_WINDOW=false BUG_SHORT_FORWARD=true || status=1; \
	$(MODEL_CHECK) bug_no_split $(MODEL_DIR)/pipeline.m "old value differs from serial execution" CHECK_WINDOW=false BUG_NO_SPLIT=true || status=1; \
	$(MODEL_CHECK) single_sm_reset $(MODEL_DIR)/messages.m "response from before the core reset taken for a new batch" CORE_RESET=true || status=1; \
	exit $$status
