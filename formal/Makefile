BUILD ?= ../build/formal
PROVE := survivor109 survivor110
REFUTE := load_zero expiry_late

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('../design.json'))['files']))")
MODELS := $(wildcard ../sim/macros/*.sv ../sim/cells/*.sv)

# modules outside the queue table, the framer and the register core are cut
CUT := mlw_ingress mlw_packer mlw_commit mlw_rx_lane mlw_tx_lane mlw_ram_256x128 mlw_rf_128x64 \
  mlw_reset_sync mlw_sync mlw_regs_ahb

.PHONY: all formal refute drop drop-refute peak peak-refute peak-v3 peak-v3-refute drop-v3 drop-v3-refute clean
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

# DROP_COUNT of release 1.1, proved on the register core of the patched copy
ECO_SRC ?= ../build/mlw/eco_src
DROP := $(BUILD)/drop_count
DROP_CASES := $(basename $(notdir $(wildcard ../tests/cases/drop_count_*.sed)))

drop: $(DROP)/design/proved

drop-refute: $(DROP_CASES:%=$(DROP)/%/refuted)

# the core's own interface checks use implications that the frontend can't read, so the proof
# copy leaves them out
$(DROP)/design/mlw_regs_core.sv: $(ECO_SRC)/rtl/mlw_regs_core.sv
	@mkdir -p $(@D)
	awk '/^ *assert property/ { skip = 1 } skip { if (/\);$$/) skip = 0; next } { print }' $< > $@
	grep -q "^endmodule" $@

# a wrong copy must differ from the design, or its case tests nothing
$(DROP)/%/mlw_regs_core.sv: $(DROP)/design/mlw_regs_core.sv ../tests/cases/%.sed
	@mkdir -p $(@D)
	sed -f ../tests/cases/$*.sed $< > $@
	! cmp -s $< $@ || { echo "tests/cases/$*.sed alters nothing"; exit 1; }

# the status files hold the word that each task ends with (PASS, FAIL, UNKNOWN, TIMEOUT or ERROR)
$(DROP)/%/prove.status: $(DROP)/%/mlw_regs_core.sv $(ECO_SRC)/rtl/mlw_sync.sv drop_count.sv drop_count.sby
	cp $(ECO_SRC)/rtl/mlw_sync.sv drop_count.sv drop_count.sby $(@D)
	cd $(@D) && sby -f drop_count.sby prove > prove.log 2>&1; grep -o "DONE ([A-Z]*" prove.log | tail -1 | cut -c7- > prove.status
	echo "drop_count $*: prove $$(cat $@)"

$(DROP)/%/cover.status: $(DROP)/%/prove.status
	cd $(@D) && sby -f drop_count.sby cover > cover.log 2>&1; grep -o "DONE ([A-Z]*" cover.log | tail -1 | cut -c7- > cover.status
	echo "drop_count $*: cover $$(cat $@)"

$(DROP)/design/proved: $(DROP)/design/prove.status $(DROP)/design/cover.status
	grep -qx PASS $(DROP)/design/prove.status || { tail -20 $(DROP)/design/prove.log; exit 1; }
	grep -qx PASS $(DROP)/design/cover.status || { tail -20 $(DROP)/design/cover.log; exit 1; }
	grep -h "successful proof\|prove\] summary: Elapsed clock" $(DROP)/design/prove.log
	grep -c "reached cover statement" $(DROP)/design/cover.log
	touch $@

$(DROP)/%/refuted: $(DROP)/%/prove.status
	grep -qx FAIL $< || { tail -20 $(DROP)/$*/prove.log; exit 1; }
	grep -h "Assert failed in" $(DROP)/$*/prove.log | sed 's/.*Assert failed in/$* fails/' | sort -u
	touch $@

# RETAIN_PEAK of release 2.1, proved on the register core of the patched copy
V21_SRC ?= ../build/mlw_v21/src
PEAK := $(BUILD)/retain_peak
PEAK_CASES := $(basename $(notdir $(wildcard ../tests/cases/retain_peak_*.sed)))

peak: $(PEAK)/design/proved

peak-refute: $(PEAK_CASES:%=$(PEAK)/%/refuted)

$(PEAK)/design/mlw_regs_core.sv: $(V21_SRC)/rtl/mlw_regs_core.sv
	@mkdir -p $(@D)
	awk '/^ *assert property/ { skip = 1 } skip { if (/\);$$/) skip = 0; next } { print }' $< > $@
	grep -q "^endmodule" $@

$(PEAK)/%/mlw_regs_core.sv: $(PEAK)/design/mlw_regs_core.sv ../tests/cases/%.sed
	@mkdir -p $(@D)
	sed -f ../tests/cases/$*.sed $< > $@
	! cmp -s $< $@ || { echo "tests/cases/$*.sed alters nothing"; exit 1; }

$(PEAK)/%/inputs: $(PEAK)/%/mlw_regs_core.sv $(V21_SRC)/rtl/mlw_sync.sv retain_peak.sv retain_peak.sby
	cp $(V21_SRC)/rtl/mlw_sync.sv retain_peak.sv retain_peak.sby $(@D)
	touch $@

# each status file holds the first word of the status that sby writes into the task's folder (PASS,
# FAIL, UNKNOWN, TIMEOUT or ERROR); a task that leaves none counts as ERROR
define peak_task
cd $(@D) && sby -f retain_peak.sby $(1) > $(1).log 2>&1; \
  { cut -d' ' -f1 retain_peak_$(1)/status 2>/dev/null || echo ERROR; } > $(1).status
echo "retain_peak $*: $(1) $$(cat $@)"
endef

# the tasks of one folder share sby's status database, so they run one after another
$(PEAK)/%/prove.status: $(PEAK)/%/inputs
	$(call peak_task,prove)

$(PEAK)/%/reset.status: $(PEAK)/%/prove.status
	$(call peak_task,reset)

$(PEAK)/%/cover.status: $(PEAK)/%/reset.status
	$(call peak_task,cover)

# the proof, its covers, and the bounded run from a core reset with counts within 0 to 128
$(PEAK)/design/proved: $(addprefix $(PEAK)/design/,prove.status cover.status reset.status)
	for task in prove cover reset; do \
	  grep -qx PASS $(PEAK)/design/$$task.status || { tail -20 $(PEAK)/design/$$task.log; exit 1; }; \
	done
	grep -h "successful proof\|prove\] summary: Elapsed clock" $(PEAK)/design/prove.log
	grep -c "reached cover statement" $(PEAK)/design/cover.log
	touch $@

# a wrong copy must fail the proof, and fail again from a core reset with counts within 0 to 128;
# only a counterexample counts, and UNKNOWN, TIMEOUT or ERROR leave the copy unjudged
$(PEAK)/%/refuted: $(PEAK)/%/prove.status $(PEAK)/%/reset.status
	for task in prove reset; do \
	  grep -qx FAIL $(PEAK)/$*/$$task.status || { tail -20 $(PEAK)/$*/$$task.log; exit 1; }; \
	done
	grep -h "Assert failed in" $(PEAK)/$*/reset.log | sed 's/.*Assert failed in [^:]*: u_retain_peak_check./$* fails from reset: /' | sort -u
	touch $@

# RETAIN_PEAK and the queue reads of release 3.0, proved on the register core of its patched copy
V3_SRC ?= ../build/mlw_v3/src
PEAK_V3 := $(BUILD)/retain_peak_v3
PEAK_V3_CASES := $(basename $(notdir $(wildcard ../tests/cases/v3_regs_*.sed)))

peak-v3: $(PEAK_V3)/design/proved

peak-v3-refute: $(PEAK_V3_CASES:%=$(PEAK_V3)/%/refuted)

$(PEAK_V3)/design/mlw_regs_core.sv: $(V3_SRC)/rtl/mlw_regs_core.sv
	@mkdir -p $(@D)
	awk '/^ *assert property/ { skip = 1 } skip { if (/\);$$/) skip = 0; next } { print }' $< > $@
	grep -q "^endmodule" $@

$(PEAK_V3)/%/mlw_regs_core.sv: $(PEAK_V3)/design/mlw_regs_core.sv ../tests/cases/%.sed
	@mkdir -p $(@D)
	sed -f ../tests/cases/$*.sed $< > $@
	! cmp -s $< $@ || { echo "tests/cases/$*.sed alters nothing"; exit 1; }

$(PEAK_V3)/%/inputs: $(PEAK_V3)/%/mlw_regs_core.sv $(V3_SRC)/rtl/mlw_sync.sv retain_peak_v3.sv retain_peak_v3.sby
	cp $(V3_SRC)/rtl/mlw_sync.sv retain_peak_v3.sv retain_peak_v3.sby $(@D)
	touch $@

define peak_v3_task
cd $(@D) && sby -f retain_peak_v3.sby $(1) > $(1).log 2>&1; \
  { cut -d' ' -f1 retain_peak_v3_$(1)/status 2>/dev/null || echo ERROR; } > $(1).status
echo "retain_peak_v3 $*: $(1) $$(cat $@)"
endef

$(PEAK_V3)/%/prove.status: $(PEAK_V3)/%/inputs
	$(call peak_v3_task,prove)

$(PEAK_V3)/%/reset.status: $(PEAK_V3)/%/prove.status
	$(call peak_v3_task,reset)

$(PEAK_V3)/%/cover.status: $(PEAK_V3)/%/reset.status
	$(call peak_v3_task,cover)

$(PEAK_V3)/design/proved: $(addprefix $(PEAK_V3)/design/,prove.status cover.status reset.status)
	for task in prove cover reset; do \
	  grep -qx PASS $(PEAK_V3)/design/$$task.status || { tail -20 $(PEAK_V3)/design/$$task.log; exit 1; }; \
	done
	grep -h "successful proof\|prove\] summary: Elapsed clock" $(PEAK_V3)/design/prove.log
	grep -c "reached cover statement" $(PEAK_V3)/design/cover.log
	touch $@

$(PEAK_V3)/%/refuted: $(PEAK_V3)/%/prove.status $(PEAK_V3)/%/reset.status
	for task in prove reset; do \
	  grep -qx FAIL $(PEAK_V3)/$*/$$task.status || { tail -20 $(PEAK_V3)/$*/$$task.log; exit 1; }; \
	done
	grep -h "Assert failed in" $(PEAK_V3)/$*/reset.log | sed 's/.*Assert failed in [^:]*: u_retain_peak_check./$* fails from reset: /' | sort -u
	touch $@

# DROP_COUNT on release 3.0's register core, by the rules of release 1.1 in a folder of its own
drop-v3:
	$(MAKE) --no-print-directory drop ECO_SRC=$(V3_SRC) BUILD=$(BUILD)/v3

drop-v3-refute:
	$(MAKE) --no-print-directory drop-refute ECO_SRC=$(V3_SRC) BUILD=$(BUILD)/v3

clean:
	rm -rf $(BUILD)
