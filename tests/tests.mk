include tools/sim.mk

CHECKS_BUILD = build/checks
CHECK_TIMEOUT = 600
CHECK_RTL = rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv))
CHECK_MODEL = tb/khdr_model_pkg.sv
CHECK_BENCH = tb/khdr_tb.sv
CHECK_PART_FINAL = $(PART_FINAL)
CHECK_TOP_FINAL = $(TOP_FINAL)
HEADER_LATENCY_LIMIT = 9

KIT_CELL_MODELS = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_*.v INVBUF_RVT_TT_*.v OA_RVT_TT_*.v SEQ_RVT_TT_*.v SIMPLE_RVT_TT_*.v))
MACRO_MODELS = sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/fakeram7_64x28.sv

# newest stitched database of each level
SCAN_PART_DATABASE = $(firstword $(shell ls -t $(wildcard build/part/9_resize.odb build/part/1[0-9]_*.odb \
  build/part/final/khdr_part.odb) 2>/dev/null))
SCAN_TOP_DATABASE = $(firstword $(shell ls -t $(wildcard build/top/8_resize.odb build/top/9_*.odb \
  build/top/1[0-9]_*.odb build/top/final/khdr_top.odb) 2>/dev/null))

.PHONY: checks check-latency check-xstate check-resets check-internal check-scan check-scan-part check-scan-top

checks: check-latency check-xstate check-resets check-internal check-scan

# a check passes only on the simulator's exit status 0 and a last line of NAME PASS
define check_result
status=$$?; \
grep -v -e '^ERROR' -e '^ *Time:' -e 'warning:' $(1) | tail -n $(3); \
if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1) | cut -d ' ' -f 1-2)" != "$(2) PASS" ]; then \
  grep -m 10 -e '^ERROR' -e 'error' $(1); \
  echo "$(2) FAIL (exit $$status), log in $(1)"; \
  false; \
fi
endef

check-latency:
	@mkdir -p $(CHECKS_BUILD)/latency
	@timeout $(CHECK_TIMEOUT) $(call simulate,latency_tb,,$(CHECK_RTL) tests/latency/latency_tb.sv,limit=$(HEADER_LATENCY_LIMIT)) \
	  > $(CHECKS_BUILD)/latency/sim.log 2>&1; \
	$(call check_result,$(CHECKS_BUILD)/latency/sim.log,LATENCY,7)

check-xstate:
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@timeout $(CHECK_TIMEOUT) $(call simulate,xcheck_tb,,$(CHECK_RTL) tests/xcheck/xcheck_tb.sv) \
	  > $(CHECKS_BUILD)/xcheck/sim.log 2>&1; \
	$(call check_result,$(CHECKS_BUILD)/xcheck/sim.log,XCHECK,3)

# The testbench's reset runs with a checker bound into every reset synchronizer, which fails a run when a
# synchronized reset changes between edges of its clock. The sign-off bench may not reach inside the
# design, so the checker runs here.
RESET_RUNS = core_reset ring_reset both_resets ring_core_reset

check-resets:
	@mkdir -p $(CHECKS_BUILD)/resets
	@failed=0; \
	for run in $(RESET_RUNS); do \
	  log=$(CHECKS_BUILD)/resets/$$run.log; \
	  timeout $(CHECK_TIMEOUT) $(call simulate,khdr_tb,,$(CHECK_RTL) $(CHECK_MODEL) tests/resets/reset_sync_check.sv \
	    $(CHECK_BENCH),test=$$run period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $$log; then \
	    echo "pass $$run"; \
	  else \
	    failed=1; \
	    echo "FAIL $$run (exit $$status): $$(grep -m 1 -e 'BENCH FAIL' -e '^ERROR' $$log)"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "RESETS FAIL, logs in $(CHECKS_BUILD)/resets"; exit 1; fi; \
	echo "RESETS PASS"

# Checkers bound inside the design hold the registers and wrappers that no port shows to their stated
# behaviour in every testbench run: memory enables while idle, the edges of each reset synchronizer, clock
# gates and valid registers in reset, the read-bank register and the grant order.
INTERNAL_CHECKS = $(sort $(wildcard tests/internal/*.sv))

check-internal:
	@test -n "$(INTERNAL_CHECKS)" || { echo "INTERNAL FAIL: no checkers in tests/internal"; exit 1; }
	@test -n "$(TB_RUNS)" || { echo "INTERNAL FAIL: no testbench runs listed"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/internal
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(CHECKS_BUILD)/internal/$$run.log; \
	  plusargs=$$(echo $$run | sed 's/,/ +/g'); \
	  timeout $(CHECK_TIMEOUT) $(call simulate,khdr_tb,,$(CHECK_RTL) $(CHECK_MODEL) $(INTERNAL_CHECKS) \
	    $(CHECK_BENCH),$$plusargs period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
	     && ! grep -q -e 'INTERNAL FAIL' -e 'BENCH FAIL' -e '^ERROR' $$log; then \
	    echo "pass $$run"; \
	  else \
	    failed=1; \
	    echo "FAIL $$run (exit $$status)"; \
	    grep -m 3 'INTERNAL FAIL' $$log || grep -m 3 -e 'BENCH FAIL' -e '^ERROR' $$log || tail -n 3 $$log; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "INTERNAL FAIL, logs in $(CHECKS_BUILD)/internal"; exit 1; fi; \
	echo "INTERNAL PASS"

# Proofs for the surviving mutants that no check can catch in use. The receive stage with each of its two
# reset faults applied gives the RTL's outputs at every edge outside reset, from any start state, for
# resets of two edges or more. Every credit of the co_ link stays in one place, from the count unit's
# hand-out through the top's registered end and back, also when an operation is taken in a hand-out edge.
# Each event counter of the top and of a partition adds exactly its event
# at every edge outside reset, from any start state, which no run of the testbench is long enough to show
# for the high bits. Each has a task that must fail (one-edge resets, a hand-out that ignores a take,
# a counter bit stuck) and the receive proof a cover task that reaches a push and a write after reset.
PROOF_BUILD = build/proofs
PROOF_RTL = rtl
PROOF_TIMEOUT = 900
RECEIVE_FAULTS = lookup_gate_without_reset lookup_valid_without_reset
COUNTER_FAULTS = packet_count_bit_26_stuck
PART_COUNTER_FAULTS = mismatch_count_bit_17_stuck
COUNT_FAULTS = handout_ignores_take
PROOF_TASKS = receive_reset:lookup_gate receive_reset:lookup_valid receive_reset:lookup_valid_short \
  receive_reset:lookup_valid_reach count_handout:registered count_handout:handout_mutant \
  top_counters:counting top_counters:packet_bit_26 part_counters:counting part_counters:mismatch_bit_17

.PHONY: prove-mutants

prove-mutants:
	@mkdir -p $(PROOF_BUILD)/receive_reset
	@for fault in $(RECEIVE_FAULTS); do \
	  work=$(PROOF_BUILD)/receive_reset/$$fault.d; \
	  rm -rf $$work; \
	  mkdir -p $$work/rtl; \
	  cp $(PROOF_RTL)/khdr_receive.sv $$work/rtl/; \
	  patch -s -p1 -d $$work < tests/faults/$$fault.patch \
	    || { echo "PROOFS FAIL: tests/faults/$$fault.patch does not apply"; exit 1; }; \
	  sed 's/^module khdr_receive$$/module khdr_receive_mutant/' $$work/rtl/khdr_receive.sv \
	    > $(PROOF_BUILD)/receive_reset/$$fault.sv; \
	done
	@mkdir -p $(PROOF_BUILD)/top_counters
	@for fault in $(COUNTER_FAULTS); do \
	  work=$(PROOF_BUILD)/top_counters/$$fault.d; \
	  rm -rf $$work; \
	  mkdir -p $$work/rtl; \
	  cp $(PROOF_RTL)/khdr_top_registers.sv $$work/rtl/; \
	  patch -s -p1 -d $$work < tests/faults/$$fault.patch \
	    || { echo "PROOFS FAIL: tests/faults/$$fault.patch does not apply"; exit 1; }; \
	  cp $$work/rtl/khdr_top_registers.sv $(PROOF_BUILD)/top_counters/$$fault.sv; \
	done
	@mkdir -p $(PROOF_BUILD)/part_counters
	@for fault in $(PART_COUNTER_FAULTS); do \
	  work=$(PROOF_BUILD)/part_counters/$$fault.d; \
	  rm -rf $$work; \
	  mkdir -p $$work/rtl; \
	  cp $(PROOF_RTL)/khdr_part_registers.sv $$work/rtl/; \
	  patch -s -p1 -d $$work < tests/faults/$$fault.patch \
	    || { echo "PROOFS FAIL: tests/faults/$$fault.patch does not apply"; exit 1; }; \
	  cp $$work/rtl/khdr_part_registers.sv $(PROOF_BUILD)/part_counters/$$fault.sv; \
	done
	@mkdir -p $(PROOF_BUILD)/count_handout
	@for fault in $(COUNT_FAULTS); do \
	  work=$(PROOF_BUILD)/count_handout/$$fault.d; \
	  rm -rf $$work; \
	  mkdir -p $$work/rtl; \
	  cp $(PROOF_RTL)/khdr_count_unit.sv $$work/rtl/; \
	  patch -s -p1 -d $$work < tests/faults/$$fault.patch \
	    || { echo "PROOFS FAIL: tests/faults/$$fault.patch does not apply"; exit 1; }; \
	  cp $$work/rtl/khdr_count_unit.sv $(PROOF_BUILD)/count_handout/$$fault.sv; \
	done
	@failed=0; \
	for proof in $(PROOF_TASKS); do \
	  name=$${proof%%:*}; \
	  task=$${proof#*:}; \
	  log=$(PROOF_BUILD)/$$name/$$task.log; \
	  mkdir -p $(PROOF_BUILD)/$$name; \
	  sed -e 's|^\([a-z_0-9]*: \)\{0,1\}rtl/|\1$(PROOF_RTL)/|' -e 's| build/proofs/| $(PROOF_BUILD)/|' tests/proofs/$$name/$$name.sby > $(PROOF_BUILD)/$$name/$$name.sby; \
	  timeout $(PROOF_TIMEOUT) sby -f -d $(PROOF_BUILD)/$$name/$$task $(PROOF_BUILD)/$$name/$$name.sby $$task > $$log 2>&1; \
	  status=$$?; \
	  result="$$(grep -o 'DONE ([A-Z]*' $$log | cut -c 7-)"; \
	  if [ $$status -eq 0 ] && [ -n "$$result" ]; then \
	    echo "pass $$name $$task ($$result as expected)"; \
	  else \
	    failed=1; \
	    echo "FAIL $$name $$task (exit $$status, $${result:-no result}), log in $$log"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "PROOFS FAIL"; exit 1; fi; \
	echo "PROOFS PASS"

check-scan: check-scan-part check-scan-top

# The kit has Verilog models of its RVT cells only. The other thresholds have the same functions, so the
# simulated copy of each netlist names the RVT cells.
define scan_netlist
@test -n "$(2)" || { echo "SCAN FAIL: no stitched database of $(1)"; false; }
@test -n "$(KIT_CELL_MODELS)" || { echo "SCAN FAIL: no cell models under FLOW_HOME"; false; }
@mkdir -p $(CHECKS_BUILD)/scan/$(1)
SCAN_DATABASE=$(2) SCAN_OUT=$(CHECKS_BUILD)/scan/$(1) $(3) $(LAYOUT) $(CHECK_THREADS) tests/scan/netlist.tcl \
  > $(CHECKS_BUILD)/scan/$(1)/netlist.log 2>&1 || { tail -5 $(CHECKS_BUILD)/scan/$(1)/netlist.log; false; }
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(CHECKS_BUILD)/scan/$(1)/khdr_$(1).v > $(CHECKS_BUILD)/scan/$(1)/khdr_$(1).sim.v
endef

# the checks on the routed databases wait for the layout, so that make -j runs them after it
check-scan-part: $(CHECK_PART_FINAL)/khdr_part.def
	$(call scan_netlist,part,$(SCAN_PART_DATABASE))
	@timeout $(CHECK_TIMEOUT) $(call simulate_netlist,scan_tb,SCAN_CHAINS=4 SCAN_DESIGN=khdr_part, \
	  $(KIT_CELL_MODELS) $(MACRO_MODELS) $(CHECKS_BUILD)/scan/part/khdr_part.sim.v tests/scan/scan_tb.sv, \
	  chains=$(CHECKS_BUILD)/scan/part/chains.txt) > $(CHECKS_BUILD)/scan/part/sim.log 2>&1; \
	$(call check_result,$(CHECKS_BUILD)/scan/part/sim.log,SCAN,5)

# the top's netlist holds each partition as a block, so the partition's own netlist goes under it
check-scan-top: check-scan-part $(CHECK_TOP_FINAL)/khdr_top.def
	$(call scan_netlist,top,$(SCAN_TOP_DATABASE),SCAN_BLOCK_CHAINS=$(CHECKS_BUILD)/scan/part/chains.txt)
	@timeout $(CHECK_TIMEOUT) $(call simulate_netlist,scan_tb,SCAN_CHAINS=36 SCAN_DESIGN=khdr_top, \
	  $(KIT_CELL_MODELS) $(MACRO_MODELS) $(CHECKS_BUILD)/scan/part/khdr_part.sim.v \
	  $(CHECKS_BUILD)/scan/top/khdr_top.sim.v tests/scan/scan_tb.sv, \
	  chains=$(CHECKS_BUILD)/scan/top/chains.txt) > $(CHECKS_BUILD)/scan/top/sim.log 2>&1; \
	$(call check_result,$(CHECKS_BUILD)/scan/top/sim.log,SCAN,37)
	@$(call scan_lengths,$(CHECKS_BUILD)/scan/part/chains.txt,$(CHECKS_BUILD)/scan/top/chains.txt)

# The longest chain sets the shift time of every pattern, so no chain of the top's own (the first
# SCAN_TOP_CHAINS) may be longer than the longest chain of a partition.
SCAN_TOP_CHAINS = 4
SCAN_PERIOD_NS = 10
define scan_lengths
part=$$(awk '{print $$2}' $(1) | sort -n | tail -1); \
top=$$(awk '$$1 < $(SCAN_TOP_CHAINS) {print $$2}' $(2) | sort -n | tail -1); \
all=$$(awk '{print $$2}' $(2) | sort -n | tail -1); \
if [ -z "$$part" ] || [ -z "$$top" ] || [ -z "$$all" ]; then echo "SCAN FAIL: no chain lengths in $(1) or $(2)"; exit 1; fi; \
echo "longest chain $$all flops, shift time $$((all * $(SCAN_PERIOD_NS))) ns a pattern; longest top chain $$top, longest partition chain $$part"; \
if [ $$top -gt $$part ]; then echo "SCAN FAIL: a top chain of $$top flops is longer than the longest partition chain, $$part"; exit 1; fi
endef

# Spare cells of each routed level: each cluster's place and contents, and a failure for any register farther than
# the level's stated reach from every cluster (the reach is the layout settings' own)
TOP_SPARE_REACH = $(shell sed -n 's/^set spare_reach //p' flow/khdr_top/settings.tcl)

.PHONY: check-spares check-spares-part check-spares-top

define spare_check
@mkdir -p $(CHECKS_BUILD)/spares
@SPARE_DATABASE=$(2) SPARE_REACH=$(3) timeout $(CHECK_TIMEOUT) $(LAYOUT) 1 scripts/spare_report.tcl \
  > $(CHECKS_BUILD)/spares/$(1).log 2>&1; \
status=$$?; \
sed -n '/^cluster /,$$p' $(CHECKS_BUILD)/spares/$(1).log; \
if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CHECKS_BUILD)/spares/$(1).log)" != "SPARES PASS" ]; then \
  grep -m 5 -e '^Error' $(CHECKS_BUILD)/spares/$(1).log; \
  echo "SPARES FAIL at $(1) (exit $$status), log in $(CHECKS_BUILD)/spares/$(1).log"; exit 1; \
fi
endef

check-spares: check-spares-part check-spares-top

check-spares-part: $(CHECK_PART_FINAL)/khdr_part.def
	$(call spare_check,part,$(CHECK_PART_FINAL)/khdr_part.odb,$(PART_SPARE_REACH))

check-spares-top: $(CHECK_TOP_FINAL)/khdr_top.def
	$(call spare_check,top,$(CHECK_TOP_FINAL)/khdr_top.odb,$(TOP_SPARE_REACH))

POWER_BUILD = build/power
POWER_PART = $(CHECK_PART_FINAL)/khdr_part
POWER_TOP = $(CHECK_TOP_FINAL)/khdr_top
POWER_BENCH = $(POWER_BUILD)/obj/Vpower_tb
IDLE_POWER_LIMIT = 15
SLVT_LIMIT = 28

.PHONY: check-idle-power check-vt-share check-vt-share-part check-vt-share-top

# the testbench again with a dump of the whole design
$(POWER_BENCH): $(CHECK_RTL) $(CHECK_MODEL) $(CHECK_BENCH) tests/power/power_tb.sv
	@mkdir -p $(POWER_BUILD)
	verilator --binary --timing --trace --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module power_tb -Mdir $(POWER_BUILD)/obj $^ > $(POWER_BUILD)/build.log 2>&1 \
	  || { tail -40 $(POWER_BUILD)/build.log; exit 1; }

# Each run's flops take the activity of their RTL registers, at every level of the store, and the rest is
# propagated from them and the ports. The held run holds the idle lines steady after the workload window.
POWER_BLOCKS = u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
POWER_LEVELS = =power_tb.bench.dut=$(POWER_TOP).v \
  $(foreach block,$(POWER_BLOCKS),$(block)/=power_tb.bench.dut.$(block)=$(POWER_PART).v)
POWER_NETLISTS = $(POWER_PART).v $(POWER_TOP).v
# largest share of a level's registers, in percent, that may lack activity from the dump
POWER_UNPAIRED_LIMIT = 1

power-activity: $(POWER_BENCH) $(CHECK_PART_FINAL)/khdr_part.def $(CHECK_TOP_FINAL)/khdr_top.def
	@for file in $(POWER_TOP).v $(POWER_TOP).spef $(POWER_PART).v $(POWER_PART).spef; do \
	  test -s $$file || { echo "IDLE POWER FAIL: $$file is missing"; exit 1; }; \
	done
	@for run in workload held; do \
	  timeout $(CHECK_TIMEOUT) $(POWER_BENCH) +test=workload +period_ns=$(TB_PERIOD_NS) +dump=$(POWER_BUILD)/$$run.vcd \
	    $$(test $$run = held && echo +hold_idle_data) > $(POWER_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(POWER_BUILD)/$$run.log | tail -1)" != "BENCH PASS" ]; then \
	    tail -5 $(POWER_BUILD)/$$run.log; echo "IDLE POWER FAIL: the $$run run failed (exit $$status)"; exit 1; \
	  fi; \
	done
	@status=0; \
	jobs=""; \
	for run in workload held; do \
	  timeout $(CHECK_TIMEOUT) python3 tests/power/register_activity.py $(POWER_BUILD)/$$run.vcd $(POWER_BUILD)/$$run.log \
	    $(POWER_BUILD)/$$run.activity.txt $(POWER_LEVELS) > $(POWER_BUILD)/$$run.activity.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(POWER_BUILD)/workload.activity.log; \
	if [ $$status -ne 0 ]; then \
	  cat $(POWER_BUILD)/held.activity.log; echo "IDLE POWER FAIL: no register activity from a run"; exit 1; \
	fi

# $(call idle_power,LOG,DESIGN,NETLISTS,SPEF,BLOCKS,SCOPE,PREFIX,LIMIT,LAST LINE)
define idle_power
@POWER_DESIGN=$(2) POWER_NETLISTS="$(3)" POWER_SPEF=$(4) POWER_BLOCKS="$(5)" POWER_BLOCK_SPEF=$(POWER_PART).spef \
  POWER_SCOPE=$(6) POWER_PREFIX=$(7) POWER_IDLE_LIMIT=$(8) POWER_UNPAIRED_LIMIT=$(POWER_UNPAIRED_LIMIT) \
  POWER_DUMP=$(POWER_BUILD)/workload.vcd POWER_ACTIVITY=$(POWER_BUILD)/workload.activity.txt \
  POWER_HELD_DUMP=$(POWER_BUILD)/held.vcd POWER_HELD_ACTIVITY=$(POWER_BUILD)/held.activity.txt \
  timeout $(CHECK_TIMEOUT) $(LAYOUT) $(CHECK_THREADS) scripts/idle_power.tcl > $(POWER_BUILD)/$(1).log 2>&1; \
status=$$?; \
grep -e '^registers:' -e '^cells:' -e '^parasitics:' -e 'annotated pins' $(POWER_BUILD)/$(1).log; \
sed -n '/^group /,/^idle with random lines over/p' $(POWER_BUILD)/$(1).log; \
if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(POWER_BUILD)/$(1).log)" != "$(9)" ]; then \
  grep -m 5 -e '^Error' -e 'ERROR' -e '^idle power:' $(POWER_BUILD)/$(1).log; \
  echo "IDLE POWER FAIL (exit $$status), log in $(POWER_BUILD)/$(1).log"; exit 1; \
fi; \
echo "$(9)"
endef

.PHONY: power-activity check-idle-power-part

# one partition alone, with its own ports from the dump, reported for comparison with earlier runs
check-idle-power-part: power-activity
	$(call idle_power,idle_power_part,khdr_part,$(POWER_PART).v,$(POWER_PART).spef,,power_tb/bench/dut/u_part0,u_part0/,,IDLE POWER REPORTED)

# the whole store, the top's own cells and the eight partitions, judged against the limit
check-idle-power: power-activity check-idle-power-part
	$(call idle_power,idle_power,khdr_top,$(POWER_NETLISTS),$(POWER_TOP).spef,$(POWER_BLOCKS),power_tb/bench/dut,,$(IDLE_POWER_LIMIT),IDLE POWER PASS)

check-vt-share: check-vt-share-part check-vt-share-top

define vt_share
@mkdir -p $(POWER_BUILD)
@VT_DATABASE=$(2) VT_SLVT_LIMIT=$(SLVT_LIMIT) timeout $(CHECK_TIMEOUT) $(LAYOUT) 1 scripts/vt_share.tcl \
  > $(POWER_BUILD)/vt_$(1).log 2>&1; \
status=$$?; \
grep -A 4 -e ' cells, leaving out' $(POWER_BUILD)/vt_$(1).log; \
if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(POWER_BUILD)/vt_$(1).log | cut -d ' ' -f 1-3)" != "VT SHARE PASS:" ]; then \
  grep -m 5 -e '^Error' -e 'VT SHARE FAIL' $(POWER_BUILD)/vt_$(1).log; \
  echo "VT SHARE FAIL at $(1) (exit $$status), log in $(POWER_BUILD)/vt_$(1).log"; exit 1; \
fi
endef

check-vt-share-part: $(CHECK_PART_FINAL)/khdr_part.def
	$(call vt_share,part,$(POWER_PART).odb)

check-vt-share-top: $(CHECK_TOP_FINAL)/khdr_top.def
	$(call vt_share,top,$(POWER_TOP).odb)
