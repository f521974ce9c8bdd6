TOP_THREADS ?= 4
TOP_BUILD = build/top
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_ABSTRACT = $(TOP_BUILD)/abstract
TOP_RTL = rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC = $(wildcard constraints/khdr_top/*.sdc)
TOP_VIEWS = $(TOP_ABSTRACT)/khdr_part.lef $(TOP_ABSTRACT)/khdr_part_ss.lib $(TOP_ABSTRACT)/khdr_part_tt.lib $(TOP_ABSTRACT)/khdr_part_ff.lib
TOP_SETUP = flow/khdr_top/settings.tcl flow/khdr_top/load.tcl $(TOP_SDC) $(TOP_VIEWS)
SYNTHESIZE_TOP ?= $(firstword $(SYNTHESIZE)) tools/synth_top.tcl

# newest partition stage, by number
PART_STAGE ?= $(lastword $(shell ls build/part/*.odb 2>/dev/null | sort -t/ -k3 -n))

.PHONY: top-abstract top-synth top-flow top-groute

top-abstract: $(TOP_VIEWS)
top-synth: $(TOP_SYNTH)/khdr_top.v
top-flow: $(TOP_BUILD)/8_resize.odb $(TOP_BUILD)/placed.png
top-groute: $(TOP_BUILD)/9_groute.odb

define run_top_stage
@mkdir -p $(TOP_BUILD)
$(LAYOUT) $(TOP_THREADS) flow/khdr_top/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/$(1).log; false; }
endef

# each corner's view in a session of its own; the slow one also writes the LEF
ABSTRACT_INPUTS = $(PART_STAGE) flow/khdr_top/abstract.tcl flow/khdr_top/settings.tcl $(wildcard constraints/khdr_part/*.sdc)

define run_abstract
@test -n "$(PART_STAGE)" || { echo "no partition database in build/part"; false; }
@mkdir -p $(TOP_ABSTRACT)
PART_STAGE=$(PART_STAGE) ABSTRACT_CORNER=$(1) $(LAYOUT) $(TOP_THREADS) flow/khdr_top/abstract.tcl > $(TOP_ABSTRACT)/$(1).log 2>&1 || { tail -20 $(TOP_ABSTRACT)/$(1).log; false; }
endef

$(TOP_ABSTRACT)/khdr_part.lef $(TOP_ABSTRACT)/khdr_part_ss.lib &: $(ABSTRACT_INPUTS)
	$(call run_abstract,ss)

$(TOP_ABSTRACT)/khdr_part_%.lib: $(ABSTRACT_INPUTS)
	$(call run_abstract,$*)

$(TOP_SYNTH)/khdr_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_ABSTRACT)/khdr_part.lef $(TOP_ABSTRACT)/khdr_part_ss.lib
	@mkdir -p $(TOP_SYNTH)
	$(SYNTHESIZE_TOP) khdr_top constraints/khdr_top/func.sdc $(TOP_SYNTH) $(TOP_THREADS) khdr_part $(TOP_ABSTRACT)/khdr_part.lef $(TOP_ABSTRACT)/khdr_part_ss.lib $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; false; }

$(TOP_BUILD)/1_floorplan.odb: $(TOP_SYNTH)/khdr_top.v flow/khdr_top/floorplan.tcl $(TOP_SETUP)
	$(call run_top_stage,floorplan)

$(TOP_BUILD)/2_pins.odb: $(TOP_BUILD)/1_floorplan.odb flow/khdr_top/pins.tcl
	$(call run_top_stage,pins)

$(TOP_BUILD)/3_taps.odb: $(TOP_BUILD)/2_pins.odb flow/khdr_top/taps.tcl
	$(call run_top_stage,taps)

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/3_taps.odb flow/khdr_top/grid.tcl flow/khdr_top/rc.tcl
	$(call run_top_stage,grid)

$(TOP_BUILD)/5_scan_swap.odb: $(TOP_BUILD)/4_grid.odb flow/khdr_top/scan_swap.tcl
	$(call run_top_stage,scan_swap)

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/5_scan_swap.odb flow/khdr_top/place.tcl
	$(call run_top_stage,place)

$(TOP_BUILD)/7_scan_stitch.odb: $(TOP_BUILD)/6_place.odb flow/khdr_top/scan_stitch.tcl
	$(call run_top_stage,scan_stitch)

$(TOP_BUILD)/8_resize.odb: $(TOP_BUILD)/7_scan_stitch.odb flow/khdr_top/resize.tcl
	$(call run_top_stage,resize)

$(TOP_BUILD)/9_groute.odb: $(TOP_BUILD)/8_resize.odb flow/khdr_top/groute.tcl
	$(call run_top_stage,groute)

# the router draws no pictures, so the open one draws from the DEF
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/8_resize.odb flow/khdr_top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/khdr_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; false; }
