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
# a later release's flow settings, sourced after flow/config.tcl
FLOW_SETTINGS ?=

export RTL_FILES := $(RTL)
export FLOW_SETTINGS
export SDC_FILE := $(SDC_FUNC)
export BUILD_DIR := $(BUILD)

include tools/tools.mk

.PHONY: all synth floorplan place check picture model formal formal-refute formal-drop formal-drop-refute clean FORCE
.DELETE_ON_ERROR:

all: place check picture

# a stamp holds the sum of its stage's inputs and changes only when they do
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# settings files that a release's settings source in turn
FLOW_SETTINGS_SOURCES ?=
FLOW_COMMON := flow/config.tcl flow/setup.tcl flow/rc.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_SOURCES)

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

PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report_units.tcl flow/check_place.tcl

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
.PHONY: cts route eco final gds clocks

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

# TX lane delay cells tuned again on the extracted routed layout, and their nets routed again
eco: $(BUILD)/eco/mlw.odb

ECO_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/clock_tree_helpers.tcl flow/eco.tcl \
  $(if $(filter open,$(ECO_EXTRACTION)),flow/extract.tcl)

$(BUILD)/stamps/eco: FORCE $(BUILD)/route/mlw.odb
	$(call stamp,$(BUILD)/route/mlw.odb $(ECO_SCRIPTS) $(SDC_FUNC),)

# ECO_EXTRACTION=open extracts the routed layout with the open extractor that the sign-off run uses,
# for a layout whose long clock nets the router's own extraction reads low, and tunes a second round on
# the first round's rerouted nets
ECO_EXTRACTION ?=

$(BUILD)/eco/mlw.odb: $(BUILD)/stamps/eco
	@mkdir -p $(@D)
ifeq ($(ECO_EXTRACTION),open)
	EXTRACT_STAGE=route $(call run_extraction,flow/extract.tcl,$(@D)/extract.log)
	ECO_SPEF=$(@D)/routed.spef $(call run_layout,flow/eco.tcl,$(@D)/eco.log)
	EXTRACT_STAGE=eco $(call run_extraction,flow/extract.tcl,$(@D)/extract_2.log)
	ECO_SPEF=$(@D)/routed.spef ECO_INPUT=eco $(call run_layout,flow/eco.tcl,$(@D)/eco_2.log)
else
	$(call run_layout,flow/eco.tcl,$(@D)/eco.log)
endif

# fill, extraction and the sign-off views
final: $(BUILD)/final/mlw.odb

FINAL_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/clock_tree_helpers.tcl flow/finish.tcl flow/report_units.tcl

$(BUILD)/stamps/final: FORCE $(BUILD)/eco/mlw.odb
	$(call stamp,$(BUILD)/eco/mlw.odb $(FINAL_SCRIPTS) $(SDC_FUNC),)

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

# release 1.1 is an ECO on the release 1.0 database; rtl/, tb/ and model/ stay as released, and the
# ECO's patches are applied to a copy of them in the build folder
ECO_PATCHES := eco/drop_count.patch eco/drop_count_bench.patch
ECO_SRC := $(BUILD)/eco_src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO_FINAL := $(BUILD)/eco_function

.PHONY: eco-src eco-synth eco-unit

eco-src: $(ECO_SRC)/applied

$(BUILD)/stamps/eco_src: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),)

$(ECO_SRC)/applied: $(BUILD)/stamps/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied
	@test -s $@

# unit bench of the register core's drop counter, which checks the count in the cycle of a
# clearing write exactly, and in its +saturate run the saturation at 0xFFFFFFFF (about two
# minutes)
ECO_UNIT_FILES := $(ECO_SRC)/rtl/mlw_sync.sv $(ECO_SRC)/rtl/mlw_regs_core.sv $(ECO_SRC)/tb/mlw_regs_core_tb.sv

ECO_UNIT_THREADS ?= 1

eco-unit: $(ECO_SRC)/applied
	@mkdir -p $(BUILD)/eco_unit
	$(call run_unit_bench,mlw_regs_core_tb,$(ECO_UNIT_FILES),$(BUILD)/eco_unit/mlw_regs_core_tb.log) || { tail $(BUILD)/eco_unit/mlw_regs_core_tb.log; exit 1; }
	@tail -3 $(BUILD)/eco_unit/mlw_regs_core_tb.log
	@test "$$(tail -1 $(BUILD)/eco_unit/mlw_regs_core_tb.log)" = "UNIT PASS"
	SIMULATE_THREADS=$(ECO_UNIT_THREADS) $(call run_unit_bench,mlw_regs_core_tb,$(ECO_UNIT_FILES) +saturate,$(BUILD)/eco_unit/mlw_regs_core_tb_saturate.log) || { tail $(BUILD)/eco_unit/mlw_regs_core_tb_saturate.log; exit 1; }
	@tail -3 $(BUILD)/eco_unit/mlw_regs_core_tb_saturate.log
	@test "$$(tail -1 $(BUILD)/eco_unit/mlw_regs_core_tb_saturate.log)" = "UNIT PASS"

# the patched RTL, synthesized as release 1.0 was
eco-synth: $(BUILD)/eco_synth/mlw.v

$(BUILD)/stamps/eco_synth: FORCE $(ECO_SRC)/applied
	$(call stamp,$(ECO_RTL) tools/synth.tcl $(SDC_FUNC),$(NUM_QUEUES) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS))

$(BUILD)/eco_synth/mlw.v: $(BUILD)/stamps/eco_synth
	@mkdir -p $(@D)
	RTL_FILES='$(ECO_RTL)' $(call run_synthesis,$(@D))

# mutants on the lines that the ECO patch adds or changes, each run on the ECO bench, and a mutant
# of the register core that survives it on the unit bench, plain and +saturate; one run at a time
# by default, since each keeps two threads busy
ECO_MUTANTS := tests/cases/drop_count_mutants.toml
ECO_MUTANT_JOBS ?= 1
ECO_MUTANT_TIMEOUT ?= 30
ECO_UNIT_TIMEOUT ?= 400
ECO_MUTANT_ONLY ?=

.PHONY: eco-mutants

eco-mutants: $(ECO_SRC)/applied checks/eco_mutants.py $(ECO_MUTANTS)
	rm -rf $(BUILD)/eco_mutants
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=1 python3 checks/eco_mutants.py --patch eco/drop_count.patch \
	  --list $(ECO_MUTANTS) --source $(ECO_SRC) --design eco/design.json --out $(BUILD)/eco_mutants \
	  --jobs $(ECO_MUTANT_JOBS) --timeout $(ECO_MUTANT_TIMEOUT) --only "$(ECO_MUTANT_ONLY)" \
	  --unit-top mlw_regs_core_tb --unit-files "$(ECO_UNIT_FILES)" --unit-plusargs "" --unit-plusargs +saturate \
	  --unit-timeout $(ECO_UNIT_TIMEOUT)

# release 1.1 on the released database: the patched netlist's changed cones copied in, dead gates
# swept, new flops clocked, scanned, placed and repaired, and their nets routed
.PHONY: eco-function eco-function-gds

FLOW_PYTHON ?= python3
NET_PROVER ?= yosys-abc
ECO_FUNCTION := $(BUILD)/eco_function
ECO_FUNCTION_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/clock_tree_helpers.tcl flow/eco_function.tcl \
  flow/report_units.tcl flow/eco_cones.py

eco-function: $(ECO_FUNCTION)/mlw.odb

$(BUILD)/stamps/eco_function: FORCE $(BUILD)/final/mlw.odb $(BUILD)/eco_synth/mlw.v
	$(call stamp,$(BUILD)/final/mlw.odb $(BUILD)/final/mlw.v $(BUILD)/eco_synth/mlw.v \
	  $(ECO_FUNCTION_SCRIPTS) $(SDC_FUNC),$(LIB_FILES) $(LEF_FILES))

# the scan outputs differ by design: the patched netlist ties them, the layout drives them from the chains
$(ECO_FUNCTION)/edits.tcl: $(BUILD)/stamps/eco_function
	@mkdir -p $(@D)
	rm -rf $(@D)/cones
	$(FLOW_PYTHON) flow/eco_cones.py $(BUILD)/final/mlw.v $(BUILD)/eco_synth/mlw.v $@.new --ignore-outputs 'scan_out*' \
	  --lef $(LEF_FILES) --liberty $(LIB_FILES) --prover '$(NET_PROVER)' --work $(@D)/cones > $(@D)/cones.log 2>&1 \
	  || { tail -n 5 $(@D)/cones.log; exit 1; }
	mv $@.new $@

$(ECO_FUNCTION)/mlw.odb: $(ECO_FUNCTION)/edits.tcl
	$(call run_layout,flow/eco_function.tcl,$(@D)/eco_function.log) || { tail -n 5 $(@D)/eco_function.log; exit 1; }

$(ECO_FUNCTION)/mlw.def $(ECO_FUNCTION)/mlw.v $(ECO_FUNCTION)/mlw.spef: $(ECO_FUNCTION)/mlw.odb
	@test -s $@

eco-function-gds: $(ECO_FUNCTION)/mlw.gds $(ECO_FUNCTION)/mlw.png

$(ECO_FUNCTION)/mlw.gds: $(ECO_FUNCTION)/mlw.odb flow/stream_gds.py
	$(call run_stream,$(ECO_FUNCTION)/mlw.def,$@,fake.*,$(ECO_FUNCTION)/stream.log) || { tail $(ECO_FUNCTION)/stream.log; exit 1; }

$(ECO_FUNCTION)/mlw.png: $(ECO_FUNCTION)/mlw.odb flow/picture.tcl
	PICTURE_STAGE=eco_function $(call run_picture,flow/picture.tcl,$(ECO_FUNCTION)/picture.log)

# release 2.0: release 1.1's function with clock gates, on a layout of its own with spare cells; its RTL
# is release 1.1's patched copy with the clock gating patch on top, and every stage of the flow runs
# again in a build folder of its own
V2_BUILD ?= build/mlw_v2
V2_SRC := $(V2_BUILD)/src
V2_PATCHES := $(ECO_PATCHES) v2/crc_terms.patch v2/clock_gating.patch
V2_MAKE = $(MAKE) --no-print-directory BUILD=$(V2_BUILD) RTL_DIR=$(V2_SRC)/rtl FLOW_SETTINGS=flow/config_v2.tcl

.PHONY: v2 v2-src v2-synth v2-floorplan v2-place v2-check v2-cts v2-route v2-eco v2-final v2-gds v2-clocks v2-equiv

v2-src: $(V2_SRC)/applied

$(V2_BUILD)/stamps/src: FORCE
	$(call stamp,$(V2_PATCHES) $(ECO_SOURCES),)

$(V2_SRC)/applied: $(V2_BUILD)/stamps/src
	rm -rf $(V2_SRC)
	mkdir -p $(V2_SRC)
	cp -r rtl tb model $(V2_SRC)/
	for patch in $(V2_PATCHES); do patch -d $(V2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

v2-synth v2-floorplan v2-place v2-check v2-cts v2-route v2-eco v2-final v2-gds v2-clocks v2-equiv: v2-%: $(V2_SRC)/applied
	$(V2_MAKE) $*

v2: v2-gds $(V2_SRC)/applied
	$(V2_MAKE) $(V2_BUILD)/final/mlw.png

# release 2.1 is a metal-only ECO on the release 2.0 database: RETAIN_PEAK is made of release 2.0's
# spare cells; its patches are applied to a copy of release 2.0's patched source
V21_BUILD ?= build/mlw_v21
# release 3.0, the 1.2 GHz grade, builds in a folder of its own (its rules follow further down)
V3_BUILD ?= build/mlw_v3
V4_BUILD ?= build/mlw_v4
V21_SRC := $(V21_BUILD)/src
V21_PATCHES := $(V2_PATCHES) eco/retain_peak.patch eco/retain_peak_bench.patch
V21_MAKE = $(MAKE) --no-print-directory BUILD=$(V21_BUILD) RTL_DIR=$(V21_SRC)/rtl FLOW_SETTINGS=flow/config_v2.tcl

.PHONY: v21-src v21-synth

v21-src: $(V21_SRC)/applied

$(V21_BUILD)/stamps/src: FORCE
	$(call stamp,$(V21_PATCHES) $(ECO_SOURCES),)

$(V21_SRC)/applied: $(V21_BUILD)/stamps/src
	rm -rf $(V21_SRC)
	mkdir -p $(V21_SRC)
	cp -r rtl tb model $(V21_SRC)/
	for patch in $(V21_PATCHES); do patch -d $(V21_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the patched RTL, synthesized as release 2.0 was: the netlist that the ECO's layout is proved against
v21-synth: $(V21_SRC)/applied
	$(V21_MAKE) synth

# the ECO stage: flow/spare_eco.py maps the plan onto the spare cells and existing nets of release
# 2.0's final netlist, and flow/eco_spares.tcl wires them in on release 2.0's final database and routes
# the touched nets again
V21_FINAL := $(V21_BUILD)/final
V21_PLAN := eco/retain_peak_spares.py

.PHONY: v21-eco v21-gds v21

v21: v21-gds $(V21_FINAL)/mlw.png v21-synth

v21-eco: $(V21_FINAL)/mlw.odb

$(V21_BUILD)/stamps/eco_spares: FORCE | v2-gds
	$(call stamp,$(V2_BUILD)/final/mlw.v $(V2_BUILD)/final/mlw.def $(V2_BUILD)/final/mlw.odb $(V2_BUILD)/final/mlw.spef \
	  $(V21_PLAN) flow/spare_eco.py flow/eco_cones.py flow/net_slack.tcl $(FLOW_COMMON) $(SDC_FUNC),$(LIB_FILES) $(LEF_FILES))

# the planner lists the nets that could serve each tap, the released layout's timing gives their
# slack, and the planner then takes the nearest net with room for the new load
SPARE_ECO = $(FLOW_PYTHON) flow/spare_eco.py $(V2_BUILD)/final/mlw.v $(V2_BUILD)/final/mlw.def $(V21_PLAN) $@.new \
  --lef $(LEF_FILES) --liberty $(LIB_FILES) --report $(@D)/plan.txt

$(V21_BUILD)/eco_spares/edits.tcl: $(V21_BUILD)/stamps/eco_spares
	@mkdir -p $(@D)
	$(SPARE_ECO) --candidates $(@D)/candidates.txt > $(@D)/candidates.log 2>&1 || { tail -n 5 $(@D)/candidates.log; exit 1; }
	BUILD_DIR=$(V21_BUILD) ECO_SOURCE=$(V2_BUILD)/final NET_LIST=$(@D)/candidates.txt NET_SLACK=$(@D)/slack.txt \
	  $(call run_layout,flow/net_slack.tcl,$(@D)/net_slack.log) || { tail -n 5 $(@D)/net_slack.log; exit 1; }
	$(SPARE_ECO) --slack $(@D)/slack.txt > $(@D)/spare_eco.log 2>&1 || { tail -n 5 $(@D)/spare_eco.log; exit 1; }
	mv $@.new $@

$(V21_BUILD)/stamps/eco_layout: FORCE $(V21_BUILD)/eco_spares/edits.tcl
	$(call stamp,$(V2_BUILD)/final/mlw.odb $(V21_BUILD)/eco_spares/edits.tcl flow/eco_spares.tcl flow/splice_nets.py \
	  flow/eco_spares_finish.tcl $(FLOW_COMMON) flow/corners.tcl flow/clock_tree_helpers.tcl flow/report_units.tcl \
	  $(SDC_FUNC),$(LIB_FILES) $(LEF_FILES))

# the synthesis of the patched copy runs in a make of its own with BUILD at release 2.1's folder,
# where the general final-stage rules would name the same files
ifneq ($(BUILD),$(V21_BUILD))
# the edits and the routing of the touched nets, their wires spliced into the patched layout, and the
# layout's netlist, parasitics and timing
$(V21_FINAL)/mlw.odb: $(V21_BUILD)/stamps/eco_layout
	@mkdir -p $(@D)
	BUILD_DIR=$(V21_BUILD) ECO_SOURCE=$(V2_BUILD)/final $(call run_layout,flow/eco_spares.tcl,$(@D)/eco_spares.log) \
	  || { tail -n 5 $(@D)/eco_spares.log; exit 1; }
	$(FLOW_PYTHON) flow/splice_nets.py $(@D)/patched.def $(@D)/routed.def $(@D)/touched.txt $(@D)/mlw.def
	BUILD_DIR=$(V21_BUILD) $(call run_layout,flow/eco_spares_finish.tcl,$(@D)/eco_finish.log) \
	  || { tail -n 5 $(@D)/eco_finish.log; exit 1; }

$(V21_FINAL)/mlw.def $(V21_FINAL)/mlw.v $(V21_FINAL)/mlw.spef: $(V21_FINAL)/mlw.odb
	@test -s $@

v21-gds: $(V21_FINAL)/mlw.gds

# the cells with only the touched nets' wires
$(V21_FINAL)/mlw.png: $(V21_FINAL)/mlw.odb flow/picture.tcl
	$(FLOW_PYTHON) flow/splice_nets.py --only-wires-of $(V21_FINAL)/touched.txt $(V21_FINAL)/mlw.def $(V21_FINAL)/eco_wires.def
	BUILD_DIR=$(V21_BUILD) PICTURE_STAGE=final PICTURE_DEF=$(V21_FINAL)/eco_wires.def \
	  $(call run_picture,flow/picture.tcl,$(V21_FINAL)/picture.log) || { tail -n 5 $(V21_FINAL)/picture.log; exit 1; }

$(V21_FINAL)/mlw.gds: $(V21_FINAL)/mlw.odb flow/stream_gds.py
	$(call run_stream,$(V21_FINAL)/mlw.def,$@,fake.*,$(V21_FINAL)/stream.log) || { tail $(V21_FINAL)/stream.log; exit 1; }
endif

# the ECO's netlist against the patched RTL in two proofs: the patched RTL against its own synthesis
# (with that synthesis's stages), and that netlist against the layout's, whose spare flops are named
# after the registers they hold (eco/retain_peak_registers.txt); the second fails on a layout netlist
# with one ECO gate's inputs swapped (make v21-equiv-refute)
V21_RTL := $(patsubst rtl/%,$(V21_SRC)/rtl/%,$(RTL))
V21_REGISTER_NAMES := eco/retain_peak_registers.txt
V21_EQUIV_CASE := tests/cases/release21_equiv_swapped.sed

V21_NAMED := $(V21_BUILD)/equiv_named/mlw.v
define v21_name_flops
	@mkdir -p $(dir $(V21_NAMED))
	$(FLOW_PYTHON) flow/eco_register_names.py $(V21_BUILD)/eco_spares/plan.txt $(V21_REGISTER_NAMES) \
	  $(V21_BUILD)/synth/mlw.v $(V21_FINAL)/mlw.v $(V21_NAMED) > $(dir $(V21_NAMED))names.log \
	  || { cat $(dir $(V21_NAMED))names.log; exit 1; }
endef

.PHONY: v21-equiv v21-equiv-refute
v21-equiv: v21-synth $(V21_FINAL)/mlw.odb
	$(v21_name_flops)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(V21_BUILD)/synth/mlw.v EQUIV_RTL='$(V21_RTL)' \
	  EQUIV_STAGES=$(V21_BUILD)/synth/stages EQUIV_NEEDS=$(V21_BUILD)/synth/mlw.v EQUIV_DIR=$(V21_BUILD)/equiv_synth
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(V21_BUILD)/synth/mlw.v \
	  EQUIV_NETLIST=$(V21_NAMED) EQUIV_DIR=$(V21_BUILD)/equiv_final

v21-equiv-refute: v21-synth $(V21_FINAL)/mlw.odb $(V21_EQUIV_CASE)
	$(v21_name_flops)
	sed -f $(V21_EQUIV_CASE) $(V21_NAMED) > $(dir $(V21_NAMED))swapped.v
	@if cmp -s $(V21_NAMED) $(dir $(V21_NAMED))swapped.v; then \
	  echo "FAIL $(V21_EQUIV_CASE) changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(V21_BUILD)/synth/mlw.v \
	  EQUIV_NETLIST=$(dir $(V21_NAMED))swapped.v EQUIV_DIR=$(V21_BUILD)/equiv_swapped; then \
	  echo "FAIL the layout netlist with $(V21_EQUIV_CASE) passed the proof"; exit 1; \
	else echo "PASS $(V21_EQUIV_CASE) caught"; fi

# RETAIN_PEAK against the specification on the patched register core, and wrong copies that must fail
.PHONY: formal-peak formal-peak-refute

formal-peak: $(V21_SRC)/applied
	$(MAKE) -C formal peak BUILD=$(abspath build/formal) V21_SRC=$(abspath $(V21_SRC))

formal-peak-refute: $(V21_SRC)/applied
	$(MAKE) -C formal peak-refute BUILD=$(abspath build/formal) V21_SRC=$(abspath $(V21_SRC))

# unit bench of the register core on release 2.1's copy: RETAIN_PEAK in each cycle around a
# clearing write as well as the drop counter, plain and +saturate (about two minutes)
V21_UNIT_FILES := $(V21_SRC)/rtl/mlw_sync.sv $(V21_SRC)/rtl/mlw_regs_core.sv $(V21_SRC)/tb/mlw_regs_core_tb.sv
V21_UNIT := $(V21_BUILD)/unit

.PHONY: v21-unit v21-mutants ci-v21-function

v21-unit: $(V21_SRC)/applied
	@mkdir -p $(V21_UNIT)
	$(call run_unit_bench,mlw_regs_core_tb,$(V21_UNIT_FILES),$(V21_UNIT)/mlw_regs_core_tb.log) || { tail $(V21_UNIT)/mlw_regs_core_tb.log; exit 1; }
	@grep '^unit:' $(V21_UNIT)/mlw_regs_core_tb.log
	@test "$$(tail -1 $(V21_UNIT)/mlw_regs_core_tb.log)" = "UNIT PASS"
	SIMULATE_THREADS=$(ECO_UNIT_THREADS) $(call run_unit_bench,mlw_regs_core_tb,$(V21_UNIT_FILES) +saturate,$(V21_UNIT)/mlw_regs_core_tb_saturate.log) || { tail $(V21_UNIT)/mlw_regs_core_tb_saturate.log; exit 1; }
	@tail -3 $(V21_UNIT)/mlw_regs_core_tb_saturate.log
	@test "$$(tail -1 $(V21_UNIT)/mlw_regs_core_tb_saturate.log)" = "UNIT PASS"

# mutants on the lines that the RETAIN_PEAK patch adds or changes, each run on the release 2.1
# bench and, for the register core, on its unit bench; the +saturate run is left out, since it
# only adds the drop counter's saturation
V21_MUTANTS := tests/cases/retain_peak_mutants.toml

v21-mutants: $(V21_SRC)/applied checks/eco_mutants.py $(V21_MUTANTS)
	rm -rf $(V21_BUILD)/mutants
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=1 python3 checks/eco_mutants.py --patch eco/retain_peak.patch \
	  --list $(V21_MUTANTS) --source $(V21_SRC) --design eco/design_v21.json --out $(V21_BUILD)/mutants \
	  --jobs $(ECO_MUTANT_JOBS) --timeout $(ECO_MUTANT_TIMEOUT) --only "$(ECO_MUTANT_ONLY)" \
	  --unit-top mlw_regs_core_tb --unit-files "$(V21_UNIT_FILES)" --unit-plusargs "" --unit-timeout $(ECO_UNIT_TIMEOUT)

# RETAIN_PEAK's exact cycles on the unit bench, its proof with the copies that must fail it, and
# release 2.1 beside release 2.0 in lockstep
.PHONY: ci-v21-checks
ci-v21-checks: $(V21_SRC)/applied
	$(MAKE) --no-print-directory v21-unit formal-peak formal-peak-refute v21-lockstep

# wrong copies of the patched register core (tests/cases/peak_bench_*.sed), each run on the unit
# bench and the twelve bench runs, all of which are run so that the output tells what sees each
# copy; every copy must fail one of them at least
V21_WRONG_CASES := $(sort $(wildcard tests/cases/peak_bench_*.sed))
V21_WRONG_JOBS ?= 2

.PHONY: v21-bench-refute

v21-bench-refute: $(V21_SRC)/applied checks/wrong_copies.py $(V21_WRONG_CASES)
	rm -rf $(V21_BUILD)/bench_refute
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=1 python3 checks/wrong_copies.py --target rtl/mlw_regs_core.sv \
	  --source $(V21_SRC) --design eco/design_v21.json --out $(V21_BUILD)/bench_refute --jobs $(V21_WRONG_JOBS) \
	  --unit-top mlw_regs_core_tb --unit-files "$(V21_UNIT_FILES)" $(V21_WRONG_CASES)

# release 2.1's function on the patched copy
ci-v21-function: $(V21_SRC)/applied
	signoff run signoff/mlw_v21.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_OUT)/v21_function

# release 2.0 beside release 1.1 in lockstep under the release 1.1 bench and its runs: the bench
# judges release 2.0's outputs, every output bit of the two copies is compared after every clock
# edge, and the gate checker holds every clock gate's enable to the specification's table; a run
# passes only with the bench's pass, no difference and no failed assertion. The sign-off bench may
# not reach inside the design, so the checker runs here.
V2_LOCKSTEP := $(V2_BUILD)/lockstep
V2_BENCH := $(addprefix $(V2_SRC)/,model/mlw_ref_pkg.sv tb/mlw_bench_pkg.sv tb/mlw_append_driver.sv \
  tb/mlw_ahb_master.sv tb/mlw_link_partner.sv tb/mlw_commit_monitor.sv tb/mlw_tb.sv)
V2_RUNS := workload "random seed=1" "random seed=2" all_queues short_batches "retrain seed=3" \
  "core_reset seed=4" "fabric_reset seed=5" "reset_min seed=6" registers "wrap seed=7" "idle seed=8"
LOCKSTEP_JOBS ?= 4
# a copy of release 2.0 whose design differs can stand in, to see the comparison fail
LOCKSTEP_DESIGN ?= $(V2_SRC)/rtl

.PHONY: v2-lockstep
v2-lockstep: $(V2_SRC)/applied $(ECO_SRC)/applied checks/lockstep.py
	rm -rf $(V2_LOCKSTEP)
	python3 checks/lockstep.py --reference $(ECO_SRC)/rtl --design $(LOCKSTEP_DESIGN) --out $(V2_LOCKSTEP)/rtl
	@printf '%s\n' $(V2_RUNS) | xargs -P $(LOCKSTEP_JOBS) -I RUN sh -c '\
	  log=$(V2_LOCKSTEP)/$$(echo RUN | tr " =" "__").log; \
	  $(SIMULATE) mlw_tb $$(cat $(V2_LOCKSTEP)/rtl/files.txt) sim/macros/*.sv sim/cells/*.sv $(V2_BENCH) v2/mlw_gate_check.sv \
	    +test=$$(echo RUN | sed "s/ / +/") > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^lockstep: 0 output differences" $$log; then \
	    echo "PASS lockstep RUN"; else echo "FAIL lockstep RUN: $$(grep -m1 -E "lockstep:|ERROR|Error|FAIL" $$log)"; fi' \
	  | tee $(V2_LOCKSTEP)/summary.txt
	@! grep -q '^FAIL' $(V2_LOCKSTEP)/summary.txt
	@test $$(grep -c '^PASS' $(V2_LOCKSTEP)/summary.txt) -eq 12

# wrong copies of release 2.0 (tests/cases/gating_*.sed, applied to every RTL file of a copy), each of
# which the lockstep bench must fail
V2_REFUTE := $(V2_BUILD)/refute

.PHONY: v2-refute
v2-refute: $(V2_SRC)/applied $(ECO_SRC)/applied
	@failed=0; \
	for case in tests/cases/gating_*.sed; do \
	  name=$$(basename $$case .sed); work=$(V2_REFUTE)/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(V2_SRC)/rtl $$work/rtl; \
	  sed -i -f $$case $$work/rtl/*.sv; \
	  if diff -rq $(V2_SRC)/rtl $$work/rtl > /dev/null; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory v2-lockstep LOCKSTEP_DESIGN=$$work/rtl V2_LOCKSTEP=$$work/lockstep > $$work/lockstep.log 2>&1; then \
	    echo "FAIL $$case passed the lockstep bench"; failed=1; \
	  else echo "PASS $$case caught: $$(grep -c '^FAIL' $$work/lockstep/summary.txt) runs failed, first $$(grep -m1 '^FAIL' $$work/lockstep/summary.txt | cut -c1-120)"; fi; \
	done; \
	test $$failed -eq 0

# release 2.1 beside release 2.0 in lockstep under the release 2.1 bench and its runs, with the gate
# checker bound into the release 2.1 copy. Only the AHB responses to RETAIN_PEAK differ, so they
# alone are excused, over the cycles that checks/lockstep.py states; every other output bit is
# compared after every clock edge. A directed run of transfers around 0x024 (ahb_excusal) shows the
# excusal at work. A run passes only with the bench's pass, no difference and no failed assertion.
# The register joins the core's response one core_clk cycle after the acknowledge toggle, and the
# fabric half takes the response only after that toggle has passed its synchronizer, so the AHB
# outputs change at the same edges as in release 2.0 and the excused cycles need no widening.
V21_LOCKSTEP := $(V21_BUILD)/lockstep
V21_BENCH := $(addprefix $(V21_SRC)/,model/mlw_ref_pkg.sv tb/mlw_bench_pkg.sv tb/mlw_append_driver.sv \
  tb/mlw_ahb_master.sv tb/mlw_link_partner.sv tb/mlw_commit_monitor.sv tb/mlw_tb.sv)
V21_RUNS := $(V2_RUNS) ahb_excusal
V21_LOCKSTEP_DESIGN ?= $(V21_SRC)/rtl

.PHONY: v21-lockstep
v21-lockstep: $(V21_SRC)/applied $(V2_SRC)/applied checks/lockstep.py checks/lockstep_ahb_tb.sv
	rm -rf $(V21_LOCKSTEP)
	python3 checks/lockstep.py --reference $(V2_SRC)/rtl --design $(V21_LOCKSTEP_DESIGN) --out $(V21_LOCKSTEP)/rtl \
	  --design-top mlw_release21 --reference-name "release 2.0" --excuse-address 0x024
	@printf '%s\n' $(V21_RUNS) | xargs -P $(LOCKSTEP_JOBS) -I RUN sh -c '\
	  log=$(V21_LOCKSTEP)/$$(echo RUN | tr " =" "__").log; \
	  if [ "RUN" = ahb_excusal ]; then \
	    $(SIMULATE) mlw_lockstep_ahb_tb $$(cat $(V21_LOCKSTEP)/rtl/files.txt) sim/macros/*.sv sim/cells/*.sv \
	      checks/lockstep_ahb_tb.sv v2/mlw_gate_check.sv > $$log 2>&1; \
	  else \
	    $(SIMULATE) mlw_tb $$(cat $(V21_LOCKSTEP)/rtl/files.txt) sim/macros/*.sv sim/cells/*.sv $(V21_BENCH) \
	      v2/mlw_gate_check.sv +test=$$(echo RUN | sed "s/ / +/") > $$log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^lockstep: 0 output differences" $$log; then \
	    echo "PASS lockstep RUN: $$(grep -m1 -o "[0-9]* transfers to 0x024 excused" $$log)"; \
	  else echo "FAIL lockstep RUN: $$(grep -m1 -E "lockstep:|ERROR|Error|FAIL" $$log)"; fi' \
	  | tee $(V21_LOCKSTEP)/summary.txt
	@! grep -q '^FAIL' $(V21_LOCKSTEP)/summary.txt
	@test $$(grep -c '^PASS' $(V21_LOCKSTEP)/summary.txt) -eq $$(printf '%s\n' $(V21_RUNS) | wc -l)

# wrong copies of release 2.1 (tests/cases/release21_*.sed, and release 2.0's open tag gate to see the
# gate checker bound into the 2.1 copy), each applied to every RTL file of a copy. A copy is caught
# when a run shows an output difference or fails where the correct copy passes; a run that fails on
# the correct copy too judges nothing
V21_REFUTE := $(V21_BUILD)/refute
V21_REFUTE_CASES := $(wildcard tests/cases/release21_*.sed) tests/cases/gating_tag_gate_33_open.sed

.PHONY: v21-refute
v21-refute: $(V21_SRC)/applied $(V2_SRC)/applied
	@rm -rf $(V21_REFUTE); mkdir -p $(V21_REFUTE); \
	$(MAKE) --no-print-directory v21-lockstep V21_LOCKSTEP=$(V21_REFUTE)/design > $(V21_REFUTE)/design.log 2>&1; \
	sed -n 's/^PASS lockstep \([^:]*\):.*/\1/p' $(V21_REFUTE)/design/summary.txt > $(V21_REFUTE)/design_passes.txt; \
	echo "correct copy passes $$(wc -l < $(V21_REFUTE)/design_passes.txt) of $$(printf '%s\n' $(V21_RUNS) | wc -l) runs"; \
	failed=0; \
	for case in $(V21_REFUTE_CASES); do \
	  name=$$(basename $$case .sed); work=$(V21_REFUTE)/$$name; \
	  mkdir -p $$work; cp -r $(V21_SRC)/rtl $$work/rtl; \
	  sed -i -f $$case $$work/rtl/*.sv; \
	  if diff -rq $(V21_SRC)/rtl $$work/rtl > /dev/null; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory v21-lockstep V21_LOCKSTEP_DESIGN=$$work/rtl V21_LOCKSTEP=$$work/lockstep > $$work/lockstep.log 2>&1; then \
	    echo "FAIL $$case passed the lockstep bench"; failed=1; continue; fi; \
	  differing=$$(grep -l "^lockstep: [1-9][0-9]* output differences" $$work/lockstep/*.log | xargs -r -n1 basename -s .log | paste -sd " " -); \
	  newly=$$(sed -n 's/^FAIL lockstep \([^:]*\):.*/\1/p' $$work/lockstep/summary.txt | grep -Fx -f $(V21_REFUTE)/design_passes.txt | paste -sd "," -); \
	  if [ -n "$$differing$$newly" ]; then \
	    echo "PASS $$case caught: output differences in ($$differing), failed runs that pass on the correct copy ($$newly)"; \
	  else echo "FAIL $$case: no output difference, and only runs failed that fail on the correct copy too"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# worst setup slack at SS and hold slack at FF on every clock gate's enable of release 2.0's final
# layout, by gate group, with the sign-off run's parasitics; one corner a session
.PHONY: v2-gate-timing
v2-gate-timing: $(V2_SIGNOFF_SPEF)
	@mkdir -p $(BUILD)/checks/v2_gates
	@for corner in ss ff; do \
	  DEF=$(V2_BUILD)/final/mlw.def CORNER=$$corner SPEF=$(V2_SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    openroad -no_splash -threads 4 -exit checks/gate_enables.tcl > $(BUILD)/checks/v2_gates/$$corner.log 2>&1 \
	    || { grep -E 'FAIL' $(BUILD)/checks/v2_gates/$$corner.log; exit 1; }; \
	  sed -n '/^gate group/,$$p' $(BUILD)/checks/v2_gates/$$corner.log; \
	done

# the same on release 3.0's final layout, with the grade's constraints
.PHONY: v3-gate-timing
v3-gate-timing: $(V3_SIGNOFF_SPEF)
	@mkdir -p $(BUILD)/checks/v3_gates
	@for corner in ss ff; do \
	  DEF=$(V3_BUILD)/final/mlw.def CORNER=$$corner SPEF=$(V3_SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    FUNC_SDC=$(V3_SDC_FUNC) openroad -no_splash -threads 4 -exit checks/gate_enables.tcl > $(BUILD)/checks/v3_gates/$$corner.log 2>&1 \
	    || { grep -E 'FAIL' $(BUILD)/checks/v3_gates/$$corner.log; exit 1; }; \
	  sed -n '/^gate group/,$$p' $(BUILD)/checks/v3_gates/$$corner.log; \
	done

# share of core_clk flops behind a clock gate on each release's final netlist, with every gate's
# sinks; release 2.0 must keep its planned gates and share, the others have the 16 bank gates
V2_GATES := 175
V2_GATED_SHARE := 0.60
GATED_SHARE_OUT := $(BUILD)/checks/gated_share

.PHONY: gated-share power-classes
gated-share: $(BUILD)/final/mlw.v $(ECO_FINAL)/mlw.v $(V21_FINAL)/mlw.v $(V3_BUILD)/final/mlw.v
	@mkdir -p $(GATED_SHARE_OUT)
	@failed=0; \
	for run in "1.0 $(BUILD)/final/mlw.v 16 0" "1.1 $(ECO_FINAL)/mlw.v 16 0" "2.0 $(V2_BUILD)/final/mlw.v $(V2_GATES) $(V2_GATED_SHARE)" \
	  "2.1 $(V21_FINAL)/mlw.v $(V2_GATES) $(V2_GATED_SHARE)" "3.0 $(V3_BUILD)/final/mlw.v $(V2_GATES) $(V2_GATED_SHARE)"; do \
	  set -- $$run; \
	  python3 checks/gated_share.py $$2 --min-gates $$3 --min-share $$4 > $(GATED_SHARE_OUT)/release_$$1.txt 2>&1 || failed=1; \
	  echo "release $$1: $$(tail -n 3 $(GATED_SHARE_OUT)/release_$$1.txt | tr '\n' ' ')"; \
	done; \
	test $$failed -eq 0

# power of each release's sign-off run by class, from its power table and final netlist
POWER_RUNS := "1.0 build/signoff/mlw $(BUILD)/final/mlw.v" "1.1 build/signoff/mlw_eco $(ECO_FINAL)/mlw.v" \
  "2.0 build/signoff/mlw_v2 $(V2_BUILD)/final/mlw.v" "2.1 build/signoff/mlw_v21 $(V21_FINAL)/mlw.v" \
  "3.0 build/signoff/mlw_v3 $(V3_BUILD)/final/mlw.v"

power-classes:
	@failed=0; \
	for run in $(POWER_RUNS); do \
	  set -- $$run; \
	  echo "release $$1 ($$2)"; \
	  python3 checks/power_classes.py $$3 $$2/power/instances.tsv || failed=1; \
	done; \
	test $$failed -eq 0

# the same two checks on release 4.0, in steps of their own while its layout is still open
.PHONY: v4-gated-share v4-power-classes
v4-gated-share: $(V4_BUILD)/final/mlw.v
	@mkdir -p $(GATED_SHARE_OUT)
	python3 checks/gated_share.py $< --min-gates $(V2_GATES) --min-share $(V2_GATED_SHARE) > $(GATED_SHARE_OUT)/release_4.0.txt 2>&1 \
	  || { tail -n 3 $(GATED_SHARE_OUT)/release_4.0.txt; exit 1; }
	@echo "release 4.0: $$(tail -n 3 $(GATED_SHARE_OUT)/release_4.0.txt | tr '\n' ' ')"

v4-power-classes: $(V4_BUILD)/final/mlw.v
	@echo "release 4.0 ($(V4_SIGNOFF_OUT))"
	python3 checks/power_classes.py $< $(V4_SIGNOFF_OUT)/power/instances.tsv

# release 3.0, the 1.2 GHz grade: its constraints, and the trial that starts it, release 2.1's patched
# RTL synthesized and placed as release 2.0 was, timed at the grade's period (runs/v3_trial.rst)
V3_SDC_FUNC := constraints/mlw_v3_func.sdc
V3_TRIAL_BUILD ?= build/mlw_v3_trial
V3_TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(V3_TRIAL_BUILD) RTL_DIR=$(V21_SRC)/rtl \
  FLOW_SETTINGS=flow/config_v2.tcl SDC_FUNC=$(V3_SDC_FUNC)

.PHONY: v3-trial
v3-trial: $(V21_SRC)/applied
	$(V3_TRIAL_MAKE) place

# release 3.0 is a new layout from its own synthesis; its RTL is release 2.1's patched copy with the
# patches of v3/ on top, and every stage of the flow runs again in a build folder of its own
V3_SRC := $(V3_BUILD)/src
V3_PATCHES := $(V21_PATCHES) $(sort $(wildcard v3/*.patch))
V3_MAKE = $(MAKE) --no-print-directory BUILD=$(V3_BUILD) RTL_DIR=$(V3_SRC)/rtl FLOW_SETTINGS=flow/config_v3.tcl \
  SDC_FUNC=$(V3_SDC_FUNC)

.PHONY: v3 v3-src v3-synth v3-floorplan v3-place v3-check v3-cts v3-route v3-eco v3-final v3-gds v3-clocks v3-equiv

v3-src: $(V3_SRC)/applied

$(V3_BUILD)/stamps/src: FORCE
	$(call stamp,$(V3_PATCHES) $(ECO_SOURCES),)

$(V3_SRC)/applied: $(V3_BUILD)/stamps/src
	rm -rf $(V3_SRC)
	mkdir -p $(V3_SRC)
	cp -r rtl tb model $(V3_SRC)/
	for patch in $(V3_PATCHES); do patch -d $(V3_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

v3-synth v3-floorplan v3-place v3-check v3-cts v3-route v3-eco v3-final v3-gds v3-clocks v3-equiv: v3-%: $(V3_SRC)/applied
	$(V3_MAKE) $*

v3: v3-gds $(V3_SRC)/applied
	$(V3_MAKE) $(V3_BUILD)/final/mlw.png

# equivalence of the placed netlist with the RTL (v3-equiv), and the same proof on a placed netlist
# whose ahb_hresp port buffer inverts, a difference seen in the first cycle after reset, which the
# tool must show as different
V3_EQUIV_CASE := tests/cases/release3_equiv_hresp_inverted.sed

.PHONY: v3-equiv-refute
v3-equiv-refute: $(V3_SRC)/applied $(V3_EQUIV_CASE)
	$(V3_MAKE) $(V3_BUILD)/place/mlw.odb
	@mkdir -p $(V3_BUILD)/equiv_refute_in
	sed -f $(V3_EQUIV_CASE) $(V3_BUILD)/place/mlw.v > $(V3_BUILD)/equiv_refute_in/mlw.v
	@if cmp -s $(V3_BUILD)/place/mlw.v $(V3_BUILD)/equiv_refute_in/mlw.v; then \
	  echo "FAIL $(V3_EQUIV_CASE) changed nothing"; exit 1; fi
	@if $(V3_MAKE) equiv EQUIV_NETLIST=$(V3_BUILD)/equiv_refute_in/mlw.v EQUIV_DIR=$(V3_BUILD)/equiv_refute \
	  > $(V3_BUILD)/equiv_refute_in/run.log 2>&1; then \
	  echo "FAIL the placed netlist with $(V3_EQUIV_CASE) passed the proof"; exit 1; \
	elif [ "$$(cat $(V3_BUILD)/equiv_refute/status)" = "$(EQUIV_DIFFERENT)" ]; then \
	  echo "PASS $(V3_EQUIV_CASE) caught: a difference was proved"; \
	else echo "FAIL $(V3_EQUIV_CASE) did not pass, but the proof gave no difference"; tail -n 5 $(V3_BUILD)/equiv_refute_in/run.log; exit 1; fi

# release 3.0 beside release 2.1 in transfer order: both copies on the same inputs, the outputs
# driven from release 3.0, and each output's transfers compared in the order that the interface
# fixes, not cycle by cycle (checks/transfer_order.py states the streams and the rule at the end of a
# run). Every run of the design file's bench at the grade's period, and a directed AHB run of
# RETAIN_PEAK reads while the retained count moves; a run passes only with the bench's pass and no
# difference.
V3_ORDER := $(V3_BUILD)/order
V3_ORDER_DESIGN ?= $(V3_SRC)/rtl
V3_ORDER_REFERENCE ?= $(V21_SRC)/rtl
V3_ORDER_JSON ?= v3/design.json
V3_ORDER_PERIOD ?= 0.833
# Release 3.0 takes RETAIN_PEAK into the response in the decode cycle, one core_clk cycle before
# release 2.1 joins it in, so where the retained count reaches a new largest value in the cycle
# before the decode, release 2.1 reads one more. Every other response is compared exactly.
V3_ORDER_PEAK_LAG ?= 1
# one simulator thread a run keeps two busy
V3_ORDER_JOBS ?= 2

.PHONY: v3-order v3-order-refute

v3-order: $(V3_SRC)/applied $(V21_SRC)/applied checks/transfer_order.py checks/transfer_order_ahb_tb.sv
	rm -rf $(V3_ORDER)
	python3 checks/transfer_order.py --reference $(V3_ORDER_REFERENCE) --design $(V3_ORDER_DESIGN) --out $(V3_ORDER)/rtl \
	  --peak-lag $(V3_ORDER_PEAK_LAG)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print(" ".join(design["bench"]["files"]), file=open(sys.argv[2], "w")); \
	  [print(entry if "+period_ns=" in entry else entry + " +period_ns=$(V3_ORDER_PERIOD)") \
	   for entry in design["bench"]["plusargs"]]; print("ahb_order")' $(V3_ORDER_JSON) $(V3_ORDER)/bench.txt \
	  > $(V3_ORDER)/runs.txt
	@tr '\n' '\0' < $(V3_ORDER)/runs.txt | xargs -0 -P $(V3_ORDER_JOBS) -I RUN sh -c '\
	  log=$(V3_ORDER)/$$(echo "RUN" | tr -d "+" | tr " =" "_-").log; \
	  if [ "RUN" = ahb_order ]; then \
	    SIMULATE_THREADS=1 $(SIMULATE) mlw_order_ahb_tb $$(cat $(V3_ORDER)/rtl/files.txt) sim/macros/*.sv sim/cells/*.sv \
	      checks/transfer_order_ahb_tb.sv +period_ns=$(V3_ORDER_PERIOD) > $$log 2>&1; \
	  else \
	    SIMULATE_THREADS=1 $(SIMULATE) mlw_tb $$(cat $(V3_ORDER)/rtl/files.txt) sim/macros/*.sv sim/cells/*.sv \
	      $$(cat $(V3_ORDER)/bench.txt) RUN > $$log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ] && [ "$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1)" = "BENCH PASS" ] \
	    && grep -q "^order: 0 differences" $$log; then \
	    echo "PASS order RUN: $$(sed -n "s/^order: transfers compared: //p" $$log)"; \
	  else echo "FAIL order RUN: $$(grep -m1 -E "order: [1-9][0-9]* differences|ERROR|Error|BENCH FAIL" $$log | cut -c1-160)"; fi' \
	  | tee $(V3_ORDER)/summary.txt
	@! grep -q '^FAIL' $(V3_ORDER)/summary.txt
	@test $$(grep -c '^PASS' $(V3_ORDER)/summary.txt) -eq $$(wc -l < $(V3_ORDER)/runs.txt)

# wrong copies of release 3.0 (tests/cases/v3_order_*.sed, each applied to every RTL file of a copy),
# each of which the comparison must fail. A copy is caught by a run that shows a difference. The
# runs in which the bench, or an assertion of the release 3.0 copy, fails are listed beside, to tell
# which faults the bench alone also sees. A run that fails on the correct copy judges nothing.
V3_ORDER_REFUTE := $(V3_BUILD)/order_refute
V3_ORDER_CASES := $(sort $(wildcard tests/cases/v3_order_*.sed))
V3_ORDER_MAKE ?= $(MAKE) --no-print-directory

v3-order-refute: $(V3_SRC)/applied $(V21_SRC)/applied $(V3_ORDER_CASES)
	@rm -rf $(V3_ORDER_REFUTE); mkdir -p $(V3_ORDER_REFUTE); \
	$(V3_ORDER_MAKE) v3-order V3_ORDER=$(V3_ORDER_REFUTE)/design > $(V3_ORDER_REFUTE)/design.log 2>&1; \
	sed -n 's/^PASS order \([^:]*\):.*/\1/p' $(V3_ORDER_REFUTE)/design/summary.txt | tr -d "+" | tr " =" "_-" \
	  > $(V3_ORDER_REFUTE)/design_passes.txt; \
	echo "correct copy passes $$(wc -l < $(V3_ORDER_REFUTE)/design_passes.txt) of $$(wc -l < $(V3_ORDER_REFUTE)/design/runs.txt) runs"; \
	failed=0; \
	for case in $(V3_ORDER_CASES); do \
	  name=$$(basename $$case .sed); work=$(V3_ORDER_REFUTE)/$$name; \
	  mkdir -p $$work; cp -r $(V3_ORDER_DESIGN) $$work/rtl; \
	  sed -i -f $$case $$work/rtl/*.sv; \
	  if diff -rq $(V3_ORDER_DESIGN) $$work/rtl > /dev/null; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  if $(V3_ORDER_MAKE) v3-order V3_ORDER_DESIGN=$$work/rtl V3_ORDER=$$work/order > $$work/order.log 2>&1; then \
	    echo "FAIL $$case passed the comparison"; failed=1; continue; fi; \
	  differing=$$(grep -l "^order: [1-9][0-9]* differences" $$work/order/*.log | xargs -r -n1 basename -s .log \
	    | grep -Fx -f $(V3_ORDER_REFUTE)/design_passes.txt | paste -sd " " -); \
	  bench=$$(for log in $$work/order/*.log; do \
	    if ! grep -q "^BENCH PASS" $$log || grep -qE "/rtl/mlw_[a-z0-9_]*[.]sv:[0-9]+: .ProcAssertFail" $$log; then \
	      basename -s .log $$log; fi; done | paste -sd " " -); \
	  if [ -n "$$differing" ]; then \
	    echo "PASS $$case caught: differences in ($$differing); bench failed in ($$bench)"; \
	  else echo "FAIL $$case: no difference in a run that the correct copy passes (bench failed in ($$bench))"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# the workload at the requirement's 1.9 us flush round trip, 2281 core cycles at 0.833 ns, beyond the
# 2019 cycles that the retain buffer covers at the grade; its figures carry no bound
V3_ROUND_TRIP := $(V3_BUILD)/round_trip

.PHONY: v3-round-trip
v3-round-trip: $(V3_SRC)/applied
	@mkdir -p $(V3_ROUND_TRIP)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print(" ".join(design["files"] + design["bench"]["files"]))' v3/design.json > $(V3_ROUND_TRIP)/files.txt
	$(SIMULATE) mlw_tb $$(cat $(V3_ROUND_TRIP)/files.txt) sim/macros/*.sv sim/cells/*.sv \
	  +test=round_trip +round_trip_ns=1900 +period_ns=0.833 > $(V3_ROUND_TRIP)/round_trip.log 2>&1 \
	  || { tail -n 5 $(V3_ROUND_TRIP)/round_trip.log; exit 1; }
	@grep -E '^FIGURE round_trip_' $(V3_ROUND_TRIP)/round_trip.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(V3_ROUND_TRIP)/round_trip.log | tail -n 1)" = "BENCH PASS"
	@test $$(grep -c '^FIGURE round_trip_' $(V3_ROUND_TRIP)/round_trip.log) -eq 3

# unit bench of the register core on release 3.0's copy: RETAIN_PEAK and its count copy in each
# cycle around a clearing write and a core reset, every read checked at the edge that performs it,
# queue registers past the end, and the drop counter, plain and +saturate (about two minutes)
V3_UNIT_FILES := $(V3_SRC)/rtl/mlw_sync.sv $(V3_SRC)/rtl/mlw_regs_core.sv $(V3_SRC)/tb/mlw_regs_core_tb.sv
V3_UNIT := $(V3_BUILD)/unit

.PHONY: v3-unit v3-mutants v3-bench-refute formal-peak-v3 formal-peak-v3-refute formal-drop-v3 formal-drop-v3-refute

v3-unit: $(V3_SRC)/applied
	@mkdir -p $(V3_UNIT)
	$(call run_unit_bench,mlw_regs_core_tb,$(V3_UNIT_FILES),$(V3_UNIT)/mlw_regs_core_tb.log) || { tail $(V3_UNIT)/mlw_regs_core_tb.log; exit 1; }
	@grep '^unit:' $(V3_UNIT)/mlw_regs_core_tb.log
	@test "$$(tail -1 $(V3_UNIT)/mlw_regs_core_tb.log)" = "UNIT PASS"
	SIMULATE_THREADS=$(ECO_UNIT_THREADS) $(call run_unit_bench,mlw_regs_core_tb,$(V3_UNIT_FILES) +saturate,$(V3_UNIT)/mlw_regs_core_tb_saturate.log) || { tail $(V3_UNIT)/mlw_regs_core_tb_saturate.log; exit 1; }
	@tail -3 $(V3_UNIT)/mlw_regs_core_tb_saturate.log
	@test "$$(tail -1 $(V3_UNIT)/mlw_regs_core_tb_saturate.log)" = "UNIT PASS"

# mutants on the lines that release 3.0's register core patch adds or changes, each run on the
# release 3.0 bench and on the register core's unit bench; the +saturate run is left out, since
# the patch leaves the drop counter alone
V3_MUTANTS := tests/cases/v3_regs_mutants.toml

v3-mutants: $(V3_SRC)/applied checks/eco_mutants.py $(V3_MUTANTS)
	rm -rf $(V3_BUILD)/mutants
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=1 python3 checks/eco_mutants.py --patch v3/regs_core.patch \
	  --list $(V3_MUTANTS) --source $(V3_SRC) --design v3/design.json --out $(V3_BUILD)/mutants \
	  --jobs $(ECO_MUTANT_JOBS) --timeout $(ECO_MUTANT_TIMEOUT) --only "$(ECO_MUTANT_ONLY)" \
	  --unit-top mlw_regs_core_tb --unit-files "$(V3_UNIT_FILES)" --unit-plusargs "" --unit-timeout $(ECO_UNIT_TIMEOUT)

# the proof's wrong copies of the register core (tests/cases/v3_regs_*.sed) on the unit bench and
# the twelve bench runs, all of which are run so that the output tells what sees each copy
V3_WRONG_CASES := $(sort $(wildcard tests/cases/v3_regs_*.sed))

v3-bench-refute: $(V3_SRC)/applied checks/wrong_copies.py $(V3_WRONG_CASES)
	rm -rf $(V3_BUILD)/bench_refute
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=1 python3 checks/wrong_copies.py --target rtl/mlw_regs_core.sv \
	  --source $(V3_SRC) --design v3/design.json --out $(V3_BUILD)/bench_refute --jobs $(V21_WRONG_JOBS) \
	  --unit-top mlw_regs_core_tb --unit-files "$(V3_UNIT_FILES)" $(V3_WRONG_CASES)

# RETAIN_PEAK and the queue reads on release 3.0's register core, DROP_COUNT on the same core, and
# the wrong copies that must fail each proof
V3_FORMAL := $(V3_BUILD)/formal

formal-peak-v3: $(V3_SRC)/applied
	$(MAKE) -C formal peak-v3 BUILD=$(abspath $(V3_FORMAL)) V3_SRC=$(abspath $(V3_SRC))

formal-peak-v3-refute: $(V3_SRC)/applied
	$(MAKE) -C formal peak-v3-refute BUILD=$(abspath $(V3_FORMAL)) V3_SRC=$(abspath $(V3_SRC))

formal-drop-v3: $(V3_SRC)/applied
	$(MAKE) -C formal drop-v3 BUILD=$(abspath $(V3_FORMAL)) V3_SRC=$(abspath $(V3_SRC))

formal-drop-v3-refute: $(V3_SRC)/applied
	$(MAKE) -C formal drop-v3-refute BUILD=$(abspath $(V3_FORMAL)) V3_SRC=$(abspath $(V3_SRC))

# release 4.0, the 160-line retain buffer of the 1.2 GHz grade: release 3.0's patched RTL with the
# patches of v4/ on top, and the locked bench with its DROP_COUNT and RETAIN_PEAK patches and the
# bench patches of v4/; every stage of the flow runs again in a build folder of its own
V4_SRC := $(V4_BUILD)/src
V4_RTL_PATCHES := v4/framer_ring.patch v4/commit_ring.patch v4/top_ring.patch v4/packer_head.patch
V4_BENCH_PATCHES := v4/bench_ring.patch v4/bench_tests.patch v4/bench_sweep.patch v4/bench_gate_probe.patch \
  v4/bench_guard.patch v4/bench_ring_heads.patch
V4_PATCHES := $(V4_RTL_PATCHES) $(V4_BENCH_PATCHES)
V4_MAKE = $(MAKE) --no-print-directory BUILD=$(V4_BUILD) RTL_DIR=$(V4_SRC)/rtl FLOW_SETTINGS=flow/config_v4.tcl \
  SDC_FUNC=$(V3_SDC_FUNC) ECO_EXTRACTION=open

.PHONY: v4 v4-src v4-synth v4-floorplan v4-place v4-check v4-cts v4-route v4-eco v4-final v4-gds v4-clocks v4-equiv \
  v4-power-sources v4-lane-delays

v4-src: $(V4_SRC)/applied

$(V4_BUILD)/stamps/src: FORCE
	$(call stamp,$(V3_PATCHES) $(V4_PATCHES) $(ECO_SOURCES),$(V4_RTL_PATCHES) $(V4_BENCH_PATCHES))

# the top-level bench is release 2.1's, without release 3.0's extra round-trip run
$(V4_SRC)/applied: $(V4_BUILD)/stamps/src $(V3_SRC)/applied $(V21_SRC)/applied
	rm -rf $(V4_SRC)
	mkdir -p $(V4_SRC)
	cp -r $(V3_SRC)/rtl $(V3_SRC)/tb $(V3_SRC)/model $(V4_SRC)/
	cp $(V21_SRC)/tb/mlw_tb.sv $(V4_SRC)/tb/mlw_tb.sv
	for patch in $(V4_PATCHES); do patch -d $(V4_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

v4-synth v4-floorplan v4-place v4-check v4-cts v4-route v4-eco v4-final v4-gds v4-clocks v4-equiv v4-power-sources: v4-%: $(V4_SRC)/applied
	$(V4_MAKE) $*

# lane arrivals against the sign-off run's extraction of release 4.0
v4-lane-delays: $(V4_SRC)/applied
	$(V4_MAKE) lane-delays LANE_SPEF=$(V4_SIGNOFF_OUT)/parasitics/SS.spef

v4: v4-gds $(V4_SRC)/applied
	$(V4_MAKE) $(V4_BUILD)/final/mlw.png

# equivalence of the placed netlist with the RTL (v4-equiv), and the same proof on a placed netlist
# with one port buffer inverted, which the tool must show as different
V4_EQUIV_CASE := tests/cases/release4_equiv_hresp_inverted.sed

.PHONY: v4-equiv-refute
v4-equiv-refute: $(V4_SRC)/applied $(V4_EQUIV_CASE)
	$(V4_MAKE) $(V4_BUILD)/place/mlw.odb
	@mkdir -p $(V4_BUILD)/equiv_refute_in
	sed -f $(V4_EQUIV_CASE) $(V4_BUILD)/place/mlw.v > $(V4_BUILD)/equiv_refute_in/mlw.v
	@if cmp -s $(V4_BUILD)/place/mlw.v $(V4_BUILD)/equiv_refute_in/mlw.v; then \
	  echo "FAIL $(V4_EQUIV_CASE) changed nothing"; exit 1; fi
	@if $(V4_MAKE) equiv EQUIV_NETLIST=$(V4_BUILD)/equiv_refute_in/mlw.v EQUIV_DIR=$(V4_BUILD)/equiv_refute \
	  > $(V4_BUILD)/equiv_refute_in/run.log 2>&1; then \
	  echo "FAIL the placed netlist with $(V4_EQUIV_CASE) passed the proof"; exit 1; \
	elif [ "$$(cat $(V4_BUILD)/equiv_refute/status)" = "$(EQUIV_DIFFERENT)" ]; then \
	  echo "PASS $(V4_EQUIV_CASE) caught: a difference was proved"; \
	else echo "FAIL $(V4_EQUIV_CASE) did not pass, but the proof gave no difference"; tail -n 5 $(V4_BUILD)/equiv_refute_in/run.log; exit 1; fi

# release 4.0's added bench runs, from make because the sign-off bench takes twelve: the ring filled
# to 160 lines, a retrain and each reset with more than 128 lines retained, drain writes meeting
# TX reads on banks 8 and 9, which a probe bound into the framer counts, and the pending-record
# sweep of a completion and of a replay flush with records past the wrap from the head. A probe
# bound into every clock gate fails a run whose gate enable is unknown out of reset, which
# four-state simulation would otherwise hide because an unknown enable still clocks the gated
# flops. Two more runs stay out of the transfer-order comparison: a full ring with its head at every
# odd index in turn and a retrain, the only case that reads the oldest tag again after the line
# before it has drained on the next lap, and a flush from before a core reset answered in the last
# guard cycle and the cycles beside it, placed by a probe that times the commit tracker's pops. Every
# run must end with BENCH PASS.
V4_TESTS ?= $(V4_BUILD)/tests
V4_TESTS_RTL ?= $(V4_SRC)/rtl
V4_TESTS_RUNS := "+test=ring_full +seed=11" "+test=retrain_full +seed=12" "+test=reset_full +seed=13" \
  "+test=bank_conflict +seed=14" "+test=sweep_wrap +seed=15"
V4_ADDED_RUNS := "+test=ring_heads +seed=17" "+test=guard_end +seed=16"
V4_TESTS_PROBES := $(V4_SRC)/tb/mlw_bank_probe.sv $(V4_SRC)/tb/mlw_gate_probe.sv $(V4_SRC)/tb/mlw_guard_probe.sv
V4_TESTS_JOBS ?= 4

.PHONY: v4-tests v4-tests-refute
v4-tests: $(V4_SRC)/applied
	@rm -rf $(V4_TESTS)
	@mkdir -p $(V4_TESTS)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print(" ".join([name.replace(sys.argv[2], sys.argv[3]) for name in design["files"]] + design["bench"]["files"]))' \
	  v4/design.json $(V4_SRC)/rtl $(V4_TESTS_RTL) > $(V4_TESTS)/files.txt
	@for run in $(V4_TESTS_RUNS) $(V4_ADDED_RUNS); do printf '%s\0' "$$run"; done | xargs -0 -P $(V4_TESTS_JOBS) -I RUN sh -c '\
	  log=$(V4_TESTS)/$$(echo "RUN" | sed "s/^+test=//; s/ .*//").log; \
	  start=$$(date +%s); \
	  SIMULATE_THREADS=1 $(SIMULATE) mlw_tb $$(cat $(V4_TESTS)/files.txt) sim/macros/*.sv sim/cells/*.sv \
	    $(V4_TESTS_PROBES) RUN +period_ns=0.833 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS RUN in $$(($$(date +%s) - start)) s"; \
	  else echo "FAIL RUN: $$(grep -m1 -E "ERROR|Error|BENCH FAIL" $$log | cut -c1-200)"; fi' \
	  | tee $(V4_TESTS)/summary.txt
	@test $$(grep -c '^PASS' $(V4_TESTS)/summary.txt) -eq $(words $(filter "+test=%,$(V4_TESTS_RUNS) $(V4_ADDED_RUNS)))

# the same runs where each must fail: on release 3.0's RTL, whose ring holds 128 lines in eight banks,
# and on wrong copies of release 4.0's RTL (tests/cases/v4_tests_*.sed, applied to every RTL file),
# each of which the bank conflict run must fail, and tests/cases/v4_guard_*.sed, each of which the
# guard end run must fail; a run counts as caught only by an error of the bench itself, not by an
# assertion of the RTL alone
V4_TESTS_REFUTE := $(V4_BUILD)/tests_refute
V4_TESTS_CASES := $(sort $(wildcard tests/cases/v4_tests_*.sed))
V4_GUARD_CASES := $(sort $(wildcard tests/cases/v4_guard_*.sed))

v4-tests-refute: $(V4_SRC)/applied $(V3_SRC)/applied $(V4_TESTS_CASES) $(V4_GUARD_CASES)
	@rm -rf $(V4_TESTS_REFUTE)
	@mkdir -p $(V4_TESTS_REFUTE)
	@failed=0; \
	$(MAKE) --no-print-directory v4-tests V4_TESTS_RTL=$(V3_SRC)/rtl V4_TESTS=$(V4_TESTS_REFUTE)/release3 \
	  > $(V4_TESTS_REFUTE)/release3.log 2>&1; \
	for run in ring_full retrain_full reset_full bank_conflict; do \
	  if grep -q "^PASS +test=$$run " $(V4_TESTS_REFUTE)/release3/summary.txt; then \
	    echo "FAIL $$run passed on release 3.0's RTL"; failed=1; \
	  elif grep -q '^ERROR [0-9.]* ns:' $(V4_TESTS_REFUTE)/release3/$$run.log; then \
	    echo "PASS $$run caught release 3.0's RTL: $$(grep -m1 '^ERROR [0-9.]* ns:' $(V4_TESTS_REFUTE)/release3/$$run.log | cut -c1-160)"; \
	  else echo "FAIL $$run failed on release 3.0's RTL with no error of the bench's own"; failed=1; fi; \
	done; \
	for case in $(V4_TESTS_CASES); do \
	  work=$(V4_TESTS_REFUTE)/$$(basename $$case .sed); \
	  mkdir -p $$work; cp -r $(V4_SRC)/rtl $$work/rtl; \
	  sed -i -f $$case $$work/rtl/*.sv; \
	  if diff -rq $(V4_SRC)/rtl $$work/rtl > /dev/null; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory v4-tests V4_TESTS_RTL=$$work/rtl V4_TESTS=$$work/tests > $$work/tests.log 2>&1; \
	  if grep -q "^PASS +test=bank_conflict " $$work/tests/summary.txt; then \
	    echo "FAIL $$case passed the bank conflict run"; failed=1; \
	  elif grep -q '^ERROR [0-9.]* ns:' $$work/tests/bank_conflict.log; then \
	    echo "PASS $$case caught: $$(grep -m1 '^ERROR [0-9.]* ns:' $$work/tests/bank_conflict.log | cut -c1-160)"; \
	  else echo "FAIL $$case failed the bank conflict run with no error of the bench's own"; failed=1; fi; \
	done; \
	for case in $(V4_GUARD_CASES); do \
	  work=$(V4_TESTS_REFUTE)/$$(basename $$case .sed); \
	  mkdir -p $$work; cp -r $(V4_SRC)/rtl $$work/rtl; \
	  sed -i -f $$case $$work/rtl/*.sv; \
	  if diff -rq $(V4_SRC)/rtl $$work/rtl > /dev/null; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory v4-tests V4_TESTS_RTL=$$work/rtl V4_TESTS=$$work/tests > $$work/tests.log 2>&1; \
	  if grep -q "^PASS +test=guard_end " $$work/tests/summary.txt; then \
	    echo "FAIL $$case passed the guard end run"; failed=1; \
	  elif grep -q '^ERROR [0-9.]* ns:' $$work/tests/guard_end.log; then \
	    echo "PASS $$case caught: $$(grep -m1 '^ERROR [0-9.]* ns:' $$work/tests/guard_end.log | cut -c1-160)"; \
	  else echo "FAIL $$case failed the guard end run with no error of the bench's own"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# release 4.0 beside release 3.0 in transfer order, under every bench run of the design file, the
# added runs of v4-tests (with their bank probe) and the directed AHB run, with the outputs driven
# from release 4.0. Release
# 3.0 holds 128 lines and stalls its drain earlier by design, so it is fed: it takes the append
# beats that release 4.0 took, in order and at its own ready, and its flushes are answered once the
# bench's partner has completed a flush of release 4.0 sent after as many lines. What that leaves
# free, and why (checks/transfer_order.py states the rules at the end of each run):
#   lines     first transmissions are compared by queue, payload bytes exactly and headers until the
#             copies first close a line of the queue at different fills (idle and slot pressure
#             closes move with the stall); flush beats and the count of repeats of a replay are
#             free, since 3.0 sends its flushes where its drain stalls and replays fewer lines; each
#             repeat must equal its first transmission, and line sequences must rise by one
#   reports   by queue, each rising, and the newest of each queue equal at the end, since 3.0's
#             flushes group the batch ends differently
#   AHB       every response in order with its hresp, and the data but for LINK_STATUS bits 23:16
#             and 1 (retained count, replay), DROP_COUNT (3.0's completions are the feed's, without
#             the bench's stale and duplicate beats), RETAIN_PEAK, and NEXT_SEQ, NEXT_LINE_SEQ and
#             COMMITTED_SEQ, which the stalled copy reaches later
V4_ORDER := $(V4_BUILD)/order
V4_ORDER_DESIGN ?= $(V4_SRC)/rtl
V4_ORDER_REFERENCE ?= $(V3_SRC)/rtl
V4_ORDER_PERIOD ?= 0.833
# one simulator thread a run keeps two busy
V4_ORDER_JOBS ?= 3
V4_ORDER_FREE := --ahb-free 0x014:0x00ff0002 --ahb-free 0x020:0xffffffff --ahb-free 0x024:0x000000ff \
  --ahb-free-queue 0x08:0xffffffff --ahb-free-queue 0x0c:0xffffffff --ahb-free-queue 0x10:0xffffffff

.PHONY: v4-order v4-order-refute

v4-order: $(V4_SRC)/applied $(V3_SRC)/applied checks/transfer_order.py checks/transfer_order_ahb_tb.sv
	rm -rf $(V4_ORDER)
	python3 checks/transfer_order.py --reference $(V4_ORDER_REFERENCE) --design $(V4_ORDER_DESIGN) --out $(V4_ORDER)/rtl \
	  --design-top mlw_release4 --design-name "release 4.0" --reference-name "release 3.0" \
	  --feed --lines --reports-per-queue $(V4_ORDER_FREE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print(" ".join(design["bench"]["files"]), file=open(sys.argv[2], "w")); \
	  [print(entry if "+period_ns=" in entry else entry + " +period_ns=$(V4_ORDER_PERIOD)") \
	   for entry in design["bench"]["plusargs"] + sys.argv[3:]]; print("ahb_order")' \
	  v4/design.json $(V4_ORDER)/bench.txt $(V4_TESTS_RUNS) > $(V4_ORDER)/runs.txt
	@tr '\n' '\0' < $(V4_ORDER)/runs.txt | xargs -0 -P $(V4_ORDER_JOBS) -I RUN sh -c '\
	  log=$(V4_ORDER)/$$(echo "RUN" | tr -d "+" | tr " =" "_-").log; \
	  start=$$(date +%s); \
	  if [ "RUN" = ahb_order ]; then \
	    SIMULATE_THREADS=1 $(SIMULATE) mlw_order_ahb_tb $$(cat $(V4_ORDER)/rtl/files.txt) sim/macros/*.sv sim/cells/*.sv \
	      checks/transfer_order_ahb_tb.sv +period_ns=$(V4_ORDER_PERIOD) > $$log 2>&1; \
	  else \
	    SIMULATE_THREADS=1 $(SIMULATE) mlw_tb $$(cat $(V4_ORDER)/rtl/files.txt) sim/macros/*.sv sim/cells/*.sv \
	      $$(cat $(V4_ORDER)/bench.txt) $(V4_SRC)/tb/mlw_bank_probe.sv RUN > $$log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ] && [ "$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1)" = "BENCH PASS" ] \
	    && grep -q "^order: 0 differences" $$log; then \
	    echo "PASS order RUN in $$(($$(date +%s) - start)) s: $$(sed -n "s/^order: transfers compared: //p" $$log)"; \
	  else echo "FAIL order RUN: $$(grep -m1 -E "order: [1-9][0-9]* differences|ERROR|Error|BENCH FAIL" $$log | cut -c1-160)"; fi' \
	  | tee $(V4_ORDER)/summary.txt
	@! grep -q '^FAIL' $(V4_ORDER)/summary.txt
	@test $$(grep -c '^PASS' $(V4_ORDER)/summary.txt) -eq $$(wc -l < $(V4_ORDER)/runs.txt)

# wrong copies of release 4.0 (tests/cases/v4_order_*.sed, each applied to every RTL file of a copy),
# each of which the comparison must fail: a copy is caught by a run that shows a difference and that
# the correct copy passes. The runs in which the bench, or an assertion of the release 4.0 copy,
# fails are listed beside, to tell which faults the bench alone also sees.
V4_ORDER_REFUTE := $(V4_BUILD)/order_refute
V4_ORDER_CASES := $(sort $(wildcard tests/cases/v4_order_*.sed))

v4-order-refute: $(V4_SRC)/applied $(V3_SRC)/applied $(V4_ORDER_CASES)
	@rm -rf $(V4_ORDER_REFUTE); mkdir -p $(V4_ORDER_REFUTE); \
	$(V3_ORDER_MAKE) v4-order V4_ORDER=$(V4_ORDER_REFUTE)/design > $(V4_ORDER_REFUTE)/design.log 2>&1; \
	sed -n 's/^PASS order \([^:]*\) in [0-9]* s:.*/\1/p' $(V4_ORDER_REFUTE)/design/summary.txt | tr -d "+" | tr " =" "_-" \
	  > $(V4_ORDER_REFUTE)/design_passes.txt; \
	echo "correct copy passes $$(wc -l < $(V4_ORDER_REFUTE)/design_passes.txt) of $$(wc -l < $(V4_ORDER_REFUTE)/design/runs.txt) runs"; \
	failed=0; \
	for case in $(V4_ORDER_CASES); do \
	  name=$$(basename $$case .sed); work=$(V4_ORDER_REFUTE)/$$name; \
	  mkdir -p $$work; cp -r $(V4_ORDER_DESIGN) $$work/rtl; \
	  sed -i -f $$case $$work/rtl/*.sv; \
	  if diff -rq $(V4_ORDER_DESIGN) $$work/rtl > /dev/null; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  if $(V3_ORDER_MAKE) v4-order V4_ORDER_DESIGN=$$work/rtl V4_ORDER=$$work/order > $$work/order.log 2>&1; then \
	    echo "FAIL $$case passed the comparison"; failed=1; continue; fi; \
	  differing=$$(grep -l "^order: [1-9][0-9]* differences" $$work/order/*.log | xargs -r -n1 basename -s .log \
	    | grep -Fx -f $(V4_ORDER_REFUTE)/design_passes.txt | paste -sd " " -); \
	  bench=$$(for log in $$work/order/*.log; do \
	    if ! grep -q "^BENCH PASS" $$log || grep -qE "/rtl/mlw_[a-z0-9_]*[.]sv:[0-9]+: .ProcAssertFail" $$log; then \
	      basename -s .log $$log; fi; done | paste -sd " " -); \
	  if [ -n "$$differing" ]; then \
	    echo "PASS $$case caught: differences in ($$differing); bench failed in ($$bench)"; \
	  else echo "FAIL $$case: no difference in a run that the correct copy passes (bench failed in ($$bench))"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# mutants on the lines that release 4.0's RTL patches add or change, each run on the twelve bench
# runs of the design file and the added runs of v4-tests with their bank and gate probes; a mutant
# with a reason in the list is one that no input can tell from the design
V4_MUTANTS := tests/cases/v4_mutants.toml
V4_MUTANT_JOBS ?= 3

.PHONY: v4-mutants
v4-mutants: $(V4_SRC)/applied checks/eco_mutants.py $(V4_MUTANTS)
	rm -rf $(V4_BUILD)/mutants
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=1 python3 checks/eco_mutants.py $(addprefix --patch ,$(V4_RTL_PATCHES)) \
	  --list $(V4_MUTANTS) --source $(V4_SRC) --design v4/design.json --out $(V4_BUILD)/mutants \
	  $(patsubst "+test=%,--run "+test=%,$(V4_TESTS_RUNS) $(V4_ADDED_RUNS)) $(addprefix --bench-file ,$(V4_TESTS_PROBES)) \
	  --jobs $(V4_MUTANT_JOBS) --timeout $(ECO_MUTANT_TIMEOUT) --only "$(ECO_MUTANT_ONLY)"

# worst setup slack at SS and hold slack at FF on every clock gate's enable of release 4.0's final
# layout, by gate group, with the sign-off run's parasitics; one corner a session
V4_SIGNOFF_OUT ?= build/signoff/mlw_v4
V4_SIGNOFF_SPEF := $(addprefix $(V4_SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)

.PHONY: v4-gate-timing
v4-gate-timing: $(V4_SIGNOFF_SPEF)
	@mkdir -p $(BUILD)/checks/v4_gates
	@for corner in ss ff; do \
	  DEF=$(V4_BUILD)/final/mlw.def CORNER=$$corner SPEF=$(V4_SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    FUNC_SDC=$(V3_SDC_FUNC) openroad -no_splash -threads 4 -exit checks/gate_enables.tcl > $(BUILD)/checks/v4_gates/$$corner.log 2>&1 \
	    || { grep -E 'FAIL' $(BUILD)/checks/v4_gates/$$corner.log; exit 1; }; \
	  sed -n '/^gate group/,$$p' $(BUILD)/checks/v4_gates/$$corner.log; \
	done

# release 4.1: release 4.0's patched RTL with the mends of v41/ on top (the domain resets and the core
# reset's copy in fabric_clk taken through their clock on both edges, each port's ready gated with its
# domain's synchronized reset, the fabric reset's copy no longer an enable of the core registers, and
# the queue table's idle compare masked in the cycle of the packer's write notice), and release 4.0's
# bench with the bench patches of v41/; the flow runs again with release 4.0's settings in a build
# folder of its own, with the flops of the synchronizers that lost their asynchronous clear on the
# scan chains
V41_BUILD ?= build/mlw_v41
V41_SRC := $(V41_BUILD)/src
V41_RTL_PATCHES := v41/reset_ports.patch v41/regs_core_perform.patch v41/queue_table_touch.patch v41/assertions_reset.patch
V41_BENCH_PATCHES := v41/bench_idle_touch.patch v41/bench_reset_ports.patch v41/bench_reset_crossing.patch \
  v41/bench_mutants.patch
V41_PATCHES := $(V41_RTL_PATCHES) $(V41_BENCH_PATCHES)
V41_MAKE = $(MAKE) --no-print-directory BUILD=$(V41_BUILD) RTL_DIR=$(V41_SRC)/rtl FLOW_SETTINGS=flow/config_v41.tcl \
  FLOW_SETTINGS_SOURCES=flow/config_v4.tcl SDC_FUNC=$(V3_SDC_FUNC) ECO_EXTRACTION=open
V41_SIGNOFF_OUT ?= build/signoff/mlw_v41
V41_SIGNOFF_SPEF := $(addprefix $(V41_SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)

.PHONY: v41 v41-src v41-synth v41-floorplan v41-place v41-check v41-cts v41-route v41-eco v41-final v41-gds \
  v41-clocks v41-equiv v41-lane-delays

v41-src: $(V41_SRC)/applied

$(V41_BUILD)/stamps/src: FORCE
	$(call stamp,$(V3_PATCHES) $(V4_PATCHES) $(V41_PATCHES) $(ECO_SOURCES),$(V41_PATCHES))

$(V41_SRC)/applied: $(V41_BUILD)/stamps/src $(V4_SRC)/applied
	rm -rf $(V41_SRC)
	mkdir -p $(V41_SRC)
	cp -r $(V4_SRC)/rtl $(V4_SRC)/tb $(V4_SRC)/model $(V41_SRC)/
	for patch in $(V41_PATCHES); do patch -d $(V41_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

v41-synth v41-floorplan v41-place v41-check v41-cts v41-route v41-eco v41-final v41-gds v41-clocks v41-equiv: v41-%: $(V41_SRC)/applied
	$(V41_MAKE) $*

v41-lane-delays: $(V41_SRC)/applied
	$(V41_MAKE) lane-delays LANE_SPEF=$(V41_SIGNOFF_OUT)/parasitics/SS.spef

v41: v41-gds $(V41_SRC)/applied
	$(V41_MAKE) $(V41_BUILD)/final/mlw.png

# release 4.1's added bench runs, with every probe bound, on release 4.1's bench (the sign-off runs of the
# design file use release 4.0's bench, whose twelve runs the added runs leave as they are): appends to an idle queue against the idle
# close, stepped over four rounds of the queue table's scan; each port under a reset of its own domain
# that falls inside a cycle with a transfer offered, at five points of the cycle; a fabric reset tens
# of picoseconds before the end of a QUEUE_ENABLE write's decode; and a core reset before each edge of
# a core register write. The port probes fail a transfer taken while the logic behind the port is in
# reset, and the crossing probes fail a load enable of core registers, or the core reset's copy in
# fabric_clk, that changes away from its clock's rising edge. Every run must end with BENCH PASS.
V41_TESTS ?= $(V41_BUILD)/tests
V41_TESTS_RTL ?= $(V41_SRC)/rtl
V41_TESTS_RUNS := "+test=idle_touch +seed=21" "+test=reset_ports +seed=22" "+test=fabric_reset_write +seed=23" \
  "+test=core_reset_access +seed=24"
V41_TESTS_PROBES := $(addprefix $(V41_SRC)/tb/,mlw_bank_probe.sv mlw_gate_probe.sv mlw_guard_probe.sv mlw_scan_probe.sv \
  mlw_port_probe.sv mlw_crossing_probe.sv)
V41_TESTS_JOBS ?= 4

.PHONY: v41-tests v41-tests-refute
v41-tests: $(V41_SRC)/applied
	@rm -rf $(V41_TESTS)
	@mkdir -p $(V41_TESTS)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print(" ".join([name.replace(sys.argv[2], sys.argv[3]) for name in design["files"]] \
	    + [name.replace(sys.argv[4], sys.argv[5]) for name in design["bench"]["files"]]))' \
	  v41/design.json $(V41_SRC)/rtl $(V41_TESTS_RTL) $(V4_SRC)/ $(V41_SRC)/ > $(V41_TESTS)/files.txt
	@for run in $(V41_TESTS_RUNS); do printf '%s\0' "$$run"; done | xargs -0 -P $(V41_TESTS_JOBS) -I RUN sh -c '\
	  log=$(V41_TESTS)/$$(echo "RUN" | sed "s/^+test=//; s/ .*//").log; \
	  start=$$(date +%s); \
	  SIMULATE_THREADS=1 $(SIMULATE) mlw_tb $$(cat $(V41_TESTS)/files.txt) sim/macros/*.sv sim/cells/*.sv \
	    $(V41_TESTS_PROBES) RUN +period_ns=0.833 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS RUN in $$(($$(date +%s) - start)) s"; \
	  else echo "FAIL RUN: $$(grep -m1 -E "ERROR|Error|BENCH FAIL" $$log | cut -c1-200)"; fi' \
	  | tee $(V41_TESTS)/summary.txt
	@test $$(grep -c '^PASS' $(V41_TESTS)/summary.txt) -eq $(words $(filter "+test=%,$(V41_TESTS_RUNS)))

# the same runs on release 4.0's RTL, where each must fail with an error of the bench itself, not
# with an assertion of the RTL alone, and on wrong copies of release 4.1's RTL
# (tests/cases/v41_tests_RUN__NAME.sed, applied to every RTL file), each of which run RUN must fail
# the same way; the copies reach the outcome checks that release 4.0 passes
V41_TESTS_REFUTE := $(V41_BUILD)/tests_refute
V41_TESTS_CASES := $(sort $(wildcard tests/cases/v41_tests_*.sed))

v41-tests-refute: $(V41_SRC)/applied $(V4_SRC)/applied $(V41_TESTS_CASES)
	@rm -rf $(V41_TESTS_REFUTE)
	@mkdir -p $(V41_TESTS_REFUTE)
	@failed=0; \
	$(MAKE) --no-print-directory v41-tests V41_TESTS_RTL=$(V4_SRC)/rtl V41_TESTS=$(V41_TESTS_REFUTE)/release4 \
	  > $(V41_TESTS_REFUTE)/release4.log 2>&1; \
	for run in $(patsubst "+test=%,%,$(filter "+test=%,$(V41_TESTS_RUNS))); do \
	  if grep -q "^PASS +test=$$run " $(V41_TESTS_REFUTE)/release4/summary.txt; then \
	    echo "FAIL $$run passed on release 4.0's RTL"; failed=1; \
	  elif grep -q '^ERROR [0-9.]* ns:' $(V41_TESTS_REFUTE)/release4/$$run.log; then \
	    echo "PASS $$run caught release 4.0's RTL: $$(grep -m1 '^ERROR [0-9.]* ns:' $(V41_TESTS_REFUTE)/release4/$$run.log | cut -c1-160)"; \
	  else echo "FAIL $$run failed on release 4.0's RTL with no error of the bench's own"; failed=1; fi; \
	done; \
	for case in $(V41_TESTS_CASES); do \
	  name=$$(basename $$case .sed); run=$${name#v41_tests_}; run=$${run%%__*}; \
	  work=$(V41_TESTS_REFUTE)/$$name; \
	  mkdir -p $$work; cp -r $(V41_SRC)/rtl $$work/rtl; \
	  sed -i -f $$case $$work/rtl/*.sv; \
	  if diff -rq $(V41_SRC)/rtl $$work/rtl > /dev/null; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory v41-tests V41_TESTS_RTL=$$work/rtl V41_TESTS=$$work/tests > $$work/tests.log 2>&1; \
	  if grep -q "^PASS +test=$$run " $$work/tests/summary.txt; then \
	    echo "FAIL $$case passed the $$run run"; failed=1; \
	  elif grep -q '^ERROR [0-9.]* ns:' $$work/tests/$$run.log; then \
	    echo "PASS $$case caught: $$(grep -m1 '^ERROR [0-9.]* ns:' $$work/tests/$$run.log | cut -c1-160)"; \
	  else echo "FAIL $$case failed the $$run run with no error of the bench's own"; failed=1; fi; \
	done; \
	test $$failed -eq 0


# mutants on the lines that release 4.1's mends add or change, each run on release 4.1's bench with the
# twelve runs of the design file, release 4.0's added runs and release 4.1's, with every probe bound
V41_MUTANTS := tests/cases/v41_mutants.toml
V41_MUTANT_PATCHES := v41/reset_ports.patch v41/regs_core_perform.patch v41/queue_table_touch.patch
V41_MUTANT_JOBS ?= 4

.PHONY: v41-mutants
v41-mutants: $(V41_SRC)/applied checks/eco_mutants.py $(V41_MUTANTS)
	rm -rf $(V41_BUILD)/mutants
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["files"] = [name.replace(sys.argv[2], sys.argv[3]) for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' v41/design.json $(V4_SRC)/ $(V41_SRC)/ $(V41_BUILD)/design_tests.json
	SIMULATE=$(SIMULATE) SIMULATE_THREADS=1 python3 checks/eco_mutants.py $(addprefix --patch ,$(V41_MUTANT_PATCHES)) \
	  --list $(V41_MUTANTS) --source $(V41_SRC) --design $(V41_BUILD)/design_tests.json --out $(V41_BUILD)/mutants \
	  $(patsubst "+test=%,--run "+test=%,$(V4_TESTS_RUNS) $(V4_ADDED_RUNS) $(V41_TESTS_RUNS)) \
	  $(addprefix --bench-file ,$(V41_TESTS_PROBES)) \
	  --jobs $(V41_MUTANT_JOBS) --timeout $(ECO_MUTANT_TIMEOUT) --only "$(ECO_MUTANT_ONLY)"

# equivalence of release 4.1's placed netlist with its RTL, and the same proof on a placed netlist
# with the ahb_hresp port buffer inverted, which must end with a difference
.PHONY: v41-equiv-refute
v41-equiv-refute: $(V41_SRC)/applied $(V4_EQUIV_CASE)
	$(V41_MAKE) $(V41_BUILD)/place/mlw.odb
	@mkdir -p $(V41_BUILD)/equiv_refute_in
	sed -f $(V4_EQUIV_CASE) $(V41_BUILD)/place/mlw.v > $(V41_BUILD)/equiv_refute_in/mlw.v
	@if cmp -s $(V41_BUILD)/place/mlw.v $(V41_BUILD)/equiv_refute_in/mlw.v; then \
	  echo "FAIL $(V4_EQUIV_CASE) changed nothing"; exit 1; fi
	@if $(V41_MAKE) equiv EQUIV_NETLIST=$(V41_BUILD)/equiv_refute_in/mlw.v EQUIV_DIR=$(V41_BUILD)/equiv_refute \
	  > $(V41_BUILD)/equiv_refute_in/run.log 2>&1; then \
	  echo "FAIL the placed netlist with $(V4_EQUIV_CASE) passed the proof"; exit 1; \
	elif [ "$$(cat $(V41_BUILD)/equiv_refute/status)" = "$(EQUIV_DIFFERENT)" ]; then \
	  echo "PASS $(V4_EQUIV_CASE) caught: a difference was proved"; \
	else echo "FAIL $(V4_EQUIV_CASE) did not pass, but the proof gave no difference"; tail -n 5 $(V41_BUILD)/equiv_refute_in/run.log; exit 1; fi

# release 4.0's added runs with their probes on release 4.1's RTL
.PHONY: v41-v4-tests
v41-v4-tests: $(V41_SRC)/applied $(V4_SRC)/applied
	$(MAKE) --no-print-directory v4-tests V4_TESTS_RTL=$(V41_SRC)/rtl V4_TESTS=$(V41_BUILD)/v4_tests

# the gates' enable timing, the gated share and the power by class of release 4.1's layout
.PHONY: v41-gate-timing v41-gated-share v41-power-classes
v41-gate-timing: $(V41_SIGNOFF_SPEF)
	@mkdir -p $(BUILD)/checks/v41_gates
	@for corner in ss ff; do \
	  DEF=$(V41_BUILD)/final/mlw.def CORNER=$$corner SPEF=$(V41_SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    FUNC_SDC=$(V3_SDC_FUNC) openroad -no_splash -threads 4 -exit checks/gate_enables.tcl > $(BUILD)/checks/v41_gates/$$corner.log 2>&1 \
	    || { grep -E 'FAIL' $(BUILD)/checks/v41_gates/$$corner.log; exit 1; }; \
	  sed -n '/^gate group/,$$p' $(BUILD)/checks/v41_gates/$$corner.log; \
	done

v41-gated-share: $(V41_BUILD)/final/mlw.v
	@mkdir -p $(GATED_SHARE_OUT)
	python3 checks/gated_share.py $< --min-gates $(V2_GATES) --min-share $(V2_GATED_SHARE) > $(GATED_SHARE_OUT)/release_4.1.txt 2>&1 \
	  || { tail -n 3 $(GATED_SHARE_OUT)/release_4.1.txt; exit 1; }
	@echo "release 4.1: $$(tail -n 3 $(GATED_SHARE_OUT)/release_4.1.txt | tr '\n' ' ')"

v41-power-classes: $(V41_BUILD)/final/mlw.v
	@echo "release 4.1 ($(V41_SIGNOFF_OUT))"
	python3 checks/power_classes.py $< $(V41_SIGNOFF_OUT)/power/instances.tsv

# clock latency, slew and the lane windows, one corner a session
clocks: $(BUILD)/final/clocks_ss.rpt $(BUILD)/final/clocks_ff.rpt

$(BUILD)/final/clocks_%.rpt: $(BUILD)/final/mlw.odb flow/clock_report.tcl
	REPORT_STAGE=final REPORT_CORNER=$* $(call run_layout,flow/clock_report.tcl,$(BUILD)/final/clock_report_$*.log)

# TX lane clock arrivals, cell by cell, on the tree's estimates and on the final layout's parasitics
# (LANE_SPEF, the sign-off run's SS extraction by default)
.PHONY: lane-delays
LANE_SPEF ?= build/signoff/mlw/parasitics/SS.spef
lane-delays: $(BUILD)/cts/lane_delays.rpt $(BUILD)/final/lane_delays.rpt

$(BUILD)/cts/lane_delays.rpt: $(BUILD)/cts/mlw.odb flow/lane_delays.tcl
	REPORT_STAGE=cts REPORT_FILE=$@ $(call run_layout,flow/lane_delays.tcl,$(BUILD)/cts/lane_delays.log)

$(BUILD)/final/lane_delays.rpt: $(BUILD)/final/mlw.odb $(LANE_SPEF) flow/lane_delays.tcl
	REPORT_STAGE=final REPORT_SPEF=$(LANE_SPEF) REPORT_FILE=$@ $(call run_layout,flow/lane_delays.tcl,$(BUILD)/final/lane_delays.log)

# the same report on the ECO's layout
.PHONY: eco-clocks
eco-clocks: $(ECO_FINAL)/clocks_ss.rpt $(ECO_FINAL)/clocks_ff.rpt

$(ECO_FINAL)/clocks_%.rpt: $(ECO_FINAL)/mlw.odb flow/clock_report.tcl
	REPORT_STAGE=eco_function REPORT_CORNER=$* $(call run_layout,flow/clock_report.tcl,$(ECO_FINAL)/clock_report_$*.log)

# hand-off views: abstract, a Liberty view for each mode and corner from that corner's sign-off
# extraction, the netlists, parasitics and constraints, and the constraints of a top that holds the view
.PHONY: handoff handoff-check handoff-tests handoff-previous lanes

# release 3.0 by default; RELEASE=4.1, 4.0, 2.1, 2.0, 1.1 (the ECO's layout) and 1.0 build the views of
# those releases, each in folders of their own
RELEASE ?= 3.0
HANDOFF_SAME_PINS := checks/handoff_same_pins.py
ifeq ($(RELEASE),4.0)
HANDOFF := $(V4_BUILD)/handoff
HANDOFF_FINAL ?= $(V4_BUILD)/final
HANDOFF_PARASITICS ?= $(V4_SIGNOFF_OUT)/parasitics
HANDOFF_SDC_FUNC := $(V3_SDC_FUNC)
HANDOFF_CHIP_SDC_FUNC := checks/handoff_chip_v3_func.sdc
HANDOFF_LANE_SETTINGS := FUNC_SDC=$(V3_SDC_FUNC) SKEW_LIMIT=70 RX_HALF_WINDOW=221
# release 4.0 has an outline of its own, so its abstract keeps release 3.0's ports on the same edges in
# the same order while the outline and the pin coordinates change
HANDOFF_PREVIOUS := $(V3_BUILD)/handoff/mlw.lef
HANDOFF_SAME_PINS := checks/handoff_same_pins.py --order
HANDOFF_PREVIOUS_CASES := tests/cases/handoff_previous_direction.sed $(sort $(wildcard tests/cases/handoff_order_*.sed))
else ifeq ($(RELEASE),4.1)
HANDOFF := $(V41_BUILD)/handoff
HANDOFF_FINAL ?= $(V41_BUILD)/final
HANDOFF_PARASITICS ?= $(V41_SIGNOFF_OUT)/parasitics
HANDOFF_SDC_FUNC := $(V3_SDC_FUNC)
HANDOFF_CHIP_SDC_FUNC := checks/handoff_chip_v3_func.sdc
HANDOFF_LANE_SETTINGS := FUNC_SDC=$(V3_SDC_FUNC) SKEW_LIMIT=70 RX_HALF_WINDOW=221
# release 4.1 takes release 4.0's place in the chip, so its abstract keeps release 4.0's outline and pins
HANDOFF_PREVIOUS := $(V4_BUILD)/handoff/mlw.lef
HANDOFF_PREVIOUS_CASES := tests/cases/handoff_previous_direction.sed $(sort $(wildcard tests/cases/handoff_v41_*.sed))
else ifeq ($(RELEASE),3.0)
HANDOFF := $(V3_BUILD)/handoff
HANDOFF_FINAL ?= $(V3_BUILD)/final
HANDOFF_PARASITICS ?= build/signoff/mlw_v3/parasitics
# the 1.2 GHz grade's functional constraints and core_clk skew bar
HANDOFF_SDC_FUNC := $(V3_SDC_FUNC)
HANDOFF_CHIP_SDC_FUNC := checks/handoff_chip_v3_func.sdc
HANDOFF_LANE_SETTINGS := FUNC_SDC=$(V3_SDC_FUNC) SKEW_LIMIT=70 RX_HALF_WINDOW=221
# release 3.0 takes release 2.1's place in the chip, so its abstract keeps release 2.1's pins
HANDOFF_PREVIOUS := $(V21_BUILD)/handoff/mlw.lef
HANDOFF_PREVIOUS_CASES := $(sort $(wildcard tests/cases/handoff_previous_*.sed))
else ifeq ($(RELEASE),2.1)
HANDOFF := $(V21_BUILD)/handoff
HANDOFF_FINAL ?= $(V21_FINAL)
HANDOFF_PARASITICS ?= build/signoff/mlw_v21/parasitics
else ifeq ($(RELEASE),2.0)
HANDOFF := $(V2_BUILD)/handoff
HANDOFF_FINAL ?= $(V2_BUILD)/final
HANDOFF_PARASITICS ?= build/signoff/mlw_v2/parasitics
else ifeq ($(RELEASE),1.0)
HANDOFF := $(BUILD)/handoff_1.0
HANDOFF_FINAL ?= $(BUILD)/final
HANDOFF_PARASITICS ?= build/signoff/mlw/parasitics
else ifeq ($(RELEASE),1.1)
HANDOFF := $(BUILD)/handoff
HANDOFF_FINAL ?= $(BUILD)/eco_function
HANDOFF_PARASITICS ?= build/signoff/mlw_eco/parasitics
else
$(error RELEASE is 1.0, 1.1, 2.0, 2.1, 3.0, 4.0 or 4.1)
endif
HANDOFF_SDC_FUNC ?= $(SDC_FUNC)
HANDOFF_CHIP_SDC_FUNC ?= checks/handoff_chip_func.sdc
HANDOFF_CHIP_SDC := $(HANDOFF_CHIP_SDC_FUNC) checks/handoff_chip_shift.sdc
HANDOFF_CHECK := $(HANDOFF)_check
# releases 4.0 and 4.1 keep their logs in their check folders
HANDOFF_WORK := $(if $(filter 4.0 4.1,$(RELEASE)),$(HANDOFF_CHECK)/work,$(HANDOFF)_work)
# the final stage and the sign-off extraction above; a copy elsewhere can stand in for either
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),mlw_$(mode)_$(corner)))
HANDOFF_ASYNC := core_rst_n fabric_rst_n phy_link_up
HANDOFF_FILES := $(addprefix $(HANDOFF)/,mlw.lef mlw.gds mlw.v mlw_pg.v \
  $(foreach view,$(HANDOFF_VIEWS),$(view).lib $(view)_arrival.tcl) \
  $(foreach corner,$(HANDOFF_CORNERS),mlw_$(corner).spef) \
  $(notdir $(HANDOFF_SDC_FUNC) $(SDC_SHIFT)) $(patsubst checks/handoff_%,mlw_%,$(HANDOFF_CHIP_SDC)))

handoff: $(HANDOFF_FILES) $(HANDOFF_WORK)/lef_check.log

$(HANDOFF)/mlw.lef $(HANDOFF)/mlw_pg.v &: $(HANDOFF_FINAL)/mlw.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_FINAL)/mlw.odb HANDOFF_LEF=$(HANDOFF)/mlw.lef HANDOFF_NETLIST=$(HANDOFF)/mlw_pg.v \
	  $(call run_layout,flow/handoff.tcl,$(HANDOFF_WORK)/lef.log) || { tail -n 5 $(HANDOFF_WORK)/lef.log; exit 1; }

# the abstract's outline and every pin's shapes and layers against the final DEF and GDS
$(HANDOFF_WORK)/lef_check.log: $(HANDOFF)/mlw.lef $(HANDOFF_FINAL)/mlw.def $(HANDOFF_FINAL)/mlw.gds checks/handoff_lef.py
	$(call run_check_script,checks/handoff_lef.py $(HANDOFF)/mlw.lef $(HANDOFF_FINAL)/mlw.def $(HANDOFF_FINAL)/mlw.gds $(STREAM_TECH),$@) \
	  || { tail -n 20 $@; exit 1; }
	@tail -n 1 $@

# the timing views leave out the board driver, which would otherwise be counted into every arc
$(HANDOFF_WORK)/mlw_func_views.sdc: $(HANDOFF_SDC_FUNC)
$(HANDOFF_WORK)/mlw_shift_views.sdc: $(SDC_SHIFT)
$(HANDOFF_WORK)/mlw_func_views.sdc $(HANDOFF_WORK)/mlw_shift_views.sdc:
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# one session a view, since with a second corner loaded the fast view gets the slow clock-to-output;
# arguments are mode and corner
handoff_view = HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_FINAL)/mlw.odb HANDOFF_SPEF=$(HANDOFF)/mlw_$(2).spef \
  SDC_FILE=$(HANDOFF_WORK)/mlw_$(1)_views.sdc HANDOFF_ASYNC='$(HANDOFF_ASYNC)' \
  HANDOFF_LIB=$(HANDOFF)/mlw_$(1)_$(2).lib HANDOFF_ARRIVAL=$(HANDOFF)/mlw_$(1)_$(2)_arrival.tcl \
  $(call run_layout,flow/handoff.tcl,$(HANDOFF_WORK)/lib_$(1)_$(2).log) || { tail -n 5 $(HANDOFF_WORK)/lib_$(1)_$(2).log; exit 1; }

$(HANDOFF)/mlw_func_%.lib $(HANDOFF)/mlw_func_%_arrival.tcl: $(HANDOFF_FINAL)/mlw.odb $(HANDOFF)/mlw_%.spef $(HANDOFF_WORK)/mlw_func_views.sdc flow/handoff.tcl
	$(call handoff_view,func,$*)

$(HANDOFF)/mlw_shift_%.lib $(HANDOFF)/mlw_shift_%_arrival.tcl: $(HANDOFF_FINAL)/mlw.odb $(HANDOFF)/mlw_%.spef $(HANDOFF_WORK)/mlw_shift_views.sdc flow/handoff.tcl
	$(call handoff_view,shift,$*)

$(HANDOFF)/mlw_%.spef: $(HANDOFF_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/,mlw.gds mlw.v): $(HANDOFF)/%: $(HANDOFF_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mlw_chip_%.sdc: checks/handoff_chip_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# views against flat timing: a top that brings the block's ports straight out, timed once with the
# final netlist and that corner's extraction and once with the view, under the same constraints
HANDOFF_CHECK_CORNERS := SS FF
# ps; the view's tables follow flat timing to about 1 ps, while the faults that a view can carry
# (the board driver counted into every arc, about 25 ps, or another corner's delays) are far larger.
# A view that meets where flat timing misses fails whatever the difference.
HANDOFF_TOLERANCE := 3
HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(HANDOFF_CHECK)/flat_$(mode)_$(corner).txt $(HANDOFF_CHECK)/view_$(mode)_$(corner).txt))

$(HANDOFF_CHECK)/mlw_top.v: $(HANDOFF_FINAL)/mlw.v checks/handoff_wrapper.py
	@mkdir -p $(@D)
	$(call run_check_script,checks/handoff_wrapper.py $< $@,$@.log) || { cat $@.log; exit 1; }

# arguments are mode, corner and the report; the stem of a report is MODE_CORNER
handoff_timing = CORNER=$(2) WRAPPER=$(HANDOFF_CHECK)/mlw_top.v ARRIVAL=$(HANDOFF)/mlw_$(1)_$(2)_arrival.tcl \
  TOP_SDC=$(filter %_$(1).sdc,$(HANDOFF_CHIP_SDC)) REPORT=$(3) $(call run_layout,checks/handoff_timing.tcl,$(3).log) \
  || { tail -n 5 $(3).log; exit 1; }
stem_mode = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF_CHECK)/mlw_top.v $(HANDOFF_FILES) checks/handoff_timing.tcl $(HANDOFF_CHIP_SDC)
	BLOCK=$(HANDOFF_FINAL)/mlw.v SPEF=$(HANDOFF)/mlw_$(call stem_corner,$*).spef \
	  $(call handoff_timing,$(call stem_mode,$*),$(call stem_corner,$*),$@)

$(HANDOFF_CHECK)/view_%.txt: $(HANDOFF_CHECK)/mlw_top.v $(HANDOFF_FILES) checks/handoff_timing.tcl $(HANDOFF_CHIP_SDC)
	VIEW=$(HANDOFF)/mlw_$*.lib $(call handoff_timing,$(call stem_mode,$*),$(call stem_corner,$*),$@)

# arguments are mode, table, and CORNER FLAT VIEW for each corner
handoff_compare = checks/handoff_compare.py --mode $(1) --tolerance $(HANDOFF_TOLERANCE) --flat-only '$(HANDOFF_ASYNC)' \
  --table $(2) $(3)
handoff_pairs = $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(corner) $(HANDOFF_CHECK)/flat_$(1)_$(corner).txt $(HANDOFF_CHECK)/view_$(1)_$(corner).txt)

handoff-check: $(HANDOFF_REPORTS) checks/handoff_compare.py
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call run_check_script,$(call handoff_compare,$(mode),$(HANDOFF_CHECK)/timing_$(mode).rst,$(call handoff_pairs,$(mode))),$(HANDOFF_CHECK)/timing_$(mode).log) \
	    || { grep -v '^PASS' $(HANDOFF_CHECK)/timing_$(mode).log | head -n 20; failed=1; }; \
	  tail -n 1 $(HANDOFF_CHECK)/timing_$(mode).log;) \
	test $$failed -eq 0

# every bad input must be caught: altered copies of the abstract, a view of the wrong corner, a
# lane that misses its window and, for releases 3.0 and 4.0, abstracts whose pins differ from those of
# the previous release
$(HANDOFF_CHECK)/wrong_corner.txt: $(HANDOFF_CHECK)/mlw_top.v $(HANDOFF_FILES) checks/handoff_timing.tcl $(HANDOFF_CHIP_SDC_FUNC)
	VIEW=$(HANDOFF)/mlw_func_FF.lib $(call handoff_timing,func,SS,$@)

handoff-tests: $(HANDOFF)/mlw.lef $(HANDOFF_FINAL)/mlw.def $(HANDOFF_FINAL)/mlw.gds $(HANDOFF_CHECK)/flat_func_SS.txt \
  $(HANDOFF_CHECK)/wrong_corner.txt checks/handoff_lef.py checks/handoff_compare.py checks/handoff_lanes.py \
  $(if $(HANDOFF_PREVIOUS),$(HANDOFF_PREVIOUS) checks/handoff_same_pins.py)
	@failed=0; \
	for case in tests/cases/handoff_lef_*.sed; do \
	  altered=$(HANDOFF_CHECK)/$$(basename $$case .sed).lef; \
	  sed -f $$case $(HANDOFF)/mlw.lef > $$altered; \
	  if cmp -s $$altered $(HANDOFF)/mlw.lef; then \
	    echo "FAIL $$case alters nothing"; failed=1; \
	  elif $(call run_check_script,checks/handoff_lef.py $$altered $(HANDOFF_FINAL)/mlw.def $(HANDOFF_FINAL)/mlw.gds $(STREAM_TECH),$$altered.log); then \
	    echo "FAIL $$case passed the abstract check"; failed=1; \
	  else \
	    echo "PASS $$case caught: $$(head -n 1 $$altered.log)"; \
	  fi; \
	done; \
	if $(call run_check_script,$(call handoff_compare,func,$(HANDOFF_CHECK)/wrong_corner.rst,SS $(HANDOFF_CHECK)/flat_func_SS.txt $(HANDOFF_CHECK)/wrong_corner.txt),$(HANDOFF_CHECK)/wrong_corner.log); then \
	  echo "FAIL the FF view passed at SS"; failed=1; \
	else \
	  echo "PASS the FF view at SS caught: $$(tail -n 1 $(HANDOFF_CHECK)/wrong_corner.log)"; \
	fi; \
	if $(call run_check_script,checks/handoff_lanes.py tests/cases/handoff_lanes_miss.log $(HANDOFF_CHECK)/lanes_miss.rst,$(HANDOFF_CHECK)/lanes_miss.log); then \
	  echo "FAIL tests/cases/handoff_lanes_miss.log passed the lane table"; failed=1; \
	else \
	  echo "PASS tests/cases/handoff_lanes_miss.log caught: $$(tail -n 1 $(HANDOFF_CHECK)/lanes_miss.log)"; \
	fi; \
	for case in $(HANDOFF_PREVIOUS_CASES); do \
	  altered=$(HANDOFF_CHECK)/$$(basename $$case .sed).lef; \
	  sed -f $$case $(HANDOFF)/mlw.lef > $$altered; \
	  if cmp -s $$altered $(HANDOFF)/mlw.lef; then \
	    echo "FAIL $$case alters nothing"; failed=1; \
	  elif $(call run_check_script,$(HANDOFF_SAME_PINS) $$altered $(HANDOFF_PREVIOUS),$$altered.log); then \
	    echo "FAIL $$case passed the comparison with the previous release"; failed=1; \
	  else \
	    echo "PASS $$case caught: $$(head -n 1 $$altered.log)"; \
	  fi; \
	done; \
	$(HANDOFF_MORE_TESTS)test $$failed -eq 0

# the abstract's outline, pins and supply pins against those of the release that it replaces in the
# chip; obstructions follow each layout's own routing and are left out
handoff-previous: $(if $(HANDOFF_PREVIOUS),$(HANDOFF)/mlw.lef $(HANDOFF_PREVIOUS) checks/handoff_same_pins.py)
	@test -n "$(HANDOFF_PREVIOUS)" || { echo "FAIL no previous abstract is named for release $(RELEASE)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@$(call run_check_script,$(HANDOFF_SAME_PINS) $(HANDOFF)/mlw.lef $(HANDOFF_PREVIOUS),$(HANDOFF_WORK)/previous_pins.log); \
	  status=$$?; cat $(HANDOFF_WORK)/previous_pins.log; exit $$status

# the previous release's abstract, written from its final layout by its own hand-off rule
ifeq ($(RELEASE),3.0)
$(HANDOFF_PREVIOUS): $(V21_FINAL)/mlw.odb flow/handoff.tcl
	$(MAKE) --no-print-directory RELEASE=2.1 $@
endif
ifeq ($(RELEASE),4.1)
$(HANDOFF_PREVIOUS): $(V4_BUILD)/final/mlw.odb flow/handoff.tcl
	$(MAKE) --no-print-directory RELEASE=4.0 $@
endif

# the per-lane table from the extracted final layout at SS and FF, from the lane lines of
# checks/targets.tcl; its exit status also counts figures that are not the lanes', so only those
# lines are judged, and a session that stops early leaves them out
lanes: $(HANDOFF_FINAL)/mlw.def $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef checks/targets.tcl checks/handoff_lanes.py
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(HANDOFF_LANE_SETTINGS) DEF=$(HANDOFF_FINAL)/mlw.def CORNER=ss MODE=func SPEF=$(HANDOFF_PARASITICS)/SS.spef \
	  $(call run_layout,checks/targets.tcl,$(HANDOFF_WORK)/lanes_ss.log) || true
	$(HANDOFF_LANE_SETTINGS) DEF=$(HANDOFF_FINAL)/mlw.def CORNER=ff MODE=func SPEF=$(HANDOFF_PARASITICS)/FF.spef \
	  $(call run_layout,checks/targets.tcl,$(HANDOFF_WORK)/lanes_ff.log) || true
	@$(HANDOFF_LANE_SETTINGS) $(call run_check_script,checks/handoff_lanes.py $(HANDOFF_WORK)/lanes_ss.log $(HANDOFF_WORK)/lanes_ff.log $(HANDOFF)/mlw_lanes.rst,$(HANDOFF_WORK)/lanes.log); \
	  status=$$?; cat $(HANDOFF_WORK)/lanes.log; exit $$status

# releases 4.0 and 4.1 also hand off their lane table and its supply pins with the feed points and static drop
# of the sign-off run, and every view that reads the sign-off extraction first finds that the run
# extracted the final layout that is there now, since the layout can be rebuilt after the run
ifneq ($(filter 4.0 4.1,$(RELEASE)),)
HANDOFF_SIGNOFF := $(if $(filter 4.1,$(RELEASE)),signoff/mlw_v41.toml,signoff/mlw_v4.toml)
HANDOFF_SIGNOFF_OUT := $(patsubst %/,%,$(dir $(HANDOFF_PARASITICS)))
HANDOFF_SIGNOFF_DEF := $(if $(filter 4.1,$(RELEASE)),$(V41_BUILD),$(V4_BUILD))/final/mlw.def
HANDOFF_EXTRACTION := $(HANDOFF_CHECK)/extraction.log
# V; the sign-off run's static drop is taken at the typical corner
HANDOFF_SUPPLY := 0.7

handoff: $(HANDOFF)/mlw_lanes.rst $(HANDOFF)/mlw_power.rst
lanes: $(HANDOFF_EXTRACTION)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mlw_$(corner).spef): $(HANDOFF_EXTRACTION)

$(HANDOFF_EXTRACTION): $(HANDOFF_FINAL)/mlw.def $(HANDOFF_SIGNOFF_OUT)/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef) checks/handoff_extraction.py
	@mkdir -p $(@D)
	$(call run_check_script,checks/handoff_extraction.py $(HANDOFF_SIGNOFF_OUT)/report.json $(HANDOFF_SIGNOFF_DEF) $(HANDOFF_FINAL)/mlw.def,$@) \
	  || { cat $@; exit 1; }
	@tail -n 1 $@

$(HANDOFF)/mlw_lanes.rst: $(HANDOFF_FINAL)/mlw.def $(HANDOFF_EXTRACTION) checks/targets.tcl checks/handoff_lanes.py
	$(MAKE) --no-print-directory RELEASE=$(RELEASE) lanes

handoff_power = checks/handoff_power.py --supply $(HANDOFF_SUPPLY) $(1) $(2) $(HANDOFF_SIGNOFF_OUT) $(3)

$(HANDOFF)/mlw_power.rst: $(HANDOFF)/mlw.lef $(HANDOFF_SIGNOFF) $(HANDOFF_EXTRACTION) checks/handoff_power.py
	@mkdir -p $(HANDOFF_WORK)
	$(call run_check_script,$(call handoff_power,$(HANDOFF)/mlw.lef,$(HANDOFF_SIGNOFF),$@),$(HANDOFF_WORK)/power.log) \
	  || { cat $(HANDOFF_WORK)/power.log; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/power.log

# feed points of a wrong sign-off configuration, and a layout that differs from the extracted one
HANDOFF_POWER_CASES := $(sort $(wildcard tests/cases/handoff_power_*.sed))
HANDOFF_EXTRACTION_CASES := $(sort $(wildcard tests/cases/handoff_extraction_*.sed))
handoff-tests: $(HANDOFF)/mlw_power.rst $(HANDOFF_POWER_CASES) $(HANDOFF_EXTRACTION_CASES) checks/handoff_extraction.py

HANDOFF_MORE_TESTS = for case in $(HANDOFF_POWER_CASES); do \
	  altered=$(HANDOFF_CHECK)/$$(basename $$case .sed).toml; \
	  sed -f $$case $(HANDOFF_SIGNOFF) > $$altered; \
	  if cmp -s $$altered $(HANDOFF_SIGNOFF); then \
	    echo "FAIL $$case alters nothing"; failed=1; \
	  elif $(call run_check_script,$(call handoff_power,$(HANDOFF)/mlw.lef,$$altered,$$altered.rst),$$altered.log); then \
	    echo "FAIL $$case passed the power view"; failed=1; \
	  else \
	    echo "PASS $$case caught: $$(head -n 1 $$altered.log)"; \
	  fi; \
	done; \
	for case in $(HANDOFF_EXTRACTION_CASES); do \
	  altered=$(HANDOFF_CHECK)/$$(basename $$case .sed).def; \
	  sed -f $$case $(HANDOFF_FINAL)/mlw.def > $$altered; \
	  if cmp -s $$altered $(HANDOFF_FINAL)/mlw.def; then \
	    echo "FAIL $$case alters nothing"; failed=1; \
	  elif $(call run_check_script,checks/handoff_extraction.py $(HANDOFF_SIGNOFF_OUT)/report.json $(HANDOFF_SIGNOFF_DEF) $$altered,$$altered.log); then \
	    echo "FAIL $$case passed the extraction check"; failed=1; \
	  else \
	    echo "PASS $$case caught: $$(head -n 1 $$altered.log)"; \
	  fi; \
	  rm -f $$altered; \
	done;

# release 3.0's abstract is released and is not written again here
ifeq ($(RELEASE),4.0)
$(HANDOFF_PREVIOUS):
	@echo "FAIL $@ is missing; make handoff RELEASE=3.0 writes it"; exit 1
endif
endif

# the ECO's netlist proved against the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_FINAL)/mlw.odb $(BUILD)/eco_synth/mlw.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL)/mlw.v EQUIV_RTL='$(ECO_RTL)' \
	  EQUIV_STAGES=$(BUILD)/eco_synth/stages EQUIV_NEEDS=$(ECO_FINAL)/mlw.odb EQUIV_DIR=$(BUILD)/eco_equiv

# whole sign-off: release 1.0, the ECO on it and release 2.0, each to GDS, the sign-off command on
# each, then the project's own checks on each result; every step runs, and the target fails if any
# of them failed
SIGNOFF_OUT ?= build/signoff/mlw
SIGNOFF_ARGS ?=
SIGNOFF_SPEF := $(addprefix $(SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)
ECO_SIGNOFF_OUT ?= build/signoff/mlw_eco
ECO_SIGNOFF_SPEF := $(addprefix $(ECO_SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)
V2_SIGNOFF_OUT ?= build/signoff/mlw_v2
V2_SIGNOFF_SPEF := $(addprefix $(V2_SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)
V21_SIGNOFF_OUT ?= build/signoff/mlw_v21
V21_SIGNOFF_SPEF := $(addprefix $(V21_SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)
# the ECO's registers: the count copy, the peak and the read marker
V21_ECO_REGISTERS := 17
V3_SIGNOFF_OUT ?= build/signoff/mlw_v3
V3_SIGNOFF_SPEF := $(addprefix $(V3_SIGNOFF_OUT)/parasitics/,SS.spef TT.spef FF.spef)
# the grade's core_clk skew bar, ps
V3_SKEW_LIMIT := 70

# the steps of each release; SIGNOFF_RELEASES picks the releases whose steps run, all by default
SIGNOFF_STEPS_1.0 := "signoff run signoff/mlw.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)" \
  "checks/reset_x.sh rtl" \
  "checks/reset_x.sh $(BUILD)/final/mlw.v" \
  "checks/scan_chains.sh $(BUILD)/final/mlw.v $(BUILD)/checks/scan" \
  "env TARGETS_WORK=$(BUILD)/checks/targets checks/targets.sh $(BUILD)/final/mlw.def $(SIGNOFF_SPEF)" \
  "$(MAKE) --no-print-directory report-order" \
  "$(MAKE) --no-print-directory report-order-refute"
SIGNOFF_STEPS_1.1 := "signoff run signoff/mlw_eco.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)" \
  "env RTL_DIR=$(ECO_SRC)/rtl checks/reset_x.sh rtl" \
  "checks/reset_x.sh $(ECO_FINAL)/mlw.v" \
  "checks/scan_chains.sh $(ECO_FINAL)/mlw.v $(BUILD)/checks/eco_scan" \
  "env TARGETS_WORK=$(BUILD)/checks/eco_targets checks/targets.sh $(ECO_FINAL)/mlw.def $(ECO_SIGNOFF_SPEF)" \
  "$(MAKE) --no-print-directory eco-equiv" \
  "$(MAKE) --no-print-directory eco-unit" \
  "$(MAKE) --no-print-directory formal-drop"
SIGNOFF_STEPS_2.0 := "signoff run signoff/mlw_v2.toml $(SIGNOFF_ARGS) --out $(V2_SIGNOFF_OUT)" \
  "env RTL_DIR=$(V2_SRC)/rtl checks/reset_x.sh rtl" \
  "checks/reset_x.sh $(V2_BUILD)/final/mlw.v" \
  "checks/scan_chains.sh $(V2_BUILD)/final/mlw.v $(BUILD)/checks/v2_scan" \
  "env TARGETS_WORK=$(BUILD)/checks/v2_targets checks/targets.sh $(V2_BUILD)/final/mlw.def $(V2_SIGNOFF_SPEF)" \
  "$(MAKE) --no-print-directory v2-equiv EQUIV_NETLIST=$(V2_BUILD)/final/mlw.v EQUIV_NEEDS=$(V2_BUILD)/final/mlw.odb" \
  "$(MAKE) --no-print-directory v2-lockstep" \
  "$(MAKE) --no-print-directory v2-refute"
SIGNOFF_STEPS_2.1 := "signoff run signoff/mlw_v21.toml $(SIGNOFF_ARGS) --out $(V21_SIGNOFF_OUT)" \
  "env RTL_DIR=$(V21_SRC)/rtl checks/reset_x.sh rtl" \
  "checks/reset_x.sh $(V21_FINAL)/mlw.v" \
  "env ECO_REGISTERS=$(V21_ECO_REGISTERS) checks/scan_chains.sh $(V21_FINAL)/mlw.v $(BUILD)/checks/v21_scan" \
  "env TARGETS_WORK=$(BUILD)/checks/v21_targets checks/targets.sh $(V21_FINAL)/mlw.def $(V21_SIGNOFF_SPEF)" \
  "$(MAKE) --no-print-directory v21-equiv" \
  "$(MAKE) --no-print-directory v21-unit" \
  "$(MAKE) --no-print-directory formal-peak" \
  "$(MAKE) --no-print-directory v21-lockstep"
SIGNOFF_STEPS_3.0 := "signoff run signoff/mlw_v3.toml $(SIGNOFF_ARGS) --out $(V3_SIGNOFF_OUT)" \
  "env RTL_DIR=$(V3_SRC)/rtl checks/reset_x.sh rtl" \
  "checks/reset_x.sh $(V3_BUILD)/final/mlw.v" \
  "checks/scan_chains.sh $(V3_BUILD)/final/mlw.v $(BUILD)/checks/v3_scan" \
  "env TARGETS_WORK=$(BUILD)/checks/v3_targets FUNC_SDC=$(V3_SDC_FUNC) SKEW_LIMIT=$(V3_SKEW_LIMIT) checks/targets.sh $(V3_BUILD)/final/mlw.def $(V3_SIGNOFF_SPEF)" \
  "$(MAKE) --no-print-directory v3-equiv EQUIV_NETLIST=$(V3_BUILD)/final/mlw.v EQUIV_NEEDS=$(V3_BUILD)/final/mlw.odb" \
  "$(MAKE) --no-print-directory v3-equiv-refute" \
  "$(MAKE) --no-print-directory v3-unit" \
  "$(MAKE) --no-print-directory formal-peak-v3" \
  "$(MAKE) --no-print-directory formal-drop-v3" \
  "$(MAKE) --no-print-directory v3-order" \
  "$(MAKE) --no-print-directory v3-round-trip" \
  "$(MAKE) --no-print-directory v3-gate-timing" \
  "$(MAKE) --no-print-directory handoff-previous" \
  "$(MAKE) --no-print-directory gated-share" \
  "$(MAKE) --no-print-directory power-classes"
SIGNOFF_STEPS_4.0 := "signoff run signoff/mlw_v4.toml $(SIGNOFF_ARGS) --out $(V4_SIGNOFF_OUT)" \
  "env RTL_DIR=$(V4_SRC)/rtl checks/reset_x.sh rtl" \
  "checks/reset_x.sh $(V4_BUILD)/final/mlw.v" \
  "checks/scan_chains.sh $(V4_BUILD)/final/mlw.v $(BUILD)/checks/v4_scan" \
  "env TARGETS_WORK=$(BUILD)/checks/v4_targets FUNC_SDC=$(V3_SDC_FUNC) SKEW_LIMIT=$(V3_SKEW_LIMIT) checks/targets.sh $(V4_BUILD)/final/mlw.def $(V4_SIGNOFF_SPEF)" \
  "$(MAKE) --no-print-directory v4-equiv EQUIV_NETLIST=$(V4_BUILD)/final/mlw.v EQUIV_NEEDS=$(V4_BUILD)/final/mlw.odb" \
  "$(MAKE) --no-print-directory v4-equiv-refute" \
  "$(MAKE) --no-print-directory v4-tests" \
  "$(MAKE) --no-print-directory v4-tests-refute" \
  "$(MAKE) --no-print-directory v4-order" \
  "$(MAKE) --no-print-directory v4-gate-timing" \
  "$(MAKE) --no-print-directory v4-gated-share" \
  "$(MAKE) --no-print-directory v4-power-classes"
SIGNOFF_STEPS_4.1 := "signoff run signoff/mlw_v41.toml $(SIGNOFF_ARGS) --out $(V41_SIGNOFF_OUT)" \
  "env RTL_DIR=$(V41_SRC)/rtl checks/reset_x.sh rtl" \
  "checks/reset_x.sh $(V41_BUILD)/final/mlw.v" \
  "checks/scan_chains.sh $(V41_BUILD)/final/mlw.v $(BUILD)/checks/v41_scan" \
  "env TARGETS_WORK=$(BUILD)/checks/v41_targets FUNC_SDC=$(V3_SDC_FUNC) SKEW_LIMIT=$(V3_SKEW_LIMIT) checks/targets.sh $(V41_BUILD)/final/mlw.def $(V41_SIGNOFF_SPEF)" \
  "$(MAKE) --no-print-directory v41-equiv EQUIV_NETLIST=$(V41_BUILD)/final/mlw.v EQUIV_NEEDS=$(V41_BUILD)/final/mlw.odb" \
  "$(MAKE) --no-print-directory v41-equiv-refute" \
  "$(MAKE) --no-print-directory v41-tests" \
  "$(MAKE) --no-print-directory v41-tests-refute" \
  "$(MAKE) --no-print-directory v41-v4-tests" \
  "$(MAKE) --no-print-directory v41-gate-timing" \
  "$(MAKE) --no-print-directory v41-gated-share" \
  "$(MAKE) --no-print-directory v41-power-classes"
SIGNOFF_RELEASES ?= 1.0 1.1 2.0 2.1 3.0 4.0 4.1
SIGNOFF_STEPS := $(foreach release,$(SIGNOFF_RELEASES),$(SIGNOFF_STEPS_$(release)))

.PHONY: signoff
signoff: $(BUILD)/final/mlw.gds $(ECO_FINAL)/mlw.gds v2 v21 v3 v4 v41
	@failed=0; total=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  total=$$((total + 1)); \
	  if $$step; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result $$step"; \
	done; \
	echo "make signoff: $$failed of $$total steps failed"; \
	test $$failed -eq 0

# every layout file and source that a sign-off run of make signoff reads is built by its
# prerequisites, judged from make's dry run of the whole target with every file out of date; each
# refutation drops one release's layout from the prerequisites (release 2.1's is the start of release
# 3.0's frozen check)
SIGNOFF_INPUTS := $(BUILD)/checks/signoff_inputs
SIGNOFF_INPUTS_CASES := $(sort $(wildcard tests/cases/signoff_inputs_*.sed))

.PHONY: signoff-inputs signoff-inputs-refute
signoff-inputs:
	@mkdir -p $(SIGNOFF_INPUTS)
	$(MAKE) -f $(SIGNOFF_INPUTS_MAKEFILE) -n -B --debug=b signoff > $(SIGNOFF_INPUTS)/dry_run.txt 2>&1
	python3 checks/signoff_inputs.py $(SIGNOFF_INPUTS)/dry_run.txt > $(SIGNOFF_INPUTS)/report.txt 2>&1; \
	  status=$$?; grep -v '^PASS' $(SIGNOFF_INPUTS)/report.txt; exit $$status

SIGNOFF_INPUTS_MAKEFILE ?= Makefile

signoff-inputs-refute: $(SIGNOFF_INPUTS_CASES)
	@mkdir -p $(SIGNOFF_INPUTS)
	@test -n "$(SIGNOFF_INPUTS_CASES)" || { echo "FAIL no case in tests/cases/signoff_inputs_*.sed"; exit 1; }
	@failed=0; \
	for case in $(SIGNOFF_INPUTS_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case Makefile > $(SIGNOFF_INPUTS)/$$name.mk; \
	  if cmp -s Makefile $(SIGNOFF_INPUTS)/$$name.mk; then echo "FAIL $$case alters nothing"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory signoff-inputs SIGNOFF_INPUTS_MAKEFILE=$(SIGNOFF_INPUTS)/$$name.mk \
	    SIGNOFF_INPUTS=$(SIGNOFF_INPUTS)/$$name > $(SIGNOFF_INPUTS)/$$name.log 2>&1; then \
	    echo "FAIL $$case passed the check"; failed=1; \
	  elif grep -q '^FAIL .*no prerequisite of make signoff builds' $(SIGNOFF_INPUTS)/$$name/report.txt; then \
	    echo "PASS $$case caught: $$(grep -m1 '^FAIL' $(SIGNOFF_INPUTS)/$$name/report.txt)"; \
	  else echo "FAIL $$case failed with no missing file named"; tail -n 3 $(SIGNOFF_INPUTS)/$$name.log; failed=1; fi; \
	done; \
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

# DROP_COUNT against the specification on the patched register core, and wrong copies that must fail
formal-drop: $(ECO_RTL)
	$(MAKE) -C formal drop BUILD=$(abspath build/formal) ECO_SRC=$(abspath $(ECO_SRC))

formal-drop-refute: $(ECO_RTL)
	$(MAKE) -C formal drop-refute BUILD=$(abspath build/formal) ECO_SRC=$(abspath $(ECO_SRC))

clean:
	rm -rf $(BUILD)

# continuous integration
CI_OUT ?= build/ci
CI_CORES ?= 8
# release 4.1, the release in progress, gets the whole set; the released ones keep lock, design and
# bench, 1.1 its unit bench and proof and 2.0 its lockstep checks, to stay near the 20-minute aim;
# the report order runs on every release, and the sign-off inputs check reads make signoff's dry
# run; make signoff runs the rest of each release's checks
CI_STEPS := ci-function ci-eco-function ci-eco-checks ci-v2-function v2-lockstep v2-refute ci-v21-function \
  ci-v3-function ci-v4-function ci-v41-function v41-tests v41-tests-refute ci-v41-flow v41-equiv v41-equiv-refute \
  ci-v41-early v41-check signoff-inputs signoff-inputs-refute report-order report-order-refute

include tools/equiv.mk
include checks/exceptions.mk
include checks/report_order.mk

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
	signoff run signoff/mlw.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_OUT)/function

# release 1.1's function on the patched copy
ci-eco-function: $(ECO_SRC)/applied
	signoff run signoff/mlw_eco.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_OUT)/eco_function

# the count in the cycle of a clearing write, and its saturation proof with the copies that must fail it
ci-eco-checks: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory eco-unit formal-drop formal-drop-refute

ci-flow:
	$(MAKE) --no-print-directory synth floorplan place

ci-early: $(BUILD)/place/mlw.odb
	signoff run signoff/mlw.toml -j $(CI_CORES) --early $(BUILD)/place/mlw.def --out $(CI_OUT)/early

# release 2.0: function on its patched copy, its flow through placement, the placed netlist's proof
# against its RTL, the early sign-off of the placed design and the floorplan and scan check
ci-v2-function: $(V2_SRC)/applied
	signoff run signoff/mlw_v2.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_OUT)/v2_function

ci-v2-flow: $(V2_SRC)/applied
	$(V2_MAKE) synth floorplan place

ci-v2-early: $(V2_SRC)/applied
	$(V2_MAKE) $(V2_BUILD)/place/mlw.odb
	signoff run signoff/mlw_v2.toml -j $(CI_CORES) --early $(V2_BUILD)/place/mlw.def --out $(CI_OUT)/v2_early

# release 3.0: lock, design and bench in CI; its register core's unit bench and proofs, the
# transfer-order comparison with release 2.1, its flow through placement and the early sign-off stay
# as targets of their own
ci-v3-function: $(V3_SRC)/applied
	signoff run signoff/mlw_v3.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_OUT)/v3_function

ci-v3-checks: $(V3_SRC)/applied
	$(MAKE) --no-print-directory v3-unit formal-peak-v3 formal-peak-v3-refute formal-drop-v3 v3-order

ci-v3-flow: $(V3_SRC)/applied
	$(V3_MAKE) synth floorplan place

ci-v3-early: $(V3_SRC)/applied
	$(V3_MAKE) $(V3_BUILD)/place/mlw.odb
	signoff run signoff/mlw_v3.toml -j $(CI_CORES) --early $(V3_BUILD)/place/mlw.def --out $(CI_OUT)/v3_early

# release 4.0: lock, design and bench
ci-v4-function: $(V4_SRC)/applied
	signoff run signoff/mlw_v4.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_OUT)/v4_function

# release 4.1, in progress: function, coverage and mutants on its patched copy, its added runs and
# their refutation on release 4.0's RTL, its flow through placement, the placed netlist's proof and
# its refutation, the early sign-off of the placed design and the floorplan and scan check
ci-v41-function: $(V41_SRC)/applied
	signoff run signoff/mlw_v41.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/v41_function

ci-v41-flow: $(V41_SRC)/applied
	$(V41_MAKE) synth floorplan place

ci-v41-early: $(V41_SRC)/applied
	$(V41_MAKE) $(V41_BUILD)/place/mlw.odb
	signoff run signoff/mlw_v41.toml -j $(CI_CORES) --early $(V41_BUILD)/place/mlw.def --out $(CI_OUT)/v41_early
