# protocol models; run outside CI

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= gcc

MODELS := pipeline messages

# each variant plants one fault and must fail with the message given
VARIANTS := pipeline_short_forwarding pipeline_plain_release messages_no_count messages_aging

pipeline_short_forwarding_edit := s/FORWARD_WINDOW: 3;/FORWARD_WINDOW: 1;/
pipeline_short_forwarding_says := final select differs from the reference
pipeline_plain_release_edit := s/pool_add(e.bank_way, e.bank_seq);/release_pipe[COMMIT_DELAY-1][e.bank_way] := true;/
pipeline_plain_release_says := final select differs from the reference
messages_no_count_edit := s/COUNT_CHECK: true;/COUNT_CHECK: false;/
messages_no_count_says := younger than every stored posting
messages_aging_edit := s/AGING: false;/AGING: true;/
messages_aging_says := younger than every stored posting

.PHONY: all check faults clean

all: check faults

check: $(MODELS:%=$(BUILD)/%.pass)

faults: $(VARIANTS:%=$(BUILD)/%.caught)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, " $(BUILD)/$*.log
	touch $@

$(BUILD)/%.caught: pipeline.m messages.m
	mkdir -p $(BUILD)
	sed '$($*_edit)' $(firstword $(subst _, ,$*)).m > $(BUILD)/$*.m
	cmp -s $(BUILD)/$*.m $(firstword $(subst _, ,$*)).m && { echo "$*: the edit changed nothing"; exit 1; } || true
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$*.bin $(BUILD)/$*.c -lpthread
	! timeout 300 $(BUILD)/$*.bin > $(BUILD)/$*.log 2>&1
	grep -q "$($*_says)" $(BUILD)/$*.log
	echo "$*: caught"
	touch $@

clean:
	rm -rf $(BUILD)
