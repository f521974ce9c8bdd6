# Release 1.3.1: a change in metal on release 1.3's routed databases. The RTL and testbench changes are patches in
# eco/, applied to a copy in the build folder; the base's flow above stays as it is.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_KEYS = $(ECO)/keys
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL = $(ECO_SRC)/rtl/khdr_pkg.sv $(filter-out $(ECO_SRC)/rtl/khdr_pkg.sv,$(addprefix $(ECO_SRC)/,$(TOP_RTL)))
ECO_PART_RTL = $(ECO_SRC)/rtl/khdr_pkg.sv $(filter-out $(ECO_SRC)/rtl/khdr_pkg.sv,$(addprefix $(ECO_SRC)/,$(PART_RTL)))
ECO_TB = $(ECO_SRC)/tb/khdr_model_pkg.sv $(ECO_SRC)/tb/khdr_tb.sv

.PHONY: eco-src eco-bench

$(ECO_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patched copies of the RTL and of the testbench
eco-src: $(ECO_SRC)/rtl.patched $(ECO_SRC)/tb.patched

$(ECO_KEYS)/rtl.key: eco/rtl.patch $(TOP_RTL)
$(ECO_SRC)/rtl.patched: $(ECO_KEYS)/rtl.key
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	touch $@

$(ECO_KEYS)/tb.key: eco/tb.patch tb/khdr_model_pkg.sv tb/khdr_tb.sv
$(ECO_SRC)/tb.patched: $(ECO_KEYS)/tb.key
	rm -rf $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	touch $@

$(ECO_RTL): $(ECO_SRC)/rtl.patched ;
$(ECO_TB): $(ECO_SRC)/tb.patched ;

# the testbench's runs on the patched copy
eco-bench: eco-src
	$(MAKE) bench TB_BUILD=$(ECO)/tb TB_RTL="$(ECO_RTL) $(sort $(wildcard sim/*.sv))" TB_FILES="$(ECO_TB)"

# the patched RTL's netlists, by the base's synthesis scripts; the top's reads the changed partition's views
ECO_PART_SYNTH = $(ECO)/synth/khdr_part
ECO_TOP_SYNTH = $(ECO)/synth/khdr_top

$(ECO_KEYS)/part_synth.key: $(ECO_PART_RTL) $(PART_SDC) tools/synth.tcl
$(ECO_PART_SYNTH)/khdr_part.v: $(ECO_KEYS)/part_synth.key
	@mkdir -p $(@D)
	$(SYNTHESIZE) khdr_part constraints/khdr_part/func.sdc $(@D) $(FLOW_THREADS) $(ECO_PART_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }

# The change at each level: the edit on the base's final database, the scratch routing of the touched nets, the
# splice into the patched DEF, and the final database, netlist and parasitics. The new wiring keeps to M2 to M5,
# where the touched nets of the base already run.
ECO_PART = $(ECO)/part
ECO_TOP = $(ECO)/top
ECO_PART_FINAL = $(ECO_PART)/final
ECO_TOP_FINAL = $(ECO_TOP)/final
ECO_LAYERS = M2-M5
ECO_PART_VIEWS = $(ECO_PART_FINAL)/khdr_part.lef $(ECO_PART_FINAL)/khdr_part_ss.lib $(ECO_PART_FINAL)/khdr_part_tt.lib \
  $(ECO_PART_FINAL)/khdr_part_ff.lib
ECO_PART_MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_64x28.lef)
ECO_SCRIPTS = flow/eco/eco.tcl

.PHONY: eco-part eco-top eco-part-views

eco-part: $(ECO_PART_FINAL)/khdr_part.def $(ECO_PART_FINAL)/khdr_part.gds $(ECO_PART_VIEWS)
eco-top: $(ECO_TOP_FINAL)/khdr_top.def $(ECO_TOP_FINAL)/khdr_top.gds

# a stage of the change runs the router on its script in the level's folder and keeps its log
define run_eco
@mkdir -p $(2)
$(4) ECO_OUT=$(2) $(LAYOUT) $(3) flow/eco/$(1).tcl > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; false; }
endef

$(ECO_KEYS)/part_edit.key: $(PART_FINAL)/khdr_part.odb flow/eco/khdr_part_edit.tcl $(ECO_SCRIPTS)
$(ECO_PART)/patched.def $(ECO_PART)/touched.txt &: $(ECO_KEYS)/part_edit.key
	$(call run_eco,khdr_part_edit,$(ECO_PART),1)

$(ECO_KEYS)/part_route.key: $(ECO_PART)/patched.def $(ECO_PART)/touched.txt flow/eco/route.tcl
$(ECO_PART)/routed.def: $(ECO_KEYS)/part_route.key
	$(call run_eco,route,$(ECO_PART),$(FLOW_THREADS),ECO_LAYERS=$(ECO_LAYERS) ECO_MACRO_LEFS="$(ECO_PART_MACRO_LEFS)")

$(ECO_KEYS)/part_splice.key: $(ECO_PART)/routed.def $(ECO_PART)/patched.def $(PART_FINAL)/khdr_part.def flow/eco/splice.py
$(ECO_PART)/spliced.def: $(ECO_KEYS)/part_splice.key
	python3 flow/eco/splice.py $(ECO_PART)/patched.def $(ECO_PART)/routed.def $(ECO_PART)/touched.txt \
	  $(PART_FINAL)/khdr_part.def $@ $(ECO_PART)/wires.tsv

$(ECO_KEYS)/part_final.key: $(ECO_PART)/spliced.def flow/eco/final.tcl $(PART_SETUP)
$(ECO_PART_FINAL)/khdr_part.odb $(ECO_PART_FINAL)/khdr_part.def $(ECO_PART_FINAL)/khdr_part.v $(ECO_PART_FINAL)/khdr_part.spef &: \
  $(ECO_KEYS)/part_final.key
	$(call run_eco,final,$(ECO_PART),$(FLOW_THREADS),ECO_LEVEL=khdr_part)

$(ECO_KEYS)/part_gds.key: $(ECO_PART_FINAL)/khdr_part.def flow/khdr_part/gds.py
$(ECO_PART_FINAL)/khdr_part.gds: $(ECO_KEYS)/part_gds.key
	GDS_FOLDER=$(ECO_PART_FINAL) klayout -zz -r flow/khdr_part/gds.py > $(ECO_PART)/gds.log 2>&1 || { tail -20 $(ECO_PART)/gds.log; false; }

# the changed partition's views, each corner in a session of its own
$(ECO_KEYS)/part_abstract.key: $(ECO_PART_FINAL)/khdr_part.odb $(ECO_PART_FINAL)/khdr_part.spef flow/khdr_part/abstract.tcl $(PART_SETUP)

define run_eco_abstract
ABSTRACT_FOLDER=$(ECO_PART_FINAL) ABSTRACT_CORNER=$(1) $(LAYOUT) $(FLOW_THREADS) flow/khdr_part/abstract.tcl \
  > $(ECO_PART)/abstract_$(1).log 2>&1 || { tail -20 $(ECO_PART)/abstract_$(1).log; false; }
endef

$(ECO_PART_FINAL)/khdr_part.lef $(ECO_PART_FINAL)/khdr_part_ss.lib &: $(ECO_KEYS)/part_abstract.key
	$(call run_eco_abstract,ss)

$(ECO_PART_FINAL)/khdr_part_%.lib: $(ECO_KEYS)/part_abstract.key
	$(call run_eco_abstract,$*)

# the top's change reads the changed partition's views
$(ECO_KEYS)/top_edit.key: $(TOP_FINAL)/khdr_top.odb flow/eco/khdr_top_edit.tcl $(ECO_SCRIPTS)
$(ECO_TOP)/patched.def $(ECO_TOP)/touched.txt &: $(ECO_KEYS)/top_edit.key
	$(call run_eco,khdr_top_edit,$(ECO_TOP),1)

$(ECO_KEYS)/top_route.key: $(ECO_TOP)/patched.def $(ECO_TOP)/touched.txt flow/eco/route.tcl $(ECO_PART_FINAL)/khdr_part.lef
$(ECO_TOP)/routed.def: $(ECO_KEYS)/top_route.key
	$(call run_eco,route,$(ECO_TOP),$(TOP_THREADS),ECO_LAYERS=$(ECO_LAYERS) ECO_MACRO_LEFS="$(ECO_PART_FINAL)/khdr_part.lef")

$(ECO_KEYS)/top_splice.key: $(ECO_TOP)/routed.def $(ECO_TOP)/patched.def $(TOP_FINAL)/khdr_top.def flow/eco/splice.py
$(ECO_TOP)/spliced.def: $(ECO_KEYS)/top_splice.key
	python3 flow/eco/splice.py $(ECO_TOP)/patched.def $(ECO_TOP)/routed.def $(ECO_TOP)/touched.txt \
	  $(TOP_FINAL)/khdr_top.def $@ $(ECO_TOP)/wires.tsv

$(ECO_KEYS)/top_final.key: $(ECO_TOP)/spliced.def flow/eco/final.tcl flow/khdr_top/rc.tcl $(TOP_SETUP) $(ECO_PART_VIEWS)
$(ECO_TOP_FINAL)/khdr_top.odb $(ECO_TOP_FINAL)/khdr_top.def $(ECO_TOP_FINAL)/khdr_top.v $(ECO_TOP_FINAL)/khdr_top.spef &: \
  $(ECO_KEYS)/top_final.key
	$(call run_eco,final,$(ECO_TOP),$(TOP_THREADS),ECO_LEVEL=khdr_top ECO_PART_VIEWS=$(ECO_PART_FINAL))

$(ECO_KEYS)/top_gds.key: $(ECO_TOP_FINAL)/khdr_top.def $(ECO_PART_FINAL)/khdr_part.gds flow/khdr_top/gds.py
$(ECO_TOP_FINAL)/khdr_top.gds: $(ECO_KEYS)/top_gds.key
	GDS_FOLDER=$(ECO_TOP_FINAL) GDS_BLOCK_FOLDER=$(ECO_PART_FINAL) klayout -zz -r flow/khdr_top/gds.py \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; false; }

# the top's synthesis of the patched RTL, with the changed partition's views
$(ECO_KEYS)/top_synth.key: $(ECO_RTL) $(TOP_SDC) tools/synth_top.tcl $(ECO_PART_FINAL)/khdr_part.lef $(ECO_PART_FINAL)/khdr_part_ss.lib
$(ECO_TOP_SYNTH)/khdr_top.v: $(ECO_KEYS)/top_synth.key
	@mkdir -p $(@D)
	$(SYNTHESIZE_TOP) khdr_top constraints/khdr_top/func.sdc $(@D) $(TOP_THREADS) khdr_part $(ECO_PART_FINAL)/khdr_part.lef \
	  $(ECO_PART_FINAL)/khdr_part_ss.lib $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }

# sign-off of the changed levels
eco-part-signoff: eco-part $(ECO_PART_SYNTH)/khdr_part.v
	signoff run signoff/khdr_part_eco.toml -j $(FLOW_THREADS)

eco-top-signoff: eco-top $(ECO_TOP_SYNTH)/khdr_top.v
	signoff run signoff/khdr_top_eco.toml --out build/signoff/top_eco -j $(TOP_THREADS)

# the project's checks on release 1.3.1: the changed layouts, and the patched RTL and testbench
ECO_CHECKS = CHECK_PART_FINAL=$(ECO_PART_FINAL) CHECK_TOP_FINAL=$(ECO_TOP_FINAL) FLAT_PART_FINAL=$(ECO_PART_FINAL) \
  FLAT_TOP_FINAL=$(ECO_TOP_FINAL) TOP_FLAT=$(ECO_TOP)/flat SCAN_PART_DATABASE=$(ECO_PART_FINAL)/khdr_part.odb \
  SCAN_TOP_DATABASE=$(ECO_TOP_FINAL)/khdr_top.odb CHECKS_BUILD=$(ECO)/checks POWER_BUILD=$(ECO)/power \
  PROOF_BUILD=$(ECO)/proofs PROOF_RTL=$(ECO_SRC)/rtl CHECK_RTL="$(ECO_RTL) $(sort $(wildcard sim/*.sv))" \
  CHECK_MODEL=$(ECO_SRC)/tb/khdr_model_pkg.sv CHECK_BENCH=$(ECO_SRC)/tb/khdr_tb.sv

.PHONY: eco-checks eco-check-internal eco-prove-mutants eco-part-signoff eco-top-signoff

eco-checks: eco-part eco-top eco-src
	$(MAKE) -k flat-timing check-latency check-xstate check-resets check-internal prove-mutants check-scan check-spares \
	  check-vt-share check-idle-power $(ECO_CHECKS)

# the sign-off faults of release 1.3.1 are planted in the RTL and caught on its patched copy
eco-check-internal: eco-src
	$(MAKE) check-internal $(ECO_CHECKS)

eco-prove-mutants: eco-src
	$(MAKE) prove-mutants $(ECO_CHECKS)
