# Murphi models

BUILD ?= ../build/model
THREADS ?= 4
MODELS := queue_pipeline sector_messages

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# generate and compile each verifier
$(BUILD)/%.c: %.m | $(BUILD)
	@echo "model $*: generating verifier"
	rumur --quiet --threads $(THREADS) --colour off --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	@echo "model $*: compiling"
	cc -O2 -mcx16 -o $@ $< -lpthread

# run each verifier, and fail unless it explored the whole state space cleanly
$(MODELS): %: $(BUILD)/%.verifier
	@echo "model $*: checking, log in $(BUILD)/$*.log"
	@start=$$(date +%s); \
	$(BUILD)/$*.verifier > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: passed, $$(grep -o '[0-9]* states' $(BUILD)/$*.log | tail -n 1) in $$seconds s"; \
	else \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(BUILD)/$*.log | head -n 200; \
	  echo "model $*: FAILED (exit $$status) after $$seconds s, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
