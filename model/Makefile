MODELS := mlw_messages mlw_commit_pipeline
BUILD ?= ../build/protocol-model/make
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=c11 -O2 -mcx16 -pthread

.PHONY: all model rumur clean
.DELETE_ON_ERROR:

# both models share the five minutes
all: $(MODELS:%=$(BUILD)/%.result)
	@awk '{ total += $$1 } END { print "models took " total " s of $(TIME_LIMIT)"; exit total > $(TIME_LIMIT) }' \
	  $(MODELS:%=$(BUILD)/%.seconds)

model: all

rumur:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur

$(BUILD)/%.c: %.m | rumur
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# the verifier exits non-zero on an error, and a run past the limit fails too
$(BUILD)/%.result: $(BUILD)/%
	start=$$(date +%s); timeout $(TIME_LIMIT) $< > $(BUILD)/$*.out 2>&1 || { tail -40 $(BUILD)/$*.out; exit 1; }; \
	  echo $$(($$(date +%s) - start)) > $(BUILD)/$*.seconds
	grep -q "No error found" $(BUILD)/$*.out
	grep -A2 "State Space Explored" $(BUILD)/$*.out | tail -1 | tee $@

clean:
	rm -rf $(BUILD)
