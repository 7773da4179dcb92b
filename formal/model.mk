# model checking of the ordering rules, run by hand (make model), not in CI

FORMAL_DIR := formal
FORMAL_BUILD := build/formal
FORMAL_MODELS := vsq_messages vsq_pipeline
FORMAL_THREADS ?= 4

.PHONY: model

model: $(foreach m,$(FORMAL_MODELS),$(FORMAL_BUILD)/$(m).log)

$(FORMAL_BUILD)/%.c: $(FORMAL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	mkdir -p $(FORMAL_BUILD)
	rumur --threads $(FORMAL_THREADS) --output $@ $<

$(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(FORMAL_BUILD)/%.log: $(FORMAL_BUILD)/%
	./$< > $@ 2>&1 || (tail -40 $@; exit 1)
	grep -q "No error found" $@
	grep "rules fired in" $@
