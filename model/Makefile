BUILD = ../build/model
THREADS = 4
LIMIT = 300

RUMUR = rumur --threads $(THREADS) --set-capacity 1073741824
CC = gcc
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

# RUNS
# Each run names its model, its constant settings and either "holds" or the
# message of the check that the naive rule must break.

MESSAGES_RUNS = \
	messages \
	messages-unallocated \
	messages-miss-no-wait \
	messages-miss-waits-for-writes \
	messages-merge-uncorrectable \
	messages-writeback-uncorrectable \
	messages-split-request-channel \
	messages-memory-reorders-line \
	messages-no-end-rule

messages:                         SETTINGS =
messages:                         EXPECT = holds
messages-unallocated:             SETTINGS = ALLOCATE=0
messages-unallocated:             EXPECT = holds
messages-miss-no-wait:            SETTINGS = MISS_WAIT=0 REQUESTS=1 UPSETS=0
messages-miss-no-wait:            EXPECT = memory holds the latest data
messages-miss-waits-for-writes:   SETTINGS = MISS_WAIT=1
messages-miss-waits-for-writes:   EXPECT = R order within an ID
messages-merge-uncorrectable:     SETTINGS = MERGE_UNCORRECTABLE=1
messages-merge-uncorrectable:     EXPECT = cached copy holds the latest data
messages-writeback-uncorrectable: SETTINGS = WRITEBACK_UNCORRECTABLE=1
messages-writeback-uncorrectable: EXPECT = memory holds the latest data
messages-split-request-channel:   SETTINGS = SPLIT_REQUEST_CHANNEL=1
messages-split-request-channel:   EXPECT = cached copy holds the latest data
messages-memory-reorders-line:    SETTINGS = SAME_LINE_ORDER=0
messages-memory-reorders-line:    EXPECT = cached copy holds the latest data
messages-no-end-rule:             SETTINGS = END_RULE=0
messages-no-end-rule:             EXPECT = deadlock

$(MESSAGES_RUNS): MODEL = messages
$(MESSAGES_RUNS): DEADLOCK = stuck

PIPELINE_RUNS = \
	pipeline \
	pipeline-lock-ids \
	pipeline-locked-stream \
	pipeline-one-r-fifo \
	pipeline-no-reserve \
	pipeline-sweep-at-disable \
	pipeline-sweep-after-lock-map \
	pipeline-hold-cycles \
	pipeline-hold-granted-beats \
	pipeline-no-grant-credit \
	pipeline-ids-at-once \
	pipeline-stale-lookup \
	pipeline-b-at-lookup \
	pipeline-six-from-e5 \
	pipeline-locked-stream-six-from-e1 \
	pipeline-no-normal-entries

STREAM = LOCKED_READS=3 NORMAL_REQUESTS=1

pipeline:                           SETTINGS =
pipeline:                           EXPECT = holds
pipeline-lock-ids:                  SETTINGS = DISABLES=0 IDS_CHANGES=1
pipeline-lock-ids:                  EXPECT = holds
pipeline-locked-stream:             SETTINGS = $(STREAM)
pipeline-locked-stream:             EXPECT = holds
pipeline-one-r-fifo:                SETTINGS = ONE_R_FIFO=1
pipeline-one-r-fifo:                EXPECT = not served in six cycles
pipeline-no-reserve:                SETTINGS = RESERVE=0
pipeline-no-reserve:                EXPECT = not served in six cycles
pipeline-sweep-at-disable:          SETTINGS = SWEEP_AT_DISABLE=1
pipeline-sweep-at-disable:          EXPECT = finds no locked way
pipeline-sweep-after-lock-map:      SETTINGS = SWEEP_AT_DISABLE=1 DISABLE_WHEN_MAPPED=1
pipeline-sweep-after-lock-map:      EXPECT = read returns another line
pipeline-hold-cycles:               SETTINGS = GRANT_QUEUE=1 GRANT_CREDIT=0
pipeline-hold-cycles:               EXPECT = R order within an ID
pipeline-hold-granted-beats:        SETTINGS = GRANT_QUEUE=1 GRANT_CREDIT=0 LOCKED_HOLD=1
pipeline-hold-granted-beats:        EXPECT = R order within an ID
pipeline-no-grant-credit:           SETTINGS = LOCKED_READS=4 NORMAL_REQUESTS=1 GRANT_CREDIT=0
pipeline-no-grant-credit:           EXPECT = R order within an ID
pipeline-ids-at-once:               SETTINGS = DISABLES=0 IDS_CHANGES=1 IDS_AT_ONCE=1
pipeline-ids-at-once:               EXPECT = R order within an ID
pipeline-stale-lookup:              SETTINGS = STALE_LOOKUP=1
pipeline-stale-lookup:              EXPECT = read returns another line
pipeline-b-at-lookup:               SETTINGS = B_AT_LOOKUP=1
pipeline-b-at-lookup:               EXPECT = older than a write whose B came first
pipeline-six-from-e5:               SETTINGS = SIX_RULE=1
pipeline-six-from-e5:               EXPECT = not served in six cycles
pipeline-locked-stream-six-from-e1: SETTINGS = $(STREAM) SIX_RULE=2
pipeline-locked-stream-six-from-e1: EXPECT = not served in six cycles
pipeline-no-normal-entries:         SETTINGS = NORMAL_ENTRIES=0 RESERVE=2
pipeline-no-normal-entries:         EXPECT = no progress

# The pipeline model runs every cycle, so it finds deadlocks with its own
# progress counter rather than by states without a successor.
$(PIPELINE_RUNS): MODEL = pipeline
$(PIPELINE_RUNS): DEADLOCK = off

RUNS = $(MESSAGES_RUNS) $(PIPELINE_RUNS)

.PHONY: model checker $(RUNS)

model: $(RUNS)

# The checker comes from Debian's rumur package.
checker:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }

$(RUNS): checker

# One run: copy the model with its constants set, generate and build the
# verifier, run it with a time limit and compare the outcome with EXPECT.
$(RUNS):
	@mkdir -p $(BUILD)
	@cp $(MODEL).m $(BUILD)/$@.m
	@for setting in $(SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(BUILD)/$@.m; \
	  grep -q "^  $$name: $$value;" $(BUILD)/$@.m || { echo "$@: no constant $$name"; exit 1; }; \
	done
	@$(RUMUR) --deadlock-detection $(DEADLOCK) --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c $(LDLIBS)
	@status=0; timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$@.log); \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, no result within $(LIMIT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "$@: FAIL, no summary in $(BUILD)/$@.log"; exit 1; fi; \
	if [ "$(EXPECT)" = holds ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "$@: holds, $$states"; \
	  else \
	    echo "$@: FAIL, exit $$status, see $(BUILD)/$@.log"; \
	    grep -E '^(Startstate|Rule)|failed|error:' $(BUILD)/$@.log | head -60; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q "$(EXPECT)" $(BUILD)/$@.log; then \
	    echo "$@: counterexample as expected ($(EXPECT)), $$states"; \
	    grep -E '^(Startstate|Rule)' $(BUILD)/$@.log | sed 's/^/    /'; \
	  else \
	    echo "$@: FAIL, expected a counterexample on \"$(EXPECT)\", exit $$status"; exit 1; \
	  fi; \
	fi
