# Murphi models of the tag protocol and the dispatch pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT := 300
BUILD ?= ../build/model

MODELS := tags pipeline
tags_FAULTS := 1 2 3 4 5 6
pipeline_FAULTS := 1 2 3 4 5 6 7 8 9 10 11

.PHONY: all check faults clean $(MODELS)
.SECONDARY:

all: check faults

check: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only when its verifier ends by itself within the limit and
# reports no error.
$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(sed -nE 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s\./\1 states, \2 rules fired, \3 s/p' $(BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; \
	  grep -A2 'error trace for the error' $(BUILD)/$*.log | tail -1; \
	  grep -E 'cover .* not hit' $(BUILD)/$*.log; \
	  exit 1; \
	else \
	  echo "$*: pass, $$summary, $$seconds s wall"; \
	fi

# Every seeded fault must be found, so the checks are seen to fail.
FAULT_RUNS := $(foreach model,$(MODELS),$(addprefix $(model):,$($(model)_FAULTS)))

faults: | $(BUILD)
	@for run in $(FAULT_RUNS); do \
	  model=$${run%%:*}; \
	  fault=$${run##*:}; \
	  name=$(BUILD)/$${model}_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $$model.m > $$name.m; \
	  grep -q "^  FAULT: $$fault;" $$name.m || { echo "$$model fault $$fault: FAIL, not seeded"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$name.c $$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$name $$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$name > $$name.log 2>&1; status=$$?; \
	  found=$$(grep -A2 'error trace for the error' $$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
	    echo "$$model fault $$fault: found, $$found"; \
	  else \
	    echo "$$model fault $$fault: FAIL, not found (status $$status)"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
