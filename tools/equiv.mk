EQUIV_TOOL = eqcheck
EQUIV_THREADS ?= 8
EQUIV_NETLIST ?= $(BUILD)/place/mlw.v
EQUIV_DIR ?= $(BUILD)/equiv
# the ECO proves its netlist against the patched copy, with the stages of its own synthesis
EQUIV_RTL ?= $(RTL)
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_NEEDS ?= $(BUILD)/place/mlw.odb

comma := ,
space := $(subst x,,x x)
EQUIV_LIBERTY = [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_FILES),'$(lib)'))]

.PHONY: equiv

# the reference is written straight from the RTL, and the synthesis stages guide the search
# scan_out is driven only after stitching, so it is taken off the reference and off a copy of the netlist
# eqcheck refuses paths through links and inputs beside its job file, so it runs in the resolved folder
equiv: $(EQUIV_NEEDS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top mlw -G NUM_QUEUES=$(NUM_QUEUES) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	perl -0777 -pe 's{^(module\s+mlw\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}sem; \
	  s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/mlw.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -h -o 'Verdict: .*' $(EQUIV_DIR)/equiv.log | cut -c1-160
	@test "$$(cat $(EQUIV_DIR)/status)" = 0 || { tail -n 8 $(EQUIV_DIR)/run.log; exit 1; }

# the tool's exit status for a proved difference, which $(EQUIV_DIR)/status holds after a run
EQUIV_DIFFERENT := 1

# one netlist against another, both from the core and fabric resets: EQUIV_GOLDEN (the synthesized
# patched RTL) against EQUIV_NETLIST (a layout's netlist, its ECO flops already named after their
# registers), with scan_out taken off both
EQUIV_GOLDEN ?= $(BUILD)/synth/mlw.v

.PHONY: equiv-netlists
equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	for side in golden:$(EQUIV_GOLDEN) mlw:$(EQUIV_NETLIST); do \
	  perl -0777 -pe 's{^(module\s+mlw\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}sem; \
	    s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $${side#*:} > $(EQUIV_DIR)/in/$${side%%:*}.v || exit 1; \
	done
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv_netlists.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -n 8 run.log; exit 1; }
	@grep -h -o 'Verdict: .*' $(EQUIV_DIR)/equiv.log | cut -c1-160
