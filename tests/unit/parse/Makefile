HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/unit/parse
SEED ?= 1

TESTS := random misses length tail table flush backpressure

SOURCES := \
  $(ROOT)/rtl/rsl_pkg.sv \
  $(ROOT)/tests/models/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/rtl/rsl_clkgate.sv \
  $(ROOT)/rtl/models/fakeram_256x64.sv \
  $(ROOT)/rtl/rsl_ram_256x64.sv \
  $(ROOT)/rtl/rsl_port_cfg.sv \
  $(ROOT)/rtl/rsl_parse.sv \
  $(ROOT)/rtl/rsl_rotate.sv \
  $(HERE)tb_parse.sv

.PHONY: all run lint clean

all: lint run

$(BUILD)/tb_parse: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_parse -Mdir $(BUILD)/obj -o $(BUILD)/tb_parse $(SOURCES) > $(BUILD)/build.log

run: $(BUILD)/tb_parse
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  if $(BUILD)/tb_parse +test=$$test +seed=$(SEED) > $(BUILD)/$$test.log 2>&1; then \
	    passed=$$((passed + 1)); grep "^PASS" $(BUILD)/$$test.log; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test (see $(BUILD)/$$test.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the package constants that these units do not use are left to the others
lint:
	for unit in rsl_port_cfg rsl_parse rsl_rotate; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit $(filter-out $(HERE)tb_parse.sv,$(SOURCES)) || exit 1; \
	done

clean:
	rm -rf $(BUILD)
