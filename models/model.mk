MODEL_SOURCES := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_CHECK = python3 $(MODEL_SOURCES)/run_model.py --build $(MODEL_BUILD)
MODEL_MESSAGES = $(MODEL_SOURCES)/rri_messages.m
MODEL_PIPE = $(MODEL_SOURCES)/rri_bank_pipe.m

.PHONY: model model-tools

# the verifier is a Debian package, installed on first use
model-tools:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

model: model-tools
	@fail=0; \
	$(MODEL_CHECK) $(MODEL_MESSAGES) messages_a0 || fail=1; \
	$(MODEL_CHECK) $(MODEL_MESSAGES) messages_a1 A1_RULE=true || fail=1; \
	$(MODEL_CHECK) $(MODEL_MESSAGES) messages_bank_staging \
	    BANKS=1 REQUESTERS=3 SLOTS=1 WITHHOLDERS=2 A1_RULE=true BANK_STAGING=true \
	    --expect "deadlock" || fail=1; \
	$(MODEL_CHECK) $(MODEL_MESSAGES) messages_release_at_read RELEASE_AT_READ=true \
	    --expect "a free tag has nothing left in the block" || fail=1; \
	$(MODEL_CHECK) $(MODEL_PIPE) bank_pipe_requesters || fail=1; \
	$(MODEL_CHECK) $(MODEL_PIPE) bank_pipe_slots REQUESTERS=1 || fail=1; \
	$(MODEL_CHECK) $(MODEL_PIPE) bank_pipe_late_duplicate REQUESTERS=1 LATE_DUPLICATES=true \
	    --expect "duplicate sector accepted" || fail=1; \
	exit $$fail
