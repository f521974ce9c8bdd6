SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
-include tb/tb.mk
-include model/model.mk

SIGNOFF_OUT = build/signoff

.PHONY: help check lint check-design check-early clean

help:
	@echo "make check        tests run on every landing (the README's test command)"
	@echo "make bench        testbench runs on the RTL"
	@echo "make model        count protocol model checks (outside CI)"
	@echo "make part-flow    partition from RTL to global placement"
	@echo "make top-flow     top level from RTL to global placement, partitions as abstracts"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Isim --top-module khdr_top \
	  rtl/khdr_pkg.sv $(filter-out rtl/khdr_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(wildcard sim/*.sv)

check-design:
	signoff run signoff/khdr_top.toml --only lock,design,bench
	signoff run signoff/khdr_part.toml --only lock,design

check: check-design ci-flow check-early

clean:
	rm -rf build/*
