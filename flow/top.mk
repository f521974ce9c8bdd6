TOP_THREADS ?= 6
TOP_BUILD = build/top
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_FINAL = $(TOP_BUILD)/final
TOP_FLAT = $(TOP_BUILD)/flat
TOP_KEYS = $(TOP_BUILD)/keys
TOP_RTL = rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC = $(wildcard constraints/khdr_top/*.sdc)
TOP_SETUP = flow/khdr_top/settings.tcl flow/khdr_top/load.tcl $(TOP_SDC) $(PART_VIEWS) $(LAYOUT_HOOKS)
SYNTHESIZE_TOP ?= $(firstword $(SYNTHESIZE)) tools/synth_top.tcl

.PHONY: top-synth top-flow top-groute top-route top-signoff flat-timing

top-synth: $(TOP_SYNTH)/khdr_top.v
top-flow: $(TOP_BUILD)/8_resize.odb $(TOP_BUILD)/placed.png
top-groute: $(TOP_BUILD)/11_groute.odb
top-route: $(TOP_FINAL)/khdr_top.def $(TOP_FINAL)/khdr_top.gds

# keys as in the partition's flow, kept in the top's own build folder
$(TOP_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define run_top_stage
@mkdir -p $(TOP_BUILD)
$(LAYOUT) $(TOP_THREADS) flow/khdr_top/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/$(1).log; false; }
endef

# partitions as blocks, from the partition's final views
$(TOP_KEYS)/synth.key: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(PART_FINAL)/khdr_part.lef $(PART_FINAL)/khdr_part_ss.lib
$(TOP_SYNTH)/khdr_top.v: $(TOP_KEYS)/synth.key
	@mkdir -p $(TOP_SYNTH)
	$(SYNTHESIZE_TOP) khdr_top constraints/khdr_top/func.sdc $(TOP_SYNTH) $(TOP_THREADS) khdr_part $(PART_FINAL)/khdr_part.lef $(PART_FINAL)/khdr_part_ss.lib $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; false; }

$(TOP_KEYS)/floorplan.key: $(TOP_SYNTH)/khdr_top.v flow/khdr_top/floorplan.tcl $(TOP_SETUP)
$(TOP_BUILD)/1_floorplan.odb: $(TOP_KEYS)/floorplan.key
	$(call run_top_stage,floorplan)

$(TOP_KEYS)/pins.key: $(TOP_BUILD)/1_floorplan.odb flow/khdr_top/pins.tcl $(TOP_SETUP)
$(TOP_BUILD)/2_pins.odb: $(TOP_KEYS)/pins.key
	$(call run_top_stage,pins)

$(TOP_KEYS)/taps.key: $(TOP_BUILD)/2_pins.odb flow/khdr_top/taps.tcl $(TOP_SETUP)
$(TOP_BUILD)/3_taps.odb: $(TOP_KEYS)/taps.key
	$(call run_top_stage,taps)

$(TOP_KEYS)/grid.key: $(TOP_BUILD)/3_taps.odb flow/khdr_top/grid.tcl flow/khdr_top/rc.tcl $(TOP_SETUP)
$(TOP_BUILD)/4_grid.odb: $(TOP_KEYS)/grid.key
	$(call run_top_stage,grid)

$(TOP_KEYS)/scan_swap.key: $(TOP_BUILD)/4_grid.odb flow/khdr_top/scan_swap.tcl $(TOP_SETUP)
$(TOP_BUILD)/5_scan_swap.odb: $(TOP_KEYS)/scan_swap.key
	$(call run_top_stage,scan_swap)

$(TOP_KEYS)/place.key: $(TOP_BUILD)/5_scan_swap.odb flow/khdr_top/place.tcl flow/khdr_top/rc.tcl $(TOP_SETUP)
$(TOP_BUILD)/6_place.odb: $(TOP_KEYS)/place.key
	$(call run_top_stage,place)

$(TOP_KEYS)/scan_stitch.key: $(TOP_BUILD)/6_place.odb flow/khdr_top/scan_stitch.tcl $(TOP_SETUP)
$(TOP_BUILD)/7_scan_stitch.odb: $(TOP_KEYS)/scan_stitch.key
	$(call run_top_stage,scan_stitch)

$(TOP_KEYS)/resize.key: $(TOP_BUILD)/7_scan_stitch.odb flow/khdr_top/resize.tcl flow/khdr_top/rc.tcl scripts/spares.tcl $(TOP_SETUP)
$(TOP_BUILD)/8_resize.odb $(TOP_BUILD)/8_resize.def &: $(TOP_KEYS)/resize.key
	$(call run_top_stage,resize)

# mean clock arrival at the partition's registers, from its final netlist and parasitics
$(TOP_KEYS)/insertion.key: $(PART_FINAL)/khdr_part.v $(PART_FINAL)/khdr_part.spef flow/khdr_top/insertion.tcl $(PART_SDC) \
  flow/khdr_top/settings.tcl
$(TOP_BUILD)/partition_insertion.tcl: $(TOP_KEYS)/insertion.key
	$(call run_top_stage,insertion)

$(TOP_KEYS)/cts.key: $(TOP_BUILD)/8_resize.odb $(TOP_BUILD)/partition_insertion.tcl flow/khdr_top/cts.tcl flow/khdr_top/rc.tcl $(TOP_SETUP)
$(TOP_BUILD)/9_cts.odb: $(TOP_KEYS)/cts.key
	$(call run_top_stage,cts)

$(TOP_KEYS)/repair.key: $(TOP_BUILD)/9_cts.odb flow/khdr_top/repair.tcl flow/khdr_top/rc.tcl flow/khdr_top/hold_offset.tcl $(TOP_SETUP)
$(TOP_BUILD)/10_repair.odb: $(TOP_KEYS)/repair.key
	$(call run_top_stage,repair)

$(TOP_KEYS)/groute.key: $(TOP_BUILD)/10_repair.odb flow/khdr_top/groute.tcl flow/khdr_top/rc.tcl flow/khdr_top/hold_offset.tcl $(TOP_SETUP)
$(TOP_BUILD)/11_groute.odb: $(TOP_KEYS)/groute.key
	$(call run_top_stage,groute)

$(TOP_KEYS)/droute.key: $(TOP_BUILD)/11_groute.odb flow/khdr_top/droute.tcl flow/khdr_top/rc.tcl flow/khdr_top/hold_offset.tcl $(TOP_SETUP)
$(TOP_BUILD)/12_droute.odb: $(TOP_KEYS)/droute.key
	$(call run_top_stage,droute)

$(TOP_KEYS)/fill.key: $(TOP_BUILD)/12_droute.odb flow/khdr_top/fill.tcl $(TOP_SETUP)
$(TOP_BUILD)/13_fill.odb: $(TOP_KEYS)/fill.key
	$(call run_top_stage,fill)

$(TOP_KEYS)/final.key: $(TOP_BUILD)/13_fill.odb flow/khdr_top/final.tcl flow/khdr_top/rc.tcl $(TOP_SETUP)
$(TOP_FINAL)/khdr_top.odb $(TOP_FINAL)/khdr_top.def $(TOP_FINAL)/khdr_top.v $(TOP_FINAL)/khdr_top.spef &: $(TOP_KEYS)/final.key
	$(call run_top_stage,final)

# kit cells and the partition are kept as instances of their own drawings
$(TOP_KEYS)/gds.key: $(TOP_FINAL)/khdr_top.def $(PART_FINAL)/khdr_part.gds flow/khdr_top/gds.py
$(TOP_FINAL)/khdr_top.gds: $(TOP_KEYS)/gds.key
	klayout -zz -r flow/khdr_top/gds.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; false; }

top-signoff: top-route
	signoff run signoff/khdr_top.toml --out build/signoff/top_full -j $(TOP_THREADS)

# both levels' final netlists and parasitics, one corner and mode a session; a change in metal names its own layouts
FLAT_TOP_FINAL = $(TOP_FINAL)
FLAT_PART_FINAL = $(PART_FINAL)
FLAT_INPUTS = $(FLAT_TOP_FINAL)/khdr_top.v $(FLAT_TOP_FINAL)/khdr_top.spef $(FLAT_PART_FINAL)/khdr_part.v \
  $(FLAT_PART_FINAL)/khdr_part.spef scripts/flat_timing.tcl flow/khdr_top/settings.tcl $(TOP_SDC)
FLAT_RUNS = ss_func ff_func ss_shift ff_shift

$(TOP_FLAT)/%.rpt: $(FLAT_INPUTS)
	@mkdir -p $(TOP_FLAT)
	FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	  FLAT_OUT=$(TOP_FLAT) FLAT_TOP=$(FLAT_TOP_FINAL) FLAT_PART=$(FLAT_PART_FINAL) $(LAYOUT) $(TOP_THREADS) scripts/flat_timing.tcl > $(TOP_FLAT)/$*.log 2>&1 || { tail -20 $(TOP_FLAT)/$*.log; false; }

flat-timing: $(addprefix $(TOP_FLAT)/,$(addsuffix .rpt,$(FLAT_RUNS)))
	@cat $^

# the router draws no pictures, so the open one draws from the DEF
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/8_resize.def flow/khdr_top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/khdr_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; false; }
