BUILD = ../build/model
THREADS = 4
LIMIT = 300

RUMUR = rumur --threads $(THREADS)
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
	messages-memory-reorders-line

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

$(MESSAGES_RUNS): MODEL = messages
$(MESSAGES_RUNS): DEADLOCK = stuck

RUNS = $(MESSAGES_RUNS)

.PHONY: model $(RUNS)

model: $(RUNS)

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
