HANDOFF = build/handoff
HANDOFF_PART_FINAL = $(PART_FINAL)
HANDOFF_TOP_FINAL = $(TOP_FINAL)
HANDOFF_PART_VIEWS = $(PART_VIEWS)
HANDOFF_RUN ?=
HANDOFF_COMMIT = $(shell git rev-parse HEAD)
HANDOFF_TREE = $(if $(shell git status --porcelain),dirty,clean)
HANDOFF_PART_RUNS = func_ss func_tt func_ff shift_ss shift_tt shift_ff
HANDOFF_TOP_RUNS = func_ss func_ff shift_ss shift_ff

HANDOFF_COPIES = $(addprefix $(HANDOFF)/,khdr_part.lef khdr_part_ss.lib khdr_part_tt.lib khdr_part_ff.lib \
  khdr_part.odb khdr_part.def khdr_part.gds khdr_part.v khdr_part.spef \
  khdr_top.odb khdr_top.def khdr_top.gds khdr_top.v khdr_top.spef) \
  $(addprefix $(HANDOFF)/,$(PART_SDC) $(TOP_SDC))
HANDOFF_SDC = $(foreach run,$(HANDOFF_PART_RUNS),$(HANDOFF)/sdc/khdr_part_$(run).sdc) \
  $(foreach run,$(HANDOFF_TOP_RUNS),$(HANDOFF)/sdc/khdr_top_$(run).sdc)
HANDOFF_CHECKS = $(patsubst $(HANDOFF)/sdc/%.sdc,$(HANDOFF)/timing/%.rpt,$(HANDOFF_SDC))

.PHONY: handoff

# a missing run name stops make before any stage starts
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RUN),)
$(error make handoff: name the run that made the layouts, as in HANDOFF_RUN=top-7)
endif
endif

handoff: $(HANDOFF)/MANIFEST.csv
	@cat $(HANDOFF_CHECKS)

# the run's name and the commit go into every header and row, so a change of either writes them again
$(HANDOFF)/logs/run.key: FORCE
	@test -n "$(HANDOFF_RUN)" || { echo "make handoff: name the run that made the layouts, as in HANDOFF_RUN=top-7"; false; }
	@mkdir -p $(@D)
	@echo "$(HANDOFF_RUN) $(HANDOFF_COMMIT) $(HANDOFF_TREE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the final stage writes the netlist beside its database
$(PART_FINAL)/khdr_part.v: $(PART_FINAL)/khdr_part.odb ;

$(HANDOFF)/khdr_part%: $(HANDOFF_PART_FINAL)/khdr_part%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/khdr_top%: $(HANDOFF_TOP_FINAL)/khdr_top%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# one level, mode and corner a session: the committed constraints' slacks and the hand-off SDC, then the hand-off
# SDC's slacks against them
define handoff_session
@mkdir -p $(HANDOFF)/logs
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$(2))) HANDOFF_CORNER=$(word 2,$(subst _, ,$(2))) \
  HANDOFF_OUT=$(HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_TREE=$(HANDOFF_TREE) \
  HANDOFF_FINAL=$(if $(filter khdr_part,$(1)),$(HANDOFF_PART_FINAL),$(HANDOFF_TOP_FINAL)) HANDOFF_VIEWS=$(HANDOFF_PART_FINAL) \
  $(LAYOUT) $(FLOW_THREADS) scripts/handoff_$(3).tcl > $(HANDOFF)/logs/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -20 $(HANDOFF)/logs/$(1)_$(2)_$(3).log; false; }
endef

HANDOFF_SCRIPTS = scripts/handoff_load.tcl scripts/handoff_sdc.tcl $(HANDOFF)/logs/run.key

$(HANDOFF)/sdc/khdr_part_%.sdc: $(HANDOFF_PART_FINAL)/khdr_part.odb $(HANDOFF_PART_FINAL)/khdr_part.spef $(PART_SDC) \
  flow/khdr_part/settings.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,khdr_part,$*,sdc)

$(HANDOFF)/sdc/khdr_top_%.sdc: $(HANDOFF_TOP_FINAL)/khdr_top.odb $(HANDOFF_TOP_FINAL)/khdr_top.spef $(HANDOFF_PART_VIEWS) $(TOP_SDC) \
  flow/khdr_top/settings.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,khdr_top,$*,sdc)

$(HANDOFF)/timing/khdr_part_%.rpt: $(HANDOFF)/sdc/khdr_part_%.sdc scripts/handoff_check.tcl
	$(call handoff_session,khdr_part,$*,check)

$(HANDOFF)/timing/khdr_top_%.rpt: $(HANDOFF)/sdc/khdr_top_%.sdc scripts/handoff_check.tcl
	$(call handoff_session,khdr_top,$*,check)

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_COPIES) $(HANDOFF_SDC) $(HANDOFF_CHECKS) scripts/handoff_manifest.tcl $(HANDOFF)/logs/run.key
	HANDOFF_OUT=$(HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_TREE=$(HANDOFF_TREE) \
	  tclsh scripts/handoff_manifest.tcl
