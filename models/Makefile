BUILD ?= ../build/models
THREADS ?= 2
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

.DEFAULT_GOAL := all

MESSAGES := reorder_messages.m
PIPELINE := bank_pipeline.m

# each check: name, model, constant edits, expected outcome (pass or the property that must fail)
# A check that must fail runs on one thread, so that its first counterexample is always the same.
define check
CHECKS += $(1)
$(BUILD)/$(1).result: $(2) Makefile | $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(if $(filter pass,$(4)),$(THREADS),1) --deadlock-detection stuck --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states,' $(BUILD)/$(1).log | tail -1 | cut -d' ' -f1); \
	if [ "$(4)" = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "$(1): pass, $$$$states states, $$$$seconds s" | tee $$@; \
	  else \
	    echo "$(1): FAILED (exit $$$$status), see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && grep -q "$(4)" $(BUILD)/$(1).log; then \
	    echo "$(1): fails as it must ($(4)), $$$$states states, $$$$seconds s" | tee $$@; \
	  else \
	    echo "$(1): did not fail on \"$(4)\" (exit $$$$status), see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

# message model
$(eval $(call check,messages-traffic,$(MESSAGES),-e '',pass))
$(eval $(call check,messages-events,$(MESSAGES),-e 's/DUPLICATES: 1;/DUPLICATES: 0;/' -e 's/EVENTS: 0;/EVENTS: 1;/',pass))
$(eval $(call check,messages-window-16,$(MESSAGES),-e 's/FIXED_WINDOW: true/FIXED_WINDOW: false/',released descriptor is not the expected one))
$(eval $(call check,messages-release-beyond,$(MESSAGES),-e 's/FIXED_PARKING: true/FIXED_PARKING: false/',released descriptor is not the expected one))
$(eval $(call check,messages-zeroed-expected,$(MESSAGES),-e 's/FIXED_UNSYNCHRONIZED: true/FIXED_UNSYNCHRONIZED: false/',dropped as late before anything newer passed))
$(eval $(call check,messages-expected-duplicate,$(MESSAGES),-e 's/FIXED_EXPECTED_DUPLICATE: true/FIXED_EXPECTED_DUPLICATE: false/',dropped as late before anything newer passed))

# pipeline model
UNSYNCHRONIZED := -e 's/START_SYNCHRONIZED: true/START_SYNCHRONIZED: false/'
DOWNLINK := -e 's/CHECK_UPLINK: true/CHECK_UPLINK: false/' -e 's/CHECK_DOWNLINK: false/CHECK_DOWNLINK: true/'
CONTEXTS := $(UNSYNCHRONIZED) -e 's/SENDS: 6;/SENDS: 4;/' -e 's/SENDS_OTHER: 0;/SENDS_OTHER: 1;/'
EVENTS := $(UNSYNCHRONIZED) -e 's/SENDS: 6;/SENDS: 3;/' -e 's/EVENTS: 0;/EVENTS: 1;/'
$(eval $(call check,pipeline-uplink,$(PIPELINE),-e '',pass))
$(eval $(call check,pipeline-uplink-contexts,$(PIPELINE),$(CONTEXTS),pass))
$(eval $(call check,pipeline-uplink-events,$(PIPELINE),$(EVENTS),pass))
$(eval $(call check,pipeline-downlink,$(PIPELINE),$(DOWNLINK),pass))
$(eval $(call check,pipeline-window-16,$(PIPELINE),-e 's/FIXED_WINDOW: true/FIXED_WINDOW: false/',dropped as a duplicate of another))
$(eval $(call check,pipeline-release-beyond,$(PIPELINE),-e 's/FIXED_PARKING: true/FIXED_PARKING: false/',a held descriptor lies inside its flow's window))
$(eval $(call check,pipeline-zeroed-expected,$(PIPELINE),$(EVENTS) -e 's/FIXED_UNSYNCHRONIZED: true/FIXED_UNSYNCHRONIZED: false/',dropped as late before anything newer passed))
$(eval $(call check,pipeline-replay-3,$(PIPELINE),-e 's/REPLAY: 4;/REPLAY: 3;/',replay buffer overflow))
$(eval $(call check,pipeline-downlink-bypass-2,$(PIPELINE),$(DOWNLINK) -e 's/BYPASS_DEPTH: 3;/BYPASS_DEPTH: 2;/',downlink sequence number used twice or skipped))

# the RTL's variants: U1 waits during a replay, and the context row is read at U2
WAITING := -e 's/HOLD_LANDING: false/HOLD_LANDING: true/'
EARLY := -e 's/EARLY_CONTEXT_READ: false/EARLY_CONTEXT_READ: true/'
$(eval $(call check,pipeline-waiting-u1,$(PIPELINE),$(WAITING) -e 's/REPLAY: 4;/REPLAY: 3;/',pass))
$(eval $(call check,pipeline-waiting-u1-replay-2,$(PIPELINE),$(WAITING) -e 's/REPLAY: 4;/REPLAY: 2;/',replay buffer overflow))
$(eval $(call check,pipeline-early-read,$(PIPELINE),$(WAITING) $(EARLY) -e 's/REPLAY: 4;/REPLAY: 3;/',pass))
$(eval $(call check,pipeline-early-read-contexts,$(PIPELINE),$(WAITING) $(EARLY) $(CONTEXTS) -e 's/REPLAY: 4;/REPLAY: 3;/',pass))
$(eval $(call check,pipeline-early-read-events,$(PIPELINE),$(WAITING) $(EARLY) $(EVENTS) -e 's/REPLAY: 4;/REPLAY: 3;/',pass))
UNFORWARDED := $(WAITING) $(EARLY) -e 's/REPLAY: 4;/REPLAY: 3;/' -e 's/FORWARD_DECISION: true/FORWARD_DECISION: false/'
$(eval $(call check,pipeline-early-read-unforwarded,$(PIPELINE),$(UNFORWARDED) -e 's/COMPARE_CONTEXT_READ: true/COMPARE_CONTEXT_READ: false/',an expected descriptor that is held has a drain step coming))
$(eval $(call check,pipeline-early-read-compare,$(PIPELINE),$(UNFORWARDED),context row read at U2 differs from the table))

RESULTS := $(addprefix $(BUILD)/,$(addsuffix .result,$(CHECKS)))

.PHONY: all clean
all: $(RESULTS)
	@cat $(RESULTS)

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.log $(BUILD)/*.result $(addprefix $(BUILD)/,$(CHECKS))
