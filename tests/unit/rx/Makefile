here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
root := $(abspath $(here)/../../..)
BUILD ?= $(root)/build/unit/rx
SEEDS ?= 1 2 3 4 5 6 7 8
TESTS := switch credits fifo reset wake

# synchronizers with a random extra cycle stand in for rtl/rsl_sync2.sv
common := \
  $(root)/rtl/rsl_pkg.sv \
  $(here)models/rsl_sync2.sv \
  $(root)/rtl/rsl_rst_sync.sv \
  $(root)/rtl/rsl_clkgate.sv \
  $(root)/rtl/rsl_clkmux_test.sv \
  $(root)/rtl/rsl_clkmux_gf.sv \
  $(root)/rtl/rsl_ram_64x64_2c.sv \
  $(root)/rtl/models/fakeregfile_64x64.sv \
  $(wildcard $(root)/tests/models/*.sv) \
  $(root)/rtl/rsl_rx_clk.sv \
  $(root)/rtl/rsl_rx_capture.sv \
  $(root)/rtl/rsl_ingress.sv

receive := $(common) $(here)rx_path.sv $(here)tb_rx.sv

partition := $(common) \
  $(root)/rtl/rsl_ram_256x64.sv \
  $(root)/rtl/models/fakeram_256x64.sv \
  $(root)/rtl/rsl_parse.sv \
  $(root)/rtl/rsl_rotate.sv \
  $(root)/rtl/rsl_wcb.sv \
  $(root)/rtl/rsl_alloc_port.sv \
  $(root)/rtl/rsl_port_cfg.sv \
  $(root)/rtl/rsl_port.sv \
  $(here)tb_port.sv

options := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4

.PHONY: all lint port $(TESTS)

all: lint $(TESTS) port

# the partition with the real synchronizer, waivers in lint.vlt
lint := $(subst $(here)models/rsl_sync2.sv,$(root)/rtl/rsl_sync2.sv,$(filter-out $(here)tb_port.sv,$(partition)))

lint:
	for unit in rsl_port rsl_rx_clk rsl_rx_capture rsl_ingress; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(here)lint.vlt $(lint) --top-module $$unit || exit 1; \
	done

$(BUILD)/receive/Vtb_rx: $(receive)
	mkdir -p $(BUILD)/receive
	verilator $(options) --top-module tb_rx --Mdir $(BUILD)/receive -o Vtb_rx $(receive)

$(BUILD)/partition/Vtb_port: $(partition)
	mkdir -p $(BUILD)/partition
	verilator $(options) --top-module tb_port --Mdir $(BUILD)/partition -o Vtb_port $(partition)

$(TESTS): $(BUILD)/receive/Vtb_rx
	@for seed in $(SEEDS); do \
	  echo "$@ seed $$seed"; \
	  $(BUILD)/receive/Vtb_rx +test=$@ +verilator+seed+$$seed || exit 1; \
	done

port: $(BUILD)/partition/Vtb_port
	$(BUILD)/partition/Vtb_port
