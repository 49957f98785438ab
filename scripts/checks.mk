BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := $(BUILD)/checks
CASES := tests/cases/checks

include tools/sim.mk

# the placed DEF of a level, which the command line may replace (rsl_top_CHECK_DEF=...)
rsl_port_CHECK_DEF ?= $(BUILD)/rsl_port/placed.def
rsl_top_CHECK_DEF ?= $(BUILD)/rsl_top/placed.def
check_def = $(or $($(1)_CHECK_DEF),$(BUILD)/$(1)/placed.def)

# threshold voltage mix
check-vt-%:
	@python3 scripts/check_vt.py $(call check_def,$*)

# Channels, with the blocks that stand against a core edge. The core is the one that the floorplan declares,
# because the top has no rows beside its partitions.
rsl_port_CHANNEL_EDGES := west:.* east:fakeregfile_64x64
rsl_top_CHANNEL_EDGES := north:rsl_port west:.* east:rsl_port south:fakeregfile_32x46

check-channels-%:
	@python3 scripts/check_channels.py $(call check_def,$*) $(foreach lef,$($*_MACRO_LEFS),--lef $(lef)) \
		--outline flow/$*/outline.mk $(foreach edge,$($*_CHANNEL_EDGES),--edge '$(edge)')

# scan chains, each flop's domain from the clock multiplexer that its clock comes from
rsl_port_SCAN_DOMAINS := u_core_test\.u_mux=core u_rx_clk\.u_test\.u_mux=receive
rsl_top_SCAN_DOMAINS := u_core_clk_mux\.u_mux=core u_fab_clk_mux\.u_mux=fabric

check-scan-%:
	@python3 scripts/check_scan_chains.py $(call check_def,$*) $(foreach domain,$($*_SCAN_DOMAINS),--clock '$(domain)')

# four-state reset check of the top
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(wildcard rtl/models/*.sv) $(wildcard tests/models/*.sv)

# $(call xcheck,run name,sources,simulator options): the bench's figures and verdict, last
xcheck = mkdir -p $(CHECKS)/$(1) && printf '%s\n' $(2) scripts/xcheck/rsl_xcheck_tb.sv > $(CHECKS)/$(1)/files.f && \
	{ $(call simulate,$(CHECKS)/$(1)/files.f,rsl_xcheck_tb,$(CHECKS)/$(1)/sim.log,$(3)); \
	python3 scripts/xcheck/verdict.py $(CHECKS)/$(1)/sim.log $$?; }

.PHONY: xcheck-rtl check-faults
xcheck-rtl:
	@$(call xcheck,xcheck_rtl,$(XCHECK_RTL))

# Every check must fail on its own bad input, for the planted reason, and the scan check must pass the same
# small netlist once it is stitched correctly. The RTL copy may differ from its original by removed lines alone.
FAULTS := $(CHECKS)/faults
XCHECK_FAULT := rsl_rx_capture.sv

# $(call expect_fail,name,command,reason pattern): the command must fail, and its verdict give the reason
expect_fail = ( $(2) ) > $(FAULTS)/$(1).txt; status=$$?; verdict="$$(tail -n 1 $(FAULTS)/$(1).txt)"; \
	echo "$(1): $$verdict"; [ $$status -ne 0 ] && echo "$$verdict" | grep -qE '^CHECK FAIL $(strip $(3))'

check-faults:
	@mkdir -p $(FAULTS)
	@$(call expect_fail,vt,python3 scripts/check_vt.py $(CASES)/vt_slvt.v,vt: slvt share 50.00% )
	@$(call expect_fail,channels,python3 scripts/check_channels.py $(CASES)/channels_wide.def \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --edge 'west:memory_(low|high)' --edge 'east:memory_east',\
		channels: widest channel 12.000 um between memory_low and memory_high)
	@$(call expect_fail,scan,python3 scripts/check_scan_chains.py $(CASES)/scan_chains_mixed.v \
		--clock core_clk=core --clock fab_clk=fabric,scan_chains: chains across clock domains 1 .chain 0 holds core and fabric)
	@python3 scripts/check_scan_chains.py $(CASES)/scan_chains.v --clock core_clk=core --clock fab_clk=fabric \
		> $(FAULTS)/scan_good.txt; status=$$?; echo "scan_good: $$(tail -n 1 $(FAULTS)/scan_good.txt)"; exit $$status
	@if diff rtl/$(XCHECK_FAULT) $(CASES)/$(XCHECK_FAULT) | grep -q '^>'; then \
		echo "$(CASES)/$(XCHECK_FAULT) holds lines that rtl/$(XCHECK_FAULT) no longer has"; exit 1; fi
	@$(call expect_fail,xcheck,$(call xcheck,xcheck_fault,$(subst rtl/$(XCHECK_FAULT),$(CASES)/$(XCHECK_FAULT),$(XCHECK_RTL))),\
		xcheck: .* first lnk[0-3]_credit at )
	@echo "each check failed on its bad input"
