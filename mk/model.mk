# keep the including makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_RUNS := $(addprefix model-,$(MODEL_NAMES))
MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --deadlock-detection stuck --threads 4
MODEL_CC := gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-tools $(MODEL_RUNS)
.SECONDARY: $(patsubst %,$(MODEL_BUILD)/%.c,$(MODEL_NAMES))

model: $(MODEL_RUNS)

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: FAILED, rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: FAILED, $(MODEL_CC) is not installed"; exit 1; }

$(MODEL_BUILD)/%.c: model/murphi/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a time-out or a log without the closing verdict counts as a failure
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%.verifier | model-tools
	@echo "model: checking $*"
	@log=$(MODEL_BUILD)/$*.log; status=0; \
	timeout $(MODEL_TIME_LIMIT) ./$< >$$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, no verdict within $(MODEL_TIME_LIMIT) s (log in $$log)"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  grep -A2 'error trace for' $$log; grep 'violated' $$log; \
	  echo "model: $* FAILED with status $$status (log in $$log)"; exit 1; \
	fi; \
	echo "model: $* passed, $$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | sed 's/^[[:space:]]*//')"

.DEFAULT_GOAL := $(model_default_goal)
