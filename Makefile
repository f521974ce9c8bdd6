SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
-include tb/tb.mk
-include model/model.mk
include tests/tests.mk

SIGNOFF_OUT = build/signoff

.PHONY: help check lint check-design check-early clean signoff readme-picture report-cells report-hold-causes

help:
	@echo "make check        tests run on every landing (the README's test command)"
	@echo "make bench        testbench runs on the RTL"
	@echo "make model        count protocol model checks (outside CI)"
	@echo "make signoff      both levels to GDS, their sign-off runs, flat timing and the project's own checks"
	@echo "make part-flow    partition from RTL to global placement"
	@echo "make top-flow     top level from RTL to global placement, partitions as abstracts"
	@echo "make report-cells the routed top's cells by class"
	@echo "make check-spares the spare cells' clusters of both routed levels and their reach to the registers"
	@echo "make report-hold-causes what asks for the hold delay on each input line"
	@echo "make handoff      hand-off views, standalone SDC and manifest in build/handoff (HANDOFF_RUN=name)"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Isim --top-module khdr_top \
	  rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(wildcard sim/*.sv)

# sign-off's own checks on the sources, each run in a folder of its own; coverage from the RTL freeze on
check-design:
	signoff run signoff/khdr_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/top_function -j $(FLOW_THREADS)
	signoff run signoff/khdr_part.toml --only lock,design --out $(SIGNOFF_OUT)/part_design -j $(FLOW_THREADS)

# the placement stage writes its DEF beside its database
$(PART_BUILD)/9_resize.def: $(PART_BUILD)/9_resize.odb ;

# constraints and taps of each level before routing: the partition on its placed layout, the top on its netlist
check-early: $(PART_BUILD)/9_resize.def $(PART_VIEWS) $(TOP_SYNTH)/khdr_top.v
	signoff run signoff/khdr_part.toml --early $(PART_BUILD)/9_resize.def --out $(SIGNOFF_OUT)/part_early -j $(FLOW_THREADS)
	signoff run signoff/khdr_top.toml --early $(TOP_SYNTH)/khdr_top.v --out $(SIGNOFF_OUT)/top_early -j $(FLOW_THREADS)

# the README's picture of the routed top and the integration notes' picture of the routed partition, from their final DEFs,
# and both levels' spare clusters
readme-picture: $(TOP_FINAL)/khdr_top.def $(PART_FINAL)/khdr_part.def
	QT_QPA_PLATFORM=offscreen PICTURE=doc/figures/top_routed.png PICTURE_RESOLUTION=0.75 PICTURE_DEF=$(TOP_FINAL)/khdr_top.def \
	  openroad -no_init -no_splash -exit flow/khdr_top/picture.tcl > $(TOP_BUILD)/readme_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE=doc/figures/part_routed.png PICTURE_RESOLUTION=0.2 PICTURE_DEF=$(PART_FINAL)/khdr_part.def \
	  openroad -no_init -no_splash -exit flow/khdr_part/picture.tcl > $(PART_BUILD)/readme_picture.log 2>&1
	python3 scripts/spare_picture.py $(TOP_FINAL)/khdr_top.def doc/figures/top_spares.png 1300 $(PART_FINAL)/khdr_part.lef
	python3 scripts/spare_picture.py $(PART_FINAL)/khdr_part.def doc/figures/part_spares.png 600 \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_64x28.lef)

# every level from the checkout to GDS, the sign-off runs of both, flat timing and the project's own checks on the
# routed databases; -k reports every miss
signoff:
	$(MAKE) -k part-signoff top-route top-signoff flat-timing check-latency check-xstate check-resets check-internal \
	  prove-mutants check-scan check-spares check-vt-share check-idle-power

check: check-design ci-flow check-early check-latency check-xstate check-resets check-internal prove-mutants
	@echo "check: sign-off function checks, partition flow, proof and early checks passed"

# the routed top's cells by class: taps, clock tree, port buffers, repeaters, hold buffers, scan and logic
report-cells: $(TOP_FINAL)/khdr_top.def
	CELLS_DATABASE=$(TOP_FINAL)/khdr_top.odb $(LAYOUT) 1 scripts/cell_classes.tcl > $(TOP_BUILD)/cells.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/cells.log; false; }
	@sed -n '/^class/,$$p' $(TOP_BUILD)/cells.log

# what asks for the hold delay on each input line at FF, for the routed partition alone and the routed top
report-hold-causes: $(TOP_FINAL)/khdr_top.def $(PART_FINAL)/khdr_part.def $(PART_VIEWS)
	HOLD_DESIGN=khdr_part HOLD_DATABASE=$(PART_FINAL)/khdr_part.odb HOLD_SPEF=$(PART_FINAL)/khdr_part.spef \
	  $(LAYOUT) $(CHECK_THREADS) scripts/hold_causes.tcl > $(PART_BUILD)/hold_causes.log 2>&1 \
	  || { tail -5 $(PART_BUILD)/hold_causes.log; false; }
	HOLD_DESIGN=khdr_top HOLD_DATABASE=$(TOP_FINAL)/khdr_top.odb HOLD_SPEF=$(TOP_FINAL)/khdr_top.spef \
	  HOLD_VIEW=$(PART_FINAL)/khdr_part_ff.lib $(LAYOUT) $(CHECK_THREADS) scripts/hold_causes.tcl > $(TOP_BUILD)/hold_causes.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/hold_causes.log; false; }
	@grep -A 40 '^group ' $(PART_BUILD)/hold_causes.log $(TOP_BUILD)/hold_causes.log

clean:
	rm -rf build/*
