BUILD ?= $(abspath ../../build)
OUT := $(BUILD)/model

MODELS := line_protocol completion_bank
RUMUR_FLAGS := --threads 4 --deadlock-detection off
VERIFIER_CFLAGS := -O2 -mcx16 -pthread

LINE_FAULTS := BROKEN_REREQUEST BROKEN_PENDING_MERGE BROKEN_ORDER BROKEN_AGE_CHECK
BANK_FAULTS := BROKEN_FORWARDING BROKEN_REARM BROKEN_ISSUE_MERGE BROKEN_STALL BROKEN_AHB_BEHIND BROKEN_TABLE_WAITS
BROKEN := $(LINE_FAULTS:%=line_protocol.%) $(BANK_FAULTS:%=completion_bank.%)

.PHONY: model model-broken
.SECONDARY:
.NOTPARALLEL:
.SECONDEXPANSION:

model: $(MODELS:%=$(OUT)/%.log)

model-broken: $(BROKEN:%=$(OUT)/broken/%.log)

$(OUT) $(OUT)/broken:
	mkdir -p $@

# checked models
$(OUT)/%.c: %.m | $(OUT)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	$(CC) $(VERIFIER_CFLAGS) -o $@ $<

$(OUT)/%.log: $(OUT)/%.verifier
	$< > $@.part || { tail -n 40 $@.part; exit 1; }
	tail -n 3 $@.part
	mv $@.part $@

# one fault switched on, which the check must catch
$(OUT)/broken/%.m: $$(word 1,$$(subst ., ,$$*)).m | $(OUT)/broken
	sed 's/^  $(word 2,$(subst ., ,$*)) : false;/  $(word 2,$(subst ., ,$*)) : true;/' $< > $@
	grep -q '^  $(word 2,$(subst ., ,$*)) : true;' $@

$(OUT)/broken/%.c: $(OUT)/broken/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(OUT)/broken/%.log: $(OUT)/broken/%.verifier
	if $< > $@.part; then echo "$* passed but must fail"; exit 1; fi
	grep -q 'error(s) found' $@.part
	sed -n '/error trace for/{n;n;p;q}; /violated/{p;q}' $@.part
	mv $@.part $@
