BUILD ?= ../build/formal
PROVE := survivor109 survivor110
REFUTE := load_zero expiry_late

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('../design.json'))['files']))")
MODELS := $(wildcard ../sim/macros/*.sv ../sim/cells/*.sv)

# modules outside the queue table, the framer and the register core are cut
CUT := mlw_ingress mlw_packer mlw_commit mlw_rx_lane mlw_tx_lane mlw_ram_256x128 mlw_rf_128x64 \
  mlw_reset_sync mlw_sync mlw_regs_ahb

.PHONY: all formal refute clean
.DELETE_ON_ERROR:
.SECONDARY:

all: formal

formal: $(PROVE:%=$(BUILD)/%/proved)

refute: $(REFUTE:%=$(BUILD)/%/refuted) $(PROVE:%=$(BUILD)/%/differs)

$(BUILD)/%/copies.il: mutants.py prepare.ys $(addprefix ../,$(RTL_FILES)) $(MODELS)
	@mkdir -p $(BUILD)/$*
	python3 mutants.py $* $(BUILD)/$*
	cd $(BUILD)/$* && yosys -q -l prepare.log -p "read_slang --top mlw --top mlw_mutant --single-unit \
	  --ignore-timing --ignore-assertions $(CUT:%=--blackboxed-module %) \
	  $(abspath $(addprefix ../,$(RTL_FILES)) $(MODELS)) mlw_queue_table_mutant.sv mlw_mutant.sv; \
	  script $(abspath prepare.ys)"

$(BUILD)/%/proof/miter.sv: $(BUILD)/%/copies.il miter.py
	@mkdir -p $(@D)
	python3 miter.py $(BUILD)/$*/cut.json $(BUILD)/$*/state.json > $@

$(BUILD)/%/trace/miter.sv: $(BUILD)/%/copies.il miter.py
	@mkdir -p $(@D)
	python3 miter.py $(BUILD)/$*/cut.json $(BUILD)/$*/state.json zero > $@

$(BUILD)/%/strict/miter.sv: $(BUILD)/%/copies.il miter.py
	@mkdir -p $(@D)
	python3 miter.py $(BUILD)/$*/cut.json $(BUILD)/$*/state.json zero strict > $@

# the status file holds the word that sby ends with (PASS, FAIL, UNKNOWN, TIMEOUT or ERROR)
$(BUILD)/%/status: $(BUILD)/%/miter.sv proof.sby trace.sby
	cp $(if $(filter proof,$(*F)),proof,trace).sby $(@D)/run.sby
	cd $(@D) && sby -f run.sby > sby.log 2>&1; grep -o "DONE ([A-Z]*" sby.log | tail -1 | cut -c7- > status
	echo "$(*D) $(*F): $$(cat $@)"

$(BUILD)/%/proved: $(BUILD)/%/proof/status
	grep -qx PASS $< || { tail -20 $(<D)/sby.log; exit 1; }
	grep -h "Temporal induction successful\|Elapsed clock" $(<D)/sby.log
	touch $@

# a change that is not equivalent must fail the proof, and fail from the all-zero start too
$(BUILD)/%/refuted: $(BUILD)/%/proof/status $(BUILD)/%/trace/status
	grep -qx FAIL $(BUILD)/$*/proof/status || { tail -20 $(BUILD)/$*/proof/sby.log; exit 1; }
	grep -qx FAIL $(BUILD)/$*/trace/status || { tail -20 $(BUILD)/$*/trace/sby.log; exit 1; }
	grep -h "failed assertion" $(BUILD)/$*/trace/sby.log | head -3
	touch $@

# the survivors' own registers do differ from the design's, though no port shows it
$(BUILD)/%/differs: $(BUILD)/%/strict/status
	grep -qx FAIL $< || { tail -20 $(<D)/sby.log; exit 1; }
	grep -h "failed assertion" $(<D)/sby.log | head -3
	touch $@

clean:
	rm -rf $(BUILD)
