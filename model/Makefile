# protocol models; run outside CI

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= gcc
TIME_LIMIT ?= 300

MODELS := pipeline

# the message model runs once with aged entries and once with uncorrectable errors, since a run
# has at most one of them; with 3 headers, or with 4 receives and 2 headers, a fault takes it
# past or near the time limit, so those sizes run without faults and the faults run with
# 3 receives and 2 headers and with 4 receives and 1 header; each run must pass
SIZES := messages_aging messages_ecc messages_three_headers messages_four_receives \
	messages_one_header_aging messages_one_header_ecc
messages_aging_edit := s/HEADERS: 3;/HEADERS: 2;/; s/ECC: true;/ECC: false;/
messages_ecc_edit := s/HEADERS: 3;/HEADERS: 2;/; s/AGING: true;/AGING: false;/
messages_three_headers_edit := s/ECC: true;/ECC: false;/; s/AGING: true;/AGING: false;/
messages_four_receives_edit := s/RECEIVES: 3;/RECEIVES: 4;/; s/HEADERS: 3;/HEADERS: 2;/; s/ECC: true;/ECC: false;/; s/AGING: true;/AGING: false;/
messages_one_header_aging_edit := s/RECEIVES: 3;/RECEIVES: 4;/; s/HEADERS: 3;/HEADERS: 1;/; s/ECC: true;/ECC: false;/
messages_one_header_ecc_edit := s/RECEIVES: 3;/RECEIVES: 4;/; s/HEADERS: 3;/HEADERS: 1;/; s/AGING: true;/AGING: false;/

# covers that a run cannot reach, separated by semicolons; they must be exactly the covers not
# hit and the only errors of that run
messages_three_headers_unreached := a lookup fault starts a flush;a scrubber request starts a flush
messages_four_receives_unreached := a lookup fault starts a flush;a scrubber request starts a flush

# the pipeline model ends in states without a next step; the message model must always
# reach its end rule, so a state without a next step is an error there
pipeline_deadlock := off
messages_deadlock := stuck

# each variant plants one fault and must fail with the message given; variants run on one
# thread, so that the first error found, and its message, is the same in every run
VARIANTS := pipeline_short_forwarding pipeline_plain_release \
	messages_no_unexpected_count messages_consume_in_flush messages_clear_in_flush \
	messages_no_count messages_scrub_returns messages_no_block messages_compare_no_wildcard

pipeline_short_forwarding_edit := s/FORWARD_WINDOW: 3;/FORWARD_WINDOW: 1;/
pipeline_short_forwarding_says := final select differs from the reference
pipeline_plain_release_edit := s/pool_add(e.bank_way, e.bank_seq);/release_pipe[COMMIT_DELAY-1][e.bank_way] := true;/
pipeline_plain_release_says := final select differs from the reference
messages_no_unexpected_count_edit := s/UNEXPECTED_COUNT_CHECK: true;/UNEXPECTED_COUNT_CHECK: false;/
messages_no_unexpected_count_says := matched with another receive than the stream order gives
messages_consume_in_flush_edit := s/FLUSH_STOPS_CONSUME: true;/FLUSH_STOPS_CONSUME: false;/
messages_consume_in_flush_says := matched with another receive than the stream order gives
messages_clear_in_flush_edit := s/CLEAR_REFUSED_IN_FLUSH: true;/CLEAR_REFUSED_IN_FLUSH: false;/
messages_clear_in_flush_says := younger than every stored posting
messages_no_count_edit := s/CLEAR_COUNT_CHECK: true;/CLEAR_COUNT_CHECK: false;/
messages_no_count_says := younger than every stored posting
messages_scrub_returns_edit := s/SCRUB_FLUSHES: true;/SCRUB_FLUSHES: false;/
messages_scrub_returns_says := younger than every stored posting
messages_no_block_edit := s/HOST_BLOCKS: true;/HOST_BLOCKS: false;/
messages_no_block_says := matched with another receive than the stream order gives
messages_compare_no_wildcard_edit := s/COMPARE_WILDCARDS: true;/COMPARE_WILDCARDS: false;/
messages_compare_no_wildcard_says := matched with another receive than the stream order gives

model_of = $(firstword $(subst _, ,$(1)))

.PHONY: all check faults clean

all: check faults

check: $(MODELS:%=$(BUILD)/%.pass) $(SIZES:%=$(BUILD)/%.pass)

faults: $(VARIANTS:%=$(BUILD)/%.caught)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $($*_deadlock) --output $@ $<

$(SIZES:%=$(BUILD)/%.c): $(BUILD)/%.c: messages.m
	mkdir -p $(BUILD)
	sed '$($*_edit)' $(call model_of,$*).m > $(BUILD)/$*.m
	cmp -s $(BUILD)/$*.m $(call model_of,$*).m && { echo "$*: the edit changed nothing"; exit 1; } || true
	$(RUMUR) --threads $(THREADS) --deadlock-detection $($(call model_of,$*)_deadlock) --output $@ $(BUILD)/$*.m

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; echo $$? > $(BUILD)/$*.exit
	grep "states, " $(BUILD)/$*.log || { tail -40 $(BUILD)/$*.log; echo "$*: no result, exit $$(cat $(BUILD)/$*.exit)"; exit 1; }
	! grep -q "error trace" $(BUILD)/$*.log || { echo "$*: error found"; exit 1; }
	sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$$/\1/p' $(BUILD)/$*.log | sort > $(BUILD)/$*.unreached
	printf '%s' '$($*_unreached)' | tr ';' '\n' | sed '/^$$/d' | sort > $(BUILD)/$*.allowed
	cmp -s $(BUILD)/$*.unreached $(BUILD)/$*.allowed || { echo "$*: covers not reached:"; cat $(BUILD)/$*.unreached; exit 1; }
	if [ -s $(BUILD)/$*.allowed ]; then \
	  grep -q "^[[:space:]]*$$(wc -l < $(BUILD)/$*.allowed) error(s) found" $(BUILD)/$*.log && [ $$(cat $(BUILD)/$*.exit) = 1 ]; \
	else \
	  grep -q "No error found" $(BUILD)/$*.log && [ $$(cat $(BUILD)/$*.exit) = 0 ]; \
	fi || { echo "$*: errors other than the listed covers, exit $$(cat $(BUILD)/$*.exit)"; exit 1; }
	touch $@

$(BUILD)/%.caught: pipeline.m messages.m
	mkdir -p $(BUILD)
	sed '$($*_edit)' $(call model_of,$*).m > $(BUILD)/$*.m
	cmp -s $(BUILD)/$*.m $(call model_of,$*).m && { echo "$*: the edit changed nothing"; exit 1; } || true
	$(RUMUR) --threads 1 --deadlock-detection $($(call model_of,$*)_deadlock) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$*.bin $(BUILD)/$*.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$*.bin > $(BUILD)/$*.log 2>&1
	grep -q "$($*_says)" $(BUILD)/$*.log
	echo "$*: caught"
	touch $@

clean:
	rm -rf $(BUILD)
