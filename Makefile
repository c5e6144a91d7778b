BUILD ?= build/mlw
NUM_QUEUES ?= 9
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# units not yet written can be stood in by files outside rtl/ (EXTRA_RTL)
RTL_DIR ?= rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv)) $(EXTRA_RTL)
SDC_FUNC := constraints/mlw_func.sdc
SDC_SHIFT := constraints/mlw_shift.sdc

# slow corner libraries: LVT first (flops, clock buffers), then SLVT, then the macros
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIBS = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_32x46
LIB_FILES := $(call VT_LIBS,LVT) $(call VT_LIBS,SLVT) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# flops without a scan twin, latches, and the platform's congestion bars
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*

export NUM_QUEUES PLATFORM_DIR LIB_FILES LEF_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS
export RTL_FILES := $(RTL)
export SDC_FILE := $(SDC_FUNC)
export BUILD_DIR := $(BUILD)

include tools/tools.mk

.PHONY: all synth floorplan place check picture model formal formal-refute clean FORCE
.DELETE_ON_ERROR:

all: place check picture

# a stamp holds the sum of its stage's inputs and changes only when they do
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/config.tcl flow/setup.tcl flow/rc.tcl

# synthesis
synth: $(BUILD)/synth/mlw.v

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(SDC_FUNC),$(NUM_QUEUES) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS))

$(BUILD)/synth/mlw.v: $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call run_synthesis,$(@D))

# floorplan, macros, pins, taps, power grid and scan flops
floorplan: $(BUILD)/floorplan/mlw.odb

FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl flow/scan_swap.tcl

$(BUILD)/stamps/floorplan: FORCE $(BUILD)/synth/mlw.v
	$(call stamp,$(BUILD)/synth/mlw.v $(FLOORPLAN_SCRIPTS) $(SDC_FUNC),$(LIB_FILES) $(LEF_FILES))

$(BUILD)/floorplan/mlw.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

# feed points of the sign-off IR check, read off the floorplan's M8 and M9 straps
.PHONY: power-sources
power-sources: $(BUILD)/floorplan/mlw.odb
	$(call run_layout,flow/power_sources.tcl,$(BUILD)/floorplan/power_sources.log)
	@sed -n '/^sources/,/^\]/p' $(BUILD)/floorplan/power_sources.log

# global placement, chain stitching, repair and legal placement
place: $(BUILD)/place/mlw.odb

PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report_units.tcl flow/check_place.tcl

$(BUILD)/stamps/place: FORCE $(BUILD)/floorplan/mlw.odb
	$(call stamp,$(BUILD)/floorplan/mlw.odb $(PLACE_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT),)

# placement, constraints, macros and supplies are checked in both modes before the stage counts as built
$(BUILD)/place/mlw.odb: $(BUILD)/stamps/place
	@mkdir -p $(@D)
	$(call run_layout,flow/place.tcl,$(@D)/place.log)
	SDC_FILE=$(SDC_FUNC) $(call run_layout,flow/check_place.tcl,$(@D)/check_func.log) || { grep '^FAIL' $(@D)/check_func.log || tail -n 5 $(@D)/check_func.log; exit 1; }
	SDC_FILE=$(SDC_SHIFT) $(call run_layout,flow/check_place.tcl,$(@D)/check_shift.log) || { grep '^FAIL' $(@D)/check_shift.log || tail -n 5 $(@D)/check_shift.log; exit 1; }

# floorplan and scan targets held against the placed design
check: $(BUILD)/place/mlw.odb
	$(call run_layout,flow/check_floorplan.tcl,$(BUILD)/place/check.log) || { cat $(BUILD)/place/check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/place/check.log

picture: $(BUILD)/place/mlw.png

$(BUILD)/place/mlw.png: $(BUILD)/place/mlw.odb flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(BUILD)/place/picture.log)

# clock trees, root padding, TX lane branches, setup and hold repair
.PHONY: cts route final gds clocks

cts: $(BUILD)/cts/mlw.odb

CTS_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/clock_tree_helpers.tcl flow/cts.tcl flow/report_units.tcl

$(BUILD)/stamps/cts: FORCE $(BUILD)/place/mlw.odb
	$(call stamp,$(BUILD)/place/mlw.odb $(CTS_SCRIPTS) $(SDC_FUNC),)

$(BUILD)/cts/mlw.odb: $(BUILD)/stamps/cts
	@mkdir -p $(@D)
	$(call run_layout,flow/cts.tcl,$(@D)/cts.log)

# global route, repair on its wires, detailed route
route: $(BUILD)/route/mlw.odb

ROUTE_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/clock_tree_helpers.tcl flow/route.tcl flow/report_units.tcl

$(BUILD)/stamps/route: FORCE $(BUILD)/cts/mlw.odb
	$(call stamp,$(BUILD)/cts/mlw.odb $(ROUTE_SCRIPTS) $(SDC_FUNC),)

$(BUILD)/route/mlw.odb: $(BUILD)/stamps/route
	@mkdir -p $(@D)
	$(call run_layout,flow/route.tcl,$(@D)/route.log)

# fill, extraction and the sign-off views
final: $(BUILD)/final/mlw.odb

FINAL_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/clock_tree_helpers.tcl flow/finish.tcl flow/report_units.tcl

$(BUILD)/stamps/final: FORCE $(BUILD)/route/mlw.odb
	$(call stamp,$(BUILD)/route/mlw.odb $(FINAL_SCRIPTS) $(SDC_FUNC),)

$(BUILD)/final/mlw.odb: $(BUILD)/stamps/final
	@mkdir -p $(@D)
	$(call run_layout,flow/finish.tcl,$(@D)/finish.log)

# written by the same stage
$(BUILD)/final/mlw.def $(BUILD)/final/mlw.v $(BUILD)/final/mlw.spef: $(BUILD)/final/mlw.odb
	@test -s $@

# the macros have no layout in the platform and stay black boxes
gds: $(BUILD)/final/mlw.gds

$(BUILD)/final/mlw.gds: $(BUILD)/final/mlw.odb flow/stream_gds.py
	$(call run_stream,$(BUILD)/final/mlw.def,$@,fake.*,$(BUILD)/final/stream.log) || { tail $(BUILD)/final/stream.log; exit 1; }

# clock latency, slew and the lane windows, one corner a session
clocks: $(BUILD)/final/clocks_ss.rpt $(BUILD)/final/clocks_ff.rpt

$(BUILD)/final/clocks_%.rpt: $(BUILD)/final/mlw.odb flow/clock_report.tcl
	REPORT_STAGE=final REPORT_CORNER=$* $(call run_layout,flow/clock_report.tcl,$(BUILD)/final/clock_report_$*.log)

# hand-off views: abstract, one Liberty view a corner, and copies of the final files
.PHONY: handoff

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_FILES := $(HANDOFF)/mlw.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mlw_$(corner).lib) \
  $(addprefix $(HANDOFF)/,mlw.gds mlw.v mlw.spef $(notdir $(SDC_FUNC) $(SDC_SHIFT)))

handoff: $(HANDOFF_FILES)

$(HANDOFF)/mlw.lef: $(BUILD)/final/mlw.odb flow/config.tcl flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_layout,flow/handoff.tcl,$(HANDOFF_WORK)/lef.log) || { tail -n 5 $(HANDOFF_WORK)/lef.log; exit 1; }

# the timing views leave out the board driver, which would otherwise be counted into every arc
$(HANDOFF_WORK)/mlw_func_views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF)/mlw_%.lib: $(BUILD)/final/mlw.odb $(BUILD)/final/mlw.spef $(HANDOFF_WORK)/mlw_func_views.sdc flow/config.tcl flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* SDC_FILE=$(HANDOFF_WORK)/mlw_func_views.sdc $(call run_layout,flow/handoff.tcl,$(HANDOFF_WORK)/lib_$*.log) || { tail -n 5 $(HANDOFF_WORK)/lib_$*.log; exit 1; }

$(addprefix $(HANDOFF)/,mlw.gds mlw.v mlw.spef): $(HANDOFF)/%: $(BUILD)/final/% $(BUILD)/final/mlw.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# whole sign-off: every stage to GDS, the sign-off command, then the project's own checks on its
# result; every step runs, and the target fails if any of them failed
SIGNOFF_OUT ?= build/signoff/mlw
SIGNOFF_ARGS ?=
SIGNOFF_SPEF := $(addprefix $(SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)

.PHONY: signoff
signoff: $(BUILD)/final/mlw.gds
	@failed=0; \
	for step in "signoff run signoff/mlw.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)" \
	  "checks/reset_x.sh rtl" \
	  "checks/reset_x.sh $(BUILD)/final/mlw.v" \
	  "checks/scan_chains.sh $(BUILD)/final/mlw.v" \
	  "checks/targets.sh $(BUILD)/final/mlw.def $(SIGNOFF_SPEF)"; do \
	  echo "== $$step"; \
	  if $$step; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result $$step"; \
	done; \
	echo "make signoff: $$failed of 5 steps failed"; \
	test $$failed -eq 0

$(BUILD)/final/mlw.png: $(BUILD)/final/mlw.odb flow/picture.tcl
	PICTURE_STAGE=final $(call run_picture,flow/picture.tcl,$(BUILD)/final/picture.log)

model:
	$(MAKE) -C model

# equivalence proofs of the surviving mutants
formal:
	$(MAKE) -C formal formal BUILD=$(abspath build/formal)

formal-refute:
	$(MAKE) -C formal refute BUILD=$(abspath build/formal)

clean:
	rm -rf $(BUILD)

# continuous integration
CI_OUT ?= build/ci
CI_CORES ?= 8
CI_STEPS := ci-function ci-flow equiv ci-early check

include tools/eqcheck.mk

.PHONY: ci $(CI_STEPS)

# every step runs, so that one failure does not hide the next
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result $$step in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/mlw.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-flow:
	$(MAKE) --no-print-directory synth floorplan place

ci-early: $(BUILD)/place/mlw.odb
	signoff run signoff/mlw.toml -j $(CI_CORES) --early $(BUILD)/place/mlw.def --out $(CI_OUT)/early
