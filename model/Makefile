BUILD   ?= ../build/model
THREADS ?= 4
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
TIME    ?= 300

MODELS   = message message_small pipeline
MUTANTS  = message_write_first pipeline_no_forward pipeline_forward_one pipeline_no_entry_rule

.PHONY: all counterexamples clean
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(MUTANTS)))

# MODEL VARIANTS
$(BUILD)/message.m: message.m | $(BUILD)
	cp $< $@

$(BUILD)/message_small.m: message.m | $(BUILD)
	sed -e 's/SLOTS: 4; /SLOTS: 2; /' -e 's/SEQUENCES: 16;/SEQUENCES: 8; /' \
	    -e 's/HALF: 8; /HALF: 4; /' -e 's/DRAIN_PROOF: false;/DRAIN_PROOF: true; /' $< > $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/message_write_first.m: message.m | $(BUILD)
	sed -e 's/WRITE_FIRST: false;/WRITE_FIRST: true; /' $< > $@

$(BUILD)/pipeline_no_forward.m: pipeline.m | $(BUILD)
	sed -e 's/FORWARD_SOURCES: 2;/FORWARD_SOURCES: 0;/' $< > $@

$(BUILD)/pipeline_forward_one.m: pipeline.m | $(BUILD)
	sed -e 's/FORWARD_SOURCES: 2;/FORWARD_SOURCES: 1;/' $< > $@

$(BUILD)/pipeline_no_entry_rule.m: pipeline.m | $(BUILD)
	sed -e 's/ENTRY_RULE: true;/ENTRY_RULE: false;/' $< > $@

# CHECKERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only when the checker exits 0 within the time limit and reports no error.
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(TIME) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^\s*/$*: /'
	touch $@

# A mutant passes only when its checker finds the error that it was made to show.
$(BUILD)/message_write_first.fail: EXPECT = write overwrites a descriptor not yet read out
$(BUILD)/pipeline_no_forward.fail: EXPECT = update stage works on a stale word
$(BUILD)/pipeline_forward_one.fail: EXPECT = update stage works on a stale word
$(BUILD)/pipeline_no_entry_rule.fail: EXPECT = read and write-back in the same SRAM cycle

$(BUILD)/%.fail: $(BUILD)/%
	! timeout $(TIME) $< > $(BUILD)/$*.log 2>&1
	grep -q '$(EXPECT)' $(BUILD)/$*.log
	@echo "$*: found '$(EXPECT)'"
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%
