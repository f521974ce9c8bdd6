include tools/tools.mk

FLOW_THREADS ?= 8
PART_BUILD = build/part
PART_SYNTH = build/synth/khdr_part
PART_RTL = rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv rtl/khdr_top.sv,$(sort $(wildcard rtl/*.sv)))
PART_SDC = $(wildcard constraints/khdr_part/*.sdc)
PART_SETUP = flow/khdr_part/settings.tcl flow/khdr_part/load.tcl $(PART_SDC)

.PHONY: part-synth part-flow part-picture ci-flow

part-synth: $(PART_SYNTH)/khdr_part.v
part-flow: $(PART_BUILD)/9_resize.odb

# a stage runs the router on its script and keeps its log, whose end is shown on failure
define run_stage
@mkdir -p $(PART_BUILD)
$(LAYOUT) $(FLOW_THREADS) flow/khdr_part/$(1).tcl > $(PART_BUILD)/$(1).log 2>&1 || { tail -20 $(PART_BUILD)/$(1).log; false; }
endef

$(PART_SYNTH)/khdr_part.v: $(PART_RTL) $(PART_SDC) tools/synth.tcl
	@mkdir -p $(PART_SYNTH)
	$(SYNTHESIZE) khdr_part constraints/khdr_part/func.sdc $(PART_SYNTH) $(FLOW_THREADS) $(PART_RTL) > $(PART_SYNTH)/synth.log 2>&1 || { tail -20 $(PART_SYNTH)/synth.log; false; }

$(PART_BUILD)/1_floorplan.odb: $(PART_SYNTH)/khdr_part.v flow/khdr_part/floorplan.tcl $(PART_SETUP)
	$(call run_stage,floorplan)

$(PART_BUILD)/2_macros.odb: $(PART_BUILD)/1_floorplan.odb flow/khdr_part/macros.tcl
	$(call run_stage,macros)

$(PART_BUILD)/3_pins.odb: $(PART_BUILD)/2_macros.odb flow/khdr_part/pins.tcl
	$(call run_stage,pins)

$(PART_BUILD)/4_taps.odb: $(PART_BUILD)/3_pins.odb flow/khdr_part/taps.tcl
	$(call run_stage,taps)

$(PART_BUILD)/5_grid.odb: $(PART_BUILD)/4_taps.odb flow/khdr_part/grid.tcl
	$(call run_stage,grid)

$(PART_BUILD)/6_scan_swap.odb: $(PART_BUILD)/5_grid.odb flow/khdr_part/scan_swap.tcl
	$(call run_stage,scan_swap)

$(PART_BUILD)/7_place.odb: $(PART_BUILD)/6_scan_swap.odb flow/khdr_part/place.tcl
	$(call run_stage,place)

$(PART_BUILD)/8_scan_stitch.odb: $(PART_BUILD)/7_place.odb flow/khdr_part/scan_stitch.tcl
	$(call run_stage,scan_stitch)

$(PART_BUILD)/9_resize.odb: $(PART_BUILD)/8_scan_stitch.odb flow/khdr_part/resize.tcl
	$(call run_stage,resize)

$(PART_BUILD)/checks.ok: $(PART_BUILD)/9_resize.odb flow/khdr_part/checks.tcl
	$(call run_stage,checks)
	touch $@

$(PART_BUILD)/floorplan.ok: $(PART_BUILD)/9_resize.odb scripts/check_floorplan.tcl
	$(LAYOUT) 1 scripts/check_floorplan.tcl > $(PART_BUILD)/check_floorplan.log 2>&1 || { tail -20 $(PART_BUILD)/check_floorplan.log; false; }
	touch $@

$(PART_BUILD)/9_resize.equiv.v: $(PART_BUILD)/9_resize.odb flow/khdr_part/equiv_netlist.tcl
	$(call run_stage,equiv_netlist)

$(PART_BUILD)/equiv.ok: $(PART_BUILD)/9_resize.equiv.v $(PART_RTL) tools/prove_equal.sh
	$(PROVE_EQUAL) khdr_part $< $(PART_SYNTH)/stages $(PART_BUILD)/equiv $(FLOW_THREADS) $(PART_RTL) > $(PART_BUILD)/equiv.log 2>&1 || { tail -20 $(PART_BUILD)/equiv.log; false; }
	touch $@

# the picture comes from OpenROAD's viewer, off screen
part-picture: $(PART_BUILD)/9_resize.odb flow/khdr_part/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/khdr_part/picture.tcl > $(PART_BUILD)/picture.log 2>&1 || { tail -20 $(PART_BUILD)/picture.log; false; }

ci-flow: $(PART_BUILD)/checks.ok $(PART_BUILD)/floorplan.ok $(PART_BUILD)/equiv.ok
