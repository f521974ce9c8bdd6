TB_TOP := khdr_tb
TB_BUILD := build/tb
TB_THREADS := 3
TB_PERIOD_NS := 0.943
TB_RTL ?= rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv))
TB_FILES := tb/khdr_model_pkg.sv tb/khdr_tb.sv
TB_BINARY := $(TB_BUILD)/obj/V$(TB_TOP)

# one run a word, its plusargs joined by commas
TB_RUNS := \
  test=workload \
  test=random,seed=1 \
  test=random,seed=2 \
  test=random,seed=3 \
  test=directed \
  test=ring \
  test=core_reset \
  test=ring_reset \
  test=both_resets,seed=5,verilator+rand+reset+2,verilator+seed+5 \
  test=ring_core_reset \
  test=grant_fifo \
  test=count_protocol

$(TB_BINARY): $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# a run passes when its last line, apart from the simulator's own report, is BENCH PASS
.PHONY: bench
bench: $(TB_BINARY)
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(TB_BINARY) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); \
	    printf 'pass %-60s %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL %-60s %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log || echo "exit $$status: $$last")"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
