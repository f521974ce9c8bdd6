include tools/tools.mk

FLOW_THREADS ?= 6
PART_BUILD = build/part
PART_SYNTH = build/synth/khdr_part
PART_RTL = rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv rtl/khdr_top.sv,$(sort $(wildcard rtl/*.sv)))
PART_SDC = $(wildcard constraints/khdr_part/*.sdc)
PART_SETUP = flow/khdr_part/settings.tcl flow/khdr_part/load.tcl $(PART_SDC) $(LAYOUT_HOOKS)

PART_FINAL = $(PART_BUILD)/final
KEYS = $(PART_BUILD)/keys
PART_VIEWS = $(PART_FINAL)/khdr_part.lef $(PART_FINAL)/khdr_part_ss.lib $(PART_FINAL)/khdr_part_tt.lib $(PART_FINAL)/khdr_part_ff.lib

.PHONY: part-synth part-flow part-route part-abstract part-signoff part-picture ci-flow FORCE
.DELETE_ON_ERROR:

part-synth: $(PART_SYNTH)/khdr_part.v
part-flow: $(PART_BUILD)/9_resize.odb
part-route: $(PART_FINAL)/khdr_part.def $(PART_FINAL)/khdr_part.gds
part-abstract: $(PART_VIEWS)

# a stage's key holds the checksums of its inputs and changes only with their contents, so that new dates alone redo no stage
$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a stage runs the router on its script and keeps its log, whose end is shown on failure
define run_stage
@mkdir -p $(PART_BUILD)
$(LAYOUT) $(FLOW_THREADS) flow/khdr_part/$(1).tcl > $(PART_BUILD)/$(1).log 2>&1 || { tail -20 $(PART_BUILD)/$(1).log; false; }
endef

$(KEYS)/synth.key: $(PART_RTL) $(PART_SDC) tools/synth.tcl
$(PART_SYNTH)/khdr_part.v: $(KEYS)/synth.key
	@mkdir -p $(PART_SYNTH)
	$(SYNTHESIZE) khdr_part constraints/khdr_part/func.sdc $(PART_SYNTH) $(FLOW_THREADS) $(PART_RTL) > $(PART_SYNTH)/synth.log 2>&1 || { tail -20 $(PART_SYNTH)/synth.log; false; }

$(KEYS)/floorplan.key: $(PART_SYNTH)/khdr_part.v flow/khdr_part/floorplan.tcl $(PART_SETUP)
$(PART_BUILD)/1_floorplan.odb: $(KEYS)/floorplan.key
	$(call run_stage,floorplan)

$(KEYS)/macros.key: $(PART_BUILD)/1_floorplan.odb flow/khdr_part/macros.tcl $(PART_SETUP)
$(PART_BUILD)/2_macros.odb: $(KEYS)/macros.key
	$(call run_stage,macros)

$(KEYS)/pins.key: $(PART_BUILD)/2_macros.odb flow/khdr_part/pins.tcl $(PART_SETUP)
$(PART_BUILD)/3_pins.odb: $(KEYS)/pins.key
	$(call run_stage,pins)

$(KEYS)/taps.key: $(PART_BUILD)/3_pins.odb flow/khdr_part/taps.tcl $(PART_SETUP)
$(PART_BUILD)/4_taps.odb: $(KEYS)/taps.key
	$(call run_stage,taps)

$(KEYS)/grid.key: $(PART_BUILD)/4_taps.odb flow/khdr_part/grid.tcl $(PART_SETUP)
$(PART_BUILD)/5_grid.odb: $(KEYS)/grid.key
	$(call run_stage,grid)

$(KEYS)/scan_swap.key: $(PART_BUILD)/5_grid.odb flow/khdr_part/scan_swap.tcl $(PART_SETUP)
$(PART_BUILD)/6_scan_swap.odb: $(KEYS)/scan_swap.key
	$(call run_stage,scan_swap)

$(KEYS)/place.key: $(PART_BUILD)/6_scan_swap.odb flow/khdr_part/place.tcl $(PART_SETUP)
$(PART_BUILD)/7_place.odb: $(KEYS)/place.key
	$(call run_stage,place)

$(KEYS)/scan_stitch.key: $(PART_BUILD)/7_place.odb flow/khdr_part/scan_stitch.tcl $(PART_SETUP)
$(PART_BUILD)/8_scan_stitch.odb: $(KEYS)/scan_stitch.key
	$(call run_stage,scan_stitch)

$(KEYS)/resize.key: $(PART_BUILD)/8_scan_stitch.odb flow/khdr_part/resize.tcl scripts/spares.tcl $(PART_SETUP)
$(PART_BUILD)/9_resize.odb: $(KEYS)/resize.key
	$(call run_stage,resize)

$(KEYS)/cts.key: $(PART_BUILD)/9_resize.odb flow/khdr_part/cts.tcl $(PART_SETUP)
$(PART_BUILD)/10_cts.odb: $(KEYS)/cts.key
	$(call run_stage,cts)

$(KEYS)/repair.key: $(PART_BUILD)/10_cts.odb flow/khdr_part/repair.tcl $(PART_SETUP)
$(PART_BUILD)/11_repair.odb: $(KEYS)/repair.key
	$(call run_stage,repair)

$(KEYS)/groute.key: $(PART_BUILD)/11_repair.odb flow/khdr_part/groute.tcl $(PART_SETUP)
$(PART_BUILD)/12_groute.odb: $(KEYS)/groute.key
	$(call run_stage,groute)

$(KEYS)/droute.key: $(PART_BUILD)/12_groute.odb flow/khdr_part/droute.tcl $(PART_SETUP)
$(PART_BUILD)/13_droute.odb: $(KEYS)/droute.key
	$(call run_stage,droute)

$(KEYS)/fill.key: $(PART_BUILD)/13_droute.odb flow/khdr_part/fill.tcl $(PART_SETUP)
$(PART_BUILD)/14_fill.odb: $(KEYS)/fill.key
	$(call run_stage,fill)

$(KEYS)/final.key: $(PART_BUILD)/14_fill.odb flow/khdr_part/final.tcl $(PART_SETUP)
$(PART_FINAL)/khdr_part.odb $(PART_FINAL)/khdr_part.def $(PART_FINAL)/khdr_part.spef &: $(KEYS)/final.key
	$(call run_stage,final)

# the layout's cells are kept as instances of the kit's own drawings
$(KEYS)/gds.key: $(PART_FINAL)/khdr_part.def flow/khdr_part/gds.py
$(PART_FINAL)/khdr_part.gds: $(KEYS)/gds.key
	klayout -zz -r flow/khdr_part/gds.py > $(PART_BUILD)/gds.log 2>&1 || { tail -20 $(PART_BUILD)/gds.log; false; }

# each corner's view in a session of its own; the slow one also writes the LEF
$(KEYS)/abstract.key: $(PART_FINAL)/khdr_part.odb $(PART_FINAL)/khdr_part.spef flow/khdr_part/abstract.tcl $(PART_SETUP)

define run_part_abstract
ABSTRACT_CORNER=$(1) $(LAYOUT) $(FLOW_THREADS) flow/khdr_part/abstract.tcl > $(PART_BUILD)/abstract_$(1).log 2>&1 || { tail -20 $(PART_BUILD)/abstract_$(1).log; false; }
endef

$(PART_FINAL)/khdr_part.lef $(PART_FINAL)/khdr_part_ss.lib &: $(KEYS)/abstract.key
	$(call run_part_abstract,ss)

$(PART_FINAL)/khdr_part_%.lib: $(KEYS)/abstract.key
	$(call run_part_abstract,$*)

part-signoff: part-route
	signoff run signoff/khdr_part.toml -j $(FLOW_THREADS)

$(KEYS)/checks.key: $(PART_BUILD)/9_resize.odb flow/khdr_part/checks.tcl $(PART_SETUP)
$(PART_BUILD)/checks.ok: $(KEYS)/checks.key
	$(call run_stage,checks)
	touch $@

$(KEYS)/check_floorplan.key: $(PART_BUILD)/9_resize.odb scripts/check_floorplan.tcl
$(PART_BUILD)/floorplan.ok: $(KEYS)/check_floorplan.key
	$(LAYOUT) 1 scripts/check_floorplan.tcl > $(PART_BUILD)/check_floorplan.log 2>&1 || { tail -20 $(PART_BUILD)/check_floorplan.log; false; }
	touch $@

$(KEYS)/equiv_netlist.key: $(PART_BUILD)/9_resize.odb flow/khdr_part/equiv_netlist.tcl $(PART_SETUP)
$(PART_BUILD)/9_resize.equiv.v: $(KEYS)/equiv_netlist.key
	$(call run_stage,equiv_netlist)

$(KEYS)/equiv.key: $(PART_BUILD)/9_resize.equiv.v $(PART_RTL) tools/prove_equal.sh
$(PART_BUILD)/equiv.ok: $(KEYS)/equiv.key
	$(PROVE_EQUAL) khdr_part $(PART_BUILD)/9_resize.equiv.v $(PART_SYNTH)/stages $(PART_BUILD)/equiv $(FLOW_THREADS) $(PART_RTL) > $(PART_BUILD)/equiv.log 2>&1 || { tail -20 $(PART_BUILD)/equiv.log; false; }
	touch $@

# the picture comes from OpenROAD's viewer, off screen
part-picture: $(PART_BUILD)/9_resize.odb flow/khdr_part/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/khdr_part/picture.tcl > $(PART_BUILD)/picture.log 2>&1 || { tail -20 $(PART_BUILD)/picture.log; false; }

# the spare cells' clusters and their reach to the registers, on the placed partition; the reach is the settings' own
PART_SPARE_REACH = $(shell sed -n 's/^set spare_reach //p' flow/khdr_part/settings.tcl)
$(KEYS)/spares.key: $(PART_BUILD)/9_resize.odb scripts/spare_report.tcl flow/khdr_part/settings.tcl
$(PART_BUILD)/spares.ok: $(KEYS)/spares.key
	SPARE_DATABASE=$(PART_BUILD)/9_resize.odb SPARE_REACH=$(PART_SPARE_REACH) $(LAYOUT) 1 scripts/spare_report.tcl \
	  > $(PART_BUILD)/spares.log 2>&1 || { tail -20 $(PART_BUILD)/spares.log; false; }
	touch $@

ci-flow: $(PART_BUILD)/checks.ok $(PART_BUILD)/floorplan.ok $(PART_BUILD)/equiv.ok $(PART_BUILD)/spares.ok
