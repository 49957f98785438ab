RTL ?= ../../../rtl
MODELS ?= ../../models
BUILD ?= build
SEED ?= 1

common := $(RTL)/rsl_pkg.sv $(RTL)/rsl_sync2.sv $(RTL)/rsl_clkgate.sv $(MODELS)/ICGx2_ASAP7_75t_L.sv
wch_files := $(common) $(RTL)/rsl_wch.sv wch_tb.sv
counter_files := $(common) $(RTL)/models/fakeregfile_32x46.sv $(RTL)/rsl_ram_32x46_2p.sv $(RTL)/rsl_cmpl_bank.sv \
	$(RTL)/rsl_cmpl.sv
cmpl_files := $(counter_files) cmpl_tb.sv
ahb_files := $(counter_files) $(RTL)/rsl_rst_sync.sv $(RTL)/rsl_ahb.sv $(RTL)/rsl_cfg_bus.sv ahb_tb.sv
ack_files := $(counter_files) $(RTL)/rsl_wch.sv ack_tb.sv

benches := wch cmpl ahb ack

.PHONY: all $(benches)

all: $(benches)

define bench
$(1): $(BUILD)/$(1)/$(1)_tb
	$(BUILD)/$(1)/$(1)_tb +verilator+seed+$(SEED)

$(BUILD)/$(1)/$(1)_tb: $$($(1)_files)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_tb -Mdir $(BUILD)/$(1) \
		-o $(1)_tb $$($(1)_files) > $(BUILD)/$(1).log 2>&1 || (cat $(BUILD)/$(1).log; exit 1)
endef

$(foreach name,$(benches),$(eval $(call bench,$(name))))
