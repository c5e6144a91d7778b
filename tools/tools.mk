# tool command lines; the rest of the flow names only these variables

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# synthesis: gatesyn reads tools/synth.tcl and the exported settings
SYNTH_TOOL = gatesyn
run_synthesis = SYNTH_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1

# layout: laypnr runs the flow's OpenROAD scripts; arguments are script and log
LAYOUT_TOOL = laypnr
run_layout = $(LAYOUT_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1

# pictures: OpenROAD draws the DEF offscreen
PICTURE_TOOL = openroad
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit $(1) > $(2) 2>&1
