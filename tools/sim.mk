CHECK_THREADS ?= 3

# $(call simulate,TOP,DEFINES,SOURCES,PLUSARGS) runs in four states from unknown registers
simulate = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1 \
  --top $(1) $(addprefix +define+,$(2)) $(3) $(addprefix +,$(4))

# gate netlists run with the kit's cell models and without their timing checks
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4)) -nospecify
