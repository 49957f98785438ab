ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/wcb
SEED ?= 1
ENTRIES ?= 12
TESTS ?= order shared rewrites idle throughput room random

UNITS := rsl_wcb rsl_alloc_port
SOURCES := $(ROOT)/rtl/rsl_pkg.sv $(ROOT)/tests/models/ICGx2_ASAP7_75t_L.sv $(ROOT)/rtl/rsl_clkgate.sv \
	$(ROOT)/rtl/rsl_wcb.sv $(ROOT)/rtl/rsl_alloc_port.sv
BENCH := $(OUT)/$(ENTRIES)/wcb_tb

.PHONY: all lint run
all: lint run

# package constants that only other units use are waived
lint:
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(SOURCES) --top-module $$unit || exit 1; \
	done

$(BENCH): $(SOURCES) wcb_tb.sv
	mkdir -p $(OUT)/$(ENTRIES)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -GENTRIES=$(ENTRIES) $(SOURCES) wcb_tb.sv \
	  --top-module wcb_tb --Mdir $(OUT)/$(ENTRIES)/obj -o $(BENCH) > $(OUT)/$(ENTRIES)/build.log

run: $(BENCH)
	@status=0; \
	for test in $(TESTS); do \
	  $(BENCH) +test=$$test +seed=$(SEED) > $(OUT)/$(ENTRIES)/$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(OUT)/$(ENTRIES)/$$test.log | tail -n 1); \
	  echo "$$test: $${result:-no result}"; \
	  case "$$result" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
