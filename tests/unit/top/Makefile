RTL ?= ../../../rtl
MODELS ?= ../../models
BUILD ?= build
SEED ?= 1

common := $(RTL)/rsl_pkg.sv $(RTL)/rsl_sync2.sv $(RTL)/rsl_clkgate.sv $(MODELS)/ICGx2_ASAP7_75t_L.sv
memory := $(RTL)/models/fakeregfile_32x46.sv $(RTL)/rsl_ram_32x46_2p.sv
wch_files := $(common) $(RTL)/rsl_wch.sv wch_tb.sv
counter_files := $(common) $(memory) $(RTL)/rsl_cmpl_bank.sv $(RTL)/rsl_cmpl.sv
cmpl_files := $(counter_files) cmpl_tb.sv
ahb_files := $(counter_files) $(RTL)/rsl_rst_sync.sv $(RTL)/rsl_ahb.sv $(RTL)/rsl_cfg_bus.sv ahb_tb.sv
ack_files := $(counter_files) $(RTL)/rsl_wch.sv ack_tb.sv

# earlier or faulty versions of a unit that the benches must reject, each with the message that rejects it
wch_round_robin_files := $(common) cases/rsl_wch_round_robin.sv wch_tb.sv
wch_round_robin_bench := wch
wch_round_robin_message := ERROR.*while meeting
wch_busy_without_load_files := $(common) cases/rsl_wch_busy_without_load.sv wch_tb.sv
wch_busy_without_load_bench := wch
wch_busy_without_load_message := ERROR.*line clock closed
cmpl_table_chain_files := $(common) $(memory) cases/rsl_cmpl_bank_table_chain.sv $(RTL)/rsl_cmpl.sv cmpl_tb.sv
cmpl_table_chain_bench := cmpl
cmpl_table_chain_message := ERROR.*busy group

benches := wch cmpl ahb ack
faults := wch_round_robin wch_busy_without_load cmpl_table_chain

.PHONY: all $(benches) $(faults)

all: $(benches) $(faults)

# $(call build,name,top module)
define build
$(BUILD)/$(1)/$(2): $$($(1)_files)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $(2) -Mdir $(BUILD)/$(1) \
		-o $(2) $$($(1)_files) > $(BUILD)/$(1).log 2>&1 || (cat $(BUILD)/$(1).log; exit 1)
endef

define bench
$(1): $(BUILD)/$(1)/$(1)_tb
	$(BUILD)/$(1)/$(1)_tb +verilator+seed+$(SEED)

$(call build,$(1),$(1)_tb)
endef

define fault
$(1): $(BUILD)/$(1)/$$($(1)_bench)_tb
	! $(BUILD)/$(1)/$$($(1)_bench)_tb +verilator+seed+$(SEED) > $(BUILD)/$(1).out 2>&1
	grep -m 1 '$$($(1)_message)' $(BUILD)/$(1).out

$(call build,$(1),$$($(1)_bench)_tb)
endef

$(foreach name,$(benches),$(eval $(call bench,$(name))))
$(foreach name,$(faults),$(eval $(call fault,$(name))))
