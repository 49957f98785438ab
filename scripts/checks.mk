BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := $(BUILD)/checks
CASES := tests/cases/checks

# scan chains of each level's own registers, fixed in the RTL
TOP_SCAN_CHAINS := 32
PORT_SCAN_CHAINS := 24

include tools/sim.mk

# the routed DEF of a level, which the command line may replace (rsl_top_CHECK_DEF=...)
rsl_port_CHECK_DEF ?= $(BUILD)/rsl_port/final/rsl_port.def
rsl_top_CHECK_DEF ?= $(BUILD)/rsl_top/final/rsl_top.def
check_def = $(or $($(1)_CHECK_DEF),$(BUILD)/$(1)/final/$(1).def)
$(foreach level,rsl_port rsl_top,$(eval check-vt-$(level) check-channels-$(level): $$(call check_def,$(level))))

# $(call pending_check,key,command): the command's verdict, which only the key's row in signoff/pending excuses
pending_check = mkdir -p $(CHECKS) && { $(2); } > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|CHECK)' $(CHECKS)/$(1).log; \
	python3 scripts/pending_check.py --pending signoff/pending --key $(1) --log $(CHECKS)/$(1).log --status $$status

# threshold voltage mix
check-vt-%:
	@$(call pending_check,vt.$*,python3 scripts/check_vt.py $(call check_def,$*))

# added cells by purpose, hold cells by path class and the threshold voltage mix, a report for the run records
census-%:
	@python3 scripts/cell_census.py $(BUILD)/$*/synth/$*.v $(BUILD)/$*/final/$*.v --def $(BUILD)/$*/final/$*.def

# Channels, with the blocks that stand against a core edge. The core is the one that the floorplan declares,
# because the top has no rows beside its partitions.
rsl_port_CHANNEL_EDGES := west:.* east:fakeregfile_64x64
rsl_top_CHANNEL_EDGES := north:rsl_port west:.* east:rsl_port south:fakeregfile_32x46

check-channels-%:
	@$(call pending_check,channels.$*,python3 scripts/check_channels.py $(call check_def,$*) \
		$(foreach lef,$($*_MACRO_LEFS),--lef $(lef)) --outline flow/$*/outline.mk \
		$(foreach edge,$($*_CHANNEL_EDGES),--edge '$(edge)'))

# pins of the routed design where the committed pin order puts them
$(foreach level,rsl_port rsl_top,$(eval check-pin-order-$(level): $$(call check_def,$(level))))

check-pin-order-%:
	@$(call pending_check,pin_order.$*,python3 scripts/check_pin_order.py $(call check_def,$*) --pin-order flow/$*/pin_order.txt)

# scan chains, each flop's domain from the clock multiplexer that its clock comes from
rsl_port_SCAN_DOMAINS := u_core_test\.u_mux=core u_rx_clk\.u_test\.u_mux=receive
rsl_top_SCAN_DOMAINS := u_core_clk_mux\.u_mux=core u_fab_clk_mux\.u_mux=fabric

rsl_port_OWN_CHAINS := $(PORT_SCAN_CHAINS)
rsl_top_OWN_CHAINS := $(TOP_SCAN_CHAINS)

# scan chains of the routed design
check-scan-rsl_port: $(BUILD)/rsl_port/final/rsl_port.def
check-scan-rsl_top: $(BUILD)/rsl_top/final/rsl_top.def
check-scan-%:
	@$(call pending_check,scan_chains.$*,python3 scripts/check_scan_chains.py $(BUILD)/$*/final/$*.def \
		--chains $($*_OWN_CHAINS) $(foreach domain,$($*_SCAN_DOMAINS),--clock '$(domain)'))

# The last netlist of each level, which the command line may replace (rsl_top_LAST_NETLIST=...), for the
# equivalence and four-state checks: the routed one, or the placed one (build/LEVEL/placed.v) while working.
rsl_port_LAST_NETLIST ?= $(BUILD)/rsl_port/final/rsl_port.v
rsl_top_LAST_NETLIST ?= $(BUILD)/rsl_top/final/rsl_top.v
rsl_port_EQUIV_NETLIST ?= $(rsl_port_LAST_NETLIST)
rsl_top_EQUIV_NETLIST ?= $(rsl_top_LAST_NETLIST)
rsl_port_XCHECK_NETLIST ?= $(rsl_port_LAST_NETLIST)
rsl_top_XCHECK_NETLIST ?= $(rsl_top_LAST_NETLIST)

$(BUILD)/%/placed.v: $(BUILD)/%/place.done
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $($*_RESULTS)/3_place.odb) $(abspath $@) > $(@D)/placed_netlist.tcl
	$(LAYOUT_SHELL) $(@D)/placed_netlist.tcl > $(@D)/placed_netlist.log 2>&1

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

# The testbench's notification bound, one cycle tighter than the specification's, must fail the counters run
# where a judged notification is not offered in time, and the bench as it stands must pass that run. The case is the bench's
# package with the bound alone changed.
BENCH_CASES := tests/cases/notify_bound
BENCH_FAULTS := $(CHECKS)/bench_faults
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
BENCH_RUN := +test=counters +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# $(call bench_verdict,run name,bench files): the run's last verdict line, or a failure when it printed none
bench_verdict = mkdir -p $(BENCH_FAULTS)/$(1) && printf '%s\n' $(XCHECK_RTL) $(2) > $(BENCH_FAULTS)/$(1)/files.f && \
	{ $(call simulate_bench,$(BENCH_FAULTS)/$(1)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE),$(BENCH_FAULTS)/$(1)/sim.log,$(BENCH_RUN)); \
	verdict="$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_FAULTS)/$(1)/sim.log | tail -n 1)"; \
	echo "$(1): $${verdict:-no verdict, see $(BENCH_FAULTS)/$(1)/sim.log}"; }

.PHONY: bench-faults
bench-faults:
	@sed 's/NOTIFY_CYCLES = 5;/NOTIFY_CYCLES = 6;/' $(BENCH_CASES)/rsl_tb_pkg.sv | cmp -s - tb/rsl_tb_pkg.sv || \
		{ echo "$(BENCH_CASES)/rsl_tb_pkg.sv differs from tb/rsl_tb_pkg.sv in more than the notification bound"; exit 1; }
	@$(call bench_verdict,notify_bound_good,$(BENCH_FILES)) | tee $(BENCH_FAULTS).good.txt
	@grep -q ': BENCH PASS$$' $(BENCH_FAULTS).good.txt
	@$(call bench_verdict,notify_bound_5,$(subst tb/rsl_tb_pkg.sv,$(BENCH_CASES)/rsl_tb_pkg.sv,$(BENCH_FILES))) \
		| tee $(BENCH_FAULTS).bad.txt
	@grep -q ': BENCH FAIL' $(BENCH_FAULTS).bad.txt
	@grep -m 1 -E 'ERROR no notification of group [0-9]+ within 5 core cycles of its acknowledgment' \
		$(BENCH_FAULTS)/notify_bound_5/sim.log
	@echo "the bench failed the counters run with a notification bound of 5 core cycles"

# The partition unit bench must fail on allocators whose lone refused line comes back at another partition's slot,
# two cycles early from the unregistered grant, or a cycle late, so that no retry meets a closed slot (the throughput
# run, tests/cases/wcb_retry). It must also fail where the lone line's wait ignores the buffer's room, where it never
# waits, and where the buffer counts itself short of room with three entries free (the room run, tests/cases/wcb_room).
# The bench must pass the RTL as it stands in both runs. Each case is a patch on one file of rtl/, applied to a copy
# in the build folder.
UNIT_FAULTS := $(CHECKS)/unit_faults
UNIT_SOURCES := rtl/rsl_pkg.sv tests/models/ICGx2_ASAP7_75t_L.sv rtl/rsl_clkgate.sv rtl/rsl_wcb.sv rtl/rsl_alloc_port.sv \
	tests/unit/wcb/wcb_tb.sv
UNIT_SEED := 1
UNIT_TIMEOUT := 300

unit_source = $(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(1))
unit_copy = $(UNIT_FAULTS)/$(1)/$(notdir $(call unit_source,$(2)))
unit_files = $(if $(2),$(patsubst $(call unit_source,$(2)),$(call unit_copy,$(1),$(2)),$(UNIT_SOURCES)),$(UNIT_SOURCES))
unit_verdict = grep -E '^BENCH (PASS|FAIL)' $(UNIT_FAULTS)/$(1)/sim.log | tail -n 1

# $(call unit_run,run name,test,patch or nothing): the run's verdict, and a failure when the copy or the run fails
unit_run = rm -rf $(UNIT_FAULTS)/$(1) && mkdir -p $(UNIT_FAULTS)/$(1) && \
	$(if $(3),[ "$$(grep -c '^+++ ' $(3))" = 1 ] && [ -n "$(filter $(call unit_source,$(3)),$(UNIT_SOURCES))" ] && \
		patch --quiet -p0 -r - -o - < $(3) > $(call unit_copy,$(1),$(3)) && \
		! cmp -s $(call unit_source,$(3)) $(call unit_copy,$(1),$(3)) &&) \
	printf '%s\n' $(call unit_files,$(1),$(3)) > $(UNIT_FAULTS)/$(1)/files.f && \
	{ timeout $(UNIT_TIMEOUT) $(call simulate_bench,$(UNIT_FAULTS)/$(1)/files.f,wcb_tb,1ns/1ps,$(UNIT_FAULTS)/$(1)/sim.log,+test=$(2) +seed=$(UNIT_SEED)); \
	status=$$?; verdict="$$($(call unit_verdict,$(1)))"; echo "$(1): $${verdict:-no verdict}, status $$status"; \
	[ $$status -eq 0 ]; }

# $(call unit_good,run name,test): the bench must pass the RTL as it stands
unit_good = $(call unit_run,$(1),$(2),) && $(call unit_verdict,$(1)) | grep -qx 'BENCH PASS'

# $(call unit_fault,case folder,case,test,message pattern): the bench must count its errors and give the message
unit_fault = $(call unit_run,$(2),$(3),$(1)/$(2).diff) && \
	$(call unit_verdict,$(2)) | grep -qE '^BENCH FAIL [0-9]+ errors$$' && \
	grep -E '^BENCH FAIL cycle [0-9]+: $(strip $(4))$$' $(UNIT_FAULTS)/$(2)/sim.log

.PHONY: unit-faults
unit-faults:
	@$(call unit_good,wcb_retry_good,throughput)
	@$(call unit_fault,tests/cases/wcb_retry,any_slot,throughput,phase [0-7]: refused line requested again after [0-9]+ cycles. [0-9]+ expected at slot [246])
	@$(call unit_fault,tests/cases/wcb_retry,early,throughput,refused line requested again after [0-4] cycles. 5 at the earliest)
	@$(call unit_fault,tests/cases/wcb_retry,late,throughput,no refused line met another partition.s slot when it came back)
	@$(call unit_good,wcb_room_good,room)
	@$(call unit_fault,tests/cases/wcb_room,always_wait,room,lone line retried after [0-9]+ cycles. [0-9]+ expected at distance [246] with [0-2] entries free)
	@$(call unit_fault,tests/cases/wcb_room,never_wait,room,lone line (retried|followed) after [0-9]+ cycles. [0-9]+ expected at distance [246] with ([3-9]|1[0-4]) entries free)
	@$(call unit_fault,tests/cases/wcb_room,room_off_by_one,room,lone line (retried|followed) after [0-9]+ cycles. [0-9]+ expected at distance [246] with 3 entries free)
	@echo "the unit bench's retry and room checks failed on each broken allocator and buffer"

# Every check must fail on its own bad input, for the planted reason, and the scan check must pass the same
# small netlists once they are stitched correctly, the one that crosses into a partition with its lockup latches. The RTL copy may differ from its original by removed lines alone.
FAULTS := $(CHECKS)/faults
XCHECK_FAULT := rsl_rx_capture.sv

# $(call expect_fail,name,command,reason pattern): the command must fail, and its verdict give the reason
expect_fail = ( $(2) ) > $(FAULTS)/$(1).txt; status=$$?; verdict="$$(tail -n 1 $(FAULTS)/$(1).txt)"; \
	echo "$(1): $$verdict"; [ $$status -ne 0 ] && echo "$$verdict" | grep -qE '^CHECK FAIL $(strip $(3))'

check-faults: bench-faults unit-faults
	@mkdir -p $(FAULTS)
	@$(call expect_fail,vt,python3 scripts/check_vt.py $(CASES)/vt_slvt.v,vt: slvt share 50.00% )
	@$(call expect_fail,channels,python3 scripts/check_channels.py $(CASES)/channels_wide.def \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --edge 'west:memory_(low|high)' --edge 'east:memory_east',\
		channels: widest channel 12.000 um between memory_low and memory_high)
	@$(call expect_fail,scan,python3 scripts/check_scan_chains.py $(CASES)/scan_chains_mixed.v \
		--clock core_clk=core --clock fab_clk=fabric,scan_chains: chains across clock domains 1 .chain 0 holds core and fabric)
	@$(call expect_fail,scan_first_stage,python3 scripts/check_scan_chains.py $(CASES)/scan_chains_first_stage.v \
		--clock core_clk=core --clock fab_clk=fabric,scan_chains: chains ending on a synchronizer.s first stage 1 )
	@$(call expect_fail,scan_count,python3 scripts/check_scan_chains.py $(CASES)/scan_chains.v --chains 3 \
		--clock core_clk=core --clock fab_clk=fabric,scan_chains: chains with flops 2. expected 3)
	@python3 scripts/check_scan_chains.py $(CASES)/scan_chains.v --clock core_clk=core --clock fab_clk=fabric \
		> $(FAULTS)/scan_good.txt; status=$$?; echo "scan_good: $$(tail -n 1 $(FAULTS)/scan_good.txt)"; exit $$status
	@$(call expect_fail,scan_lockup,python3 scripts/check_scan_chains.py $(CASES)/scan_chains_levels_unlocked.v \
		--clock core_clk=core,scan_chains: chain crossings without a lockup latch 1 .chain 0 from \S+ .core. to u_part scan_in.0. .partition.)
	@python3 scripts/check_scan_chains.py $(CASES)/scan_chains_levels.v --clock core_clk=core \
		> $(FAULTS)/scan_levels_good.txt; status=$$?; echo "scan_levels_good: $$(tail -n 1 $(FAULTS)/scan_levels_good.txt)"; \
		exit $$status
	@$(call expect_fail,pin_order,python3 scripts/check_pin_order.py tests/cases/pin_order/moved_pin.def \
		--pin-order tests/cases/pin_order/pin_order.txt,pin_order: 1 of 6 ordered pins away from their place: core_clk at M4 )
	@python3 scripts/check_pin_order.py tests/cases/pin_order/placed.def --pin-order tests/cases/pin_order/pin_order.txt \
		> $(FAULTS)/pin_order_good.txt; status=$$?; echo "pin_order_good: $$(tail -n 1 $(FAULTS)/pin_order_good.txt)"; exit $$status
	@if diff rtl/$(XCHECK_FAULT) $(CASES)/$(XCHECK_FAULT) | grep -q '^>'; then \
		echo "$(CASES)/$(XCHECK_FAULT) holds lines that rtl/$(XCHECK_FAULT) no longer has"; exit 1; fi
	@$(call expect_fail,xcheck,$(call xcheck,xcheck_fault,$(subst rtl/$(XCHECK_FAULT),$(CASES)/$(XCHECK_FAULT),$(XCHECK_RTL))),\
		xcheck: .* first lnk[0-3]_credit at )
	@! python3 scripts/flow_gate.py --pending signoff/pending rsl_top=$(CASES)/flow_gate_placement_illegal.log \
		> $(FAULTS)/flow_gate_placement.txt && grep -q '^FAIL .*flow.rsl_top.placement.legal' $(FAULTS)/flow_gate_placement.txt \
		&& echo "flow_gate: an illegal placement fails"
	@printf 'CHECK FAIL planted: a miss that no row lists\n' > $(FAULTS)/pending_unlisted.log
	@! python3 scripts/pending_check.py --pending signoff/pending --key planted --log $(FAULTS)/pending_unlisted.log \
		--status 1 && echo "pending_check: an unlisted miss fails"
	@printf 'no verdict\n' > $(FAULTS)/pending_silent.log
	@! python3 scripts/pending_check.py --pending signoff/pending --key planted --log $(FAULTS)/pending_silent.log \
		--status 0 && echo "pending_check: a check without a verdict fails"
	@echo "each check failed on its bad input"

# The netlists run with the kit's cell models, and the LVT and SLVT cells with copies of the RVT models under
# their names. These copies also stand for the cells that the RTL instantiates, in place of the RTL's own cell
# models. The partition's netlist runs inside the top's RTL, and the top's netlist holds four copies of it.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_RVT_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(CHECKS)/cell_models
CELL_MODEL_COPIES := $(foreach vt,L SL,$(patsubst $(KIT_MODELS)/%,$(CELL_MODELS)/%,$(subst _RVT_,_$(vt)VT_,$(KIT_RVT_MODELS))))
NETLIST_MODELS = $(wildcard rtl/models/*.sv) $(KIT_RVT_MODELS) $(KIT_MODELS)/empty.v $(CELL_MODEL_COPIES)

$(CELL_MODEL_COPIES) &: scripts/xcheck/cell_models.py $(KIT_RVT_MODELS)
	@mkdir -p $(CELL_MODELS)
	python3 scripts/xcheck/cell_models.py --kit $(KIT_MODELS) --vt L --vt SL --out $(CELL_MODELS) > $(CELL_MODELS).log

xcheck_netlist = $(call xcheck,$(1),$(2),$(SIM_NETLIST_OPTIONS))
xcheck_port_sources = $(filter-out rtl/rsl_port.sv,$(rsl_top_RTL)) $(1) $(NETLIST_MODELS)
xcheck_top_sources = rtl/rsl_pkg.sv $(1) $(2) $(NETLIST_MODELS)

.PHONY: xcheck-netlists xcheck-rsl_port xcheck-rsl_top xcheck-fault-netlist check-netlists
xcheck-netlists: xcheck-rsl_port xcheck-rsl_top

xcheck-rsl_port: $(rsl_port_XCHECK_NETLIST) $(CELL_MODEL_COPIES)
	@$(call xcheck_netlist,xcheck_rsl_port,$(call xcheck_port_sources,$(rsl_port_XCHECK_NETLIST)))

xcheck-rsl_top: $(rsl_top_XCHECK_NETLIST) $(rsl_port_XCHECK_NETLIST) $(CELL_MODEL_COPIES)
	@$(call xcheck_netlist,xcheck_rsl_top,$(call xcheck_top_sources,$(rsl_top_XCHECK_NETLIST),$(rsl_port_XCHECK_NETLIST)))

# The partition's netlist with the data input of its configuration acknowledgment register cut. Only the
# partitions' pins show the unknown, because the bench issues no configuration access.
XCHECK_NETLIST_FAULT := $(FAULTS)/rsl_port_floating.v

xcheck-fault-netlist: $(rsl_port_XCHECK_NETLIST) $(CELL_MODEL_COPIES)
	@mkdir -p $(FAULTS)
	python3 tests/cases/checks/netlist_fault.py float $(rsl_port_XCHECK_NETLIST) cfg_done $(XCHECK_NETLIST_FAULT)
	@$(call expect_fail,xcheck_netlist,$(call xcheck_netlist,xcheck_netlist_fault,$(call xcheck_port_sources,$(XCHECK_NETLIST_FAULT))),\
		xcheck: .* first u_port[0-3].cfg_done at )

# equivalence and four-state checks of the last netlists, each also on its bad input
check-netlists: equiv xcheck-netlists equiv-fault xcheck-fault-netlist

# Flat checks of the whole hierarchy: timing in every mode, the clock trees and idle power. They read each
# level's final netlist and parasitics. With FLAT_STAGE=placed they read the placed databases instead, with
# estimated parasitics and ideal clocks. Every input can be given on the command line, and the parasitics also
# a corner each (rsl_top_FLAT_PARASITICS="slow:FILE fast:FILE").
FLAT := $(BUILD)/flat
FLAT_STAGE ?= final
rsl_port_FLAT_RESULTS ?= $(BUILD)/rsl_port/orfs/results/asap7/rsl_port/base
rsl_top_FLAT_RESULTS ?= $(BUILD)/rsl_top/orfs/results/asap7/rsl_top/base
FLAT_VIEWS ?= $(BUILD)/rsl_port/views
ifeq ($(FLAT_STAGE),placed)
rsl_port_FLAT_NETLIST ?= $(FLAT)/rsl_port/placed.v
rsl_port_FLAT_PARASITICS ?= $(FLAT)/rsl_port/placed.spef
rsl_top_FLAT_NETLIST ?= $(FLAT)/rsl_top/placed.v
rsl_top_FLAT_PARASITICS ?= $(FLAT)/rsl_top/placed.spef
FLAT_TREE ?= 0
FLAT_INPUTS := $(foreach level,rsl_port rsl_top,$(FLAT)/$(level)/placed.v $(FLAT)/$(level)/placed.spef)
else
rsl_port_FLAT_NETLIST ?= $(rsl_port_FLAT_RESULTS)/6_final.v
rsl_port_FLAT_PARASITICS ?= $(rsl_port_FLAT_RESULTS)/6_final.spef
rsl_top_FLAT_NETLIST ?= $(rsl_top_FLAT_RESULTS)/6_final.v
rsl_top_FLAT_PARASITICS ?= $(rsl_top_FLAT_RESULTS)/6_final.spef
FLAT_TREE ?= 1
FLAT_INPUTS := $(BUILD)/rsl_port/final.done $(BUILD)/rsl_top/final.done
endif
PARTITION_COPIES := u_port0 u_port1 u_port2 u_port3
FLAT_MACRO_LIBS = $(call macro_libs,$(rsl_port_MEMORIES) $(rsl_top_MEMORIES))

# the partition's netlist in each copy, with the partition's own exceptions, or its timing view in their place
FLAT_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) TOP=rsl_top PARTITION=rsl_port NETLISTS="$(rsl_top_FLAT_NETLIST) $(rsl_port_FLAT_NETLIST)" \
	MACRO_LIBS="$(FLAT_MACRO_LIBS)" VIEWS= SDC=constraints/rsl_top.sdc EXCEPTIONS=scripts/flat_partitions.tcl \
	PARASITICS="$(addprefix top:,$(rsl_top_FLAT_PARASITICS)) \
		$(foreach copy,$(PARTITION_COPIES),$(addprefix $(copy):,$(rsl_port_FLAT_PARASITICS)))" TREE=$(FLAT_TREE)
# Each mode's run reads that mode's view (the caller's loop variable mode), or with FLAT_VIEW_MODES=0 the view that
# the top reads in every mode.
FLAT_VIEW_MODES ?= 1
VIEW_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) TOP=rsl_top PARTITION=rsl_port NETLISTS="$(rsl_top_FLAT_NETLIST)" \
	MACRO_LIBS="$(call macro_libs,$(rsl_top_MEMORIES))" SDC=constraints/rsl_top.sdc EXCEPTIONS= \
	VIEWS="$(foreach corner,slow fast typical,$(corner):$(FLAT_VIEWS)/rsl_port_$(if $(filter 1,$(FLAT_VIEW_MODES)),$(mode)_)$(corner).lib)" \
	PARASITICS="$(addprefix top:,$(rsl_top_FLAT_PARASITICS))" TREE=$(FLAT_TREE)

# timing: setup and hold at both corners, in every mode, one corner a session
FLAT_MODES := full half shift
TIMING_CORNERS := slow:SS fast:FF
SETUP_CORNER := slow:SS
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(firstword $(subst :, ,$(corner)))))

# clock trees: insertion and skew limits in ps, from each clock's port to the registers at the slow corner
CLOCK_MODES := full half
CLOCK_CORNER := slow:SS
CLOCK_LIMITS_full := core_clk:640:120 $(foreach port,0 1 2 3,lnk$(port)_clk_full:380:60)
CLOCK_LIMITS_half := $(foreach port,0 1 2 3,lnk$(port)_clk_half:380:60)
SINK_EXCLUDE := *u_rx_clk.*

# idle power: the workload's windows of full load and of idle links, standard cells alone
POWER := $(FLAT)/power
POWER_CORNER ?= typical:TT
POWER_BESIDE ?= slow:SS fast:FF
POWER_BENCH := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
POWER_SOURCES := rtl/rsl_pkg.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	$(wildcard rtl/models/*.sv)
POWER_MONITORS := scripts/root_gates.sv
POWER_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
POWER_RUN := +test=workload
POWER_SCOPE := $(POWER_BENCH).dut
POWER_WINDOWS := full:full_start_ns:full_end_ns idle:full_end_ns:idle_end_ns
IDLE_LIMIT := 0.15

# the placed levels that the flat checks' bad inputs are made from, defined ahead of the rules that need them
PLACED_INPUTS := $(foreach level,rsl_port rsl_top,$(FLAT)/$(level)/placed.v $(FLAT)/$(level)/placed.spef)
PLACED_PARASITICS := top:$(FLAT)/rsl_top/placed.spef $(foreach copy,$(PARTITION_COPIES),$(copy):$(FLAT)/rsl_port/placed.spef)
PLACED_SETTINGS = $(FLAT_SETTINGS) NETLISTS="$(FLAT)/rsl_top/placed.v $(FLAT)/rsl_port/placed.v" \
	PARASITICS="$(PLACED_PARASITICS)" TREE=0

include tools/hierarchy.mk

.PHONY: hierarchy-checks flat-timing clock-tree idle-power
hierarchy-checks: flat-timing clock-tree idle-power hierarchy-faults

flat-timing: flat-timing-runs
	@grep -h '^CHECK' $(foreach run,$(FLAT_RUNS),$(FLAT)/flat_timing_$(run).log)
	python3 scripts/flat_compare.py --flat $(foreach run,$(FLAT_RUNS),$(FLAT)/flat_timing_$(run).log) \
		--view $(foreach run,$(FLAT_RUNS),$(FLAT)/view_timing_$(run).log)
	@$(foreach run,$(FLAT_RUNS),grep -qx 'CHECK PASS flat_timing $(subst _, ,$(run))' $(FLAT)/flat_timing_$(run).log &&) true

clock-tree: clock-tree-runs
	@grep -h -E '^(LATENCY|CHECK)' $(foreach mode,$(CLOCK_MODES),$(FLAT)/clock_tree_$(mode).log)
	@$(foreach mode,$(CLOCK_MODES),grep -qx 'CHECK PASS clock_tree $(mode)' $(FLAT)/clock_tree_$(mode).log &&) true

# the power logs of every corner, with the workload's rates and root gate events, in tables
POWER_LOGS = $(POWER)/idle_power.log $(foreach corner,$(POWER_BESIDE),$(POWER)/idle_power_$(firstword $(subst :, ,$(corner))).log)
power_report = python3 scripts/power_report.py --workload $(1) --logs $(2) --full $(firstword $(subst :, ,$(firstword $(POWER_WINDOWS)))) \
	--idle $(firstword $(subst :, ,$(lastword $(POWER_WINDOWS)))) --start full_end_ns --end idle_end_ns --out $(3)

idle-power: idle-power-run
	@grep -h -E '^(FIGURE|CHECK)' $(POWER)/idle_power.log
	@$(call power_report,$(POWER)/workload.log,$(POWER_LOGS),$(POWER)/breakdown.rst) > $(POWER)/power_report.log 2>&1; \
		status=$$?; grep -E '^(FIGURE|CHECK)' $(POWER)/power_report.log; exit $$status
	@grep -q '^CHECK PASS idle_power ' $(POWER)/idle_power.log

# The clock tree check tried on a rough tree in a copy of the placed partition, alone and in the placed top,
# whose own clock nets have no tree yet. The partition alone is held to the top's limits.
TRIAL_PARTITION_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) TOP=rsl_port NETLISTS=$(FLAT)/trial/rsl_port.v \
	MACRO_LIBS="$(call macro_libs,$(rsl_port_MEMORIES))" VIEWS= SDC=constraints/rsl_port.sdc EXCEPTIONS= \
	PARASITICS=top:$(FLAT)/trial/rsl_port.spef TREE=1
TRIAL_FLAT_SETTINGS = $(FLAT_SETTINGS) NETLISTS="$(FLAT)/rsl_top/placed.v $(FLAT)/trial/rsl_port.v" \
	PARASITICS="top:$(FLAT)/rsl_top/placed.spef $(foreach copy,$(PARTITION_COPIES),$(copy):$(FLAT)/trial/rsl_port.spef)" TREE=1
TRIAL_LIMITS_full := core_clk:640:120 lnk_clk_full:380:60
TRIAL_LIMITS_half := lnk_clk_half:380:60

.PHONY: clock-tree-trial
clock-tree-trial: clock-tree-trial-runs
	@grep -h -E '^(LATENCY|CHECK)' $(foreach mode,$(CLOCK_MODES),$(FLAT)/trial/partition_$(mode).log $(FLAT)/trial/flat_$(mode).log)

# Each flat check must fail on its bad input, for the planted reason: a partition copy without parasitics, a
# core clock that leaves the boundary paths no slack, both timing corners in one session, a layout without clock
# trees, activity of another design, a workload whose idle window is its full-load window again, and a workload
# whose full-load window leaves a port short of one flit a receive cycle.

# $(call expect_verdict,run,reason pattern): the run's last verdict must be a failure for this reason
expect_verdict = verdict="$$(grep '^CHECK ' $(FLAT)/faults/$(1).log | tail -n 1)"; echo "$(1): $$verdict"; \
	echo "$$verdict" | grep -qE '^CHECK FAIL $(strip $(2))'

.PHONY: hierarchy-faults
hierarchy-faults: hierarchy-fault-runs
	@$(call expect_verdict,flat_unannotated,flat_timing full: [0-9]+ drivers have no parasitics.* among them u_port2/)
	@$(call expect_verdict,flat_late_core,flat_timing full: setup at slow misses by)
	@$(call expect_verdict,flat_two_corners,flat_timing full: flat timing is judged at one corner a session)
	@$(call expect_verdict,clock_no_tree,clock_tree full: core_clk.* out of limits)
	@$(call expect_verdict,power_foreign,idle_power full: tests/cases/idle_power/foreign.saif gives activity to 0 pins)
	@$(call expect_verdict,power_no_idle,idle_power typical: idle .* is 100.0%)
	@$(call power_report,tests/cases/idle_power/partial_load.log,$(POWER_LOGS),$(FLAT)/faults/power_partial_load.rst) \
		> $(FLAT)/faults/power_partial_load.log 2>&1 || true
	@$(call expect_verdict,power_partial_load,power_report: full-load window .*port 2 takes 987 flits)
	@echo "each flat check failed on its bad input"

include tools/equiv.mk

# The rate switch on the routed partition: each corner's SDF, written from the routed database with its extracted
# parasitics, drives the partition's netlist in every copy (tools/sim.mk), beside the RTL run. The timing checks of
# the receive clock multiplexer's gates and the receive trees' pulse widths run in every mode and corner.
RATE_SWITCH := $(BUILD)/rate_switch
RATE_CORNERS := slow:SS:max fast:FF:min
RATE_RUN := +test=rate_switch +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rsl_port_ROUTED_DB ?= $(rsl_port_FLAT_RESULTS)/6_final.odb
rsl_port_ROUTED_SPEF ?= $(rsl_port_FLAT_RESULTS)/6_final.spef
rsl_port_ROUTED_NETLIST ?= $(rsl_port_FLAT_RESULTS)/6_final.v
RATE_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(rsl_port_ROUTED_DB) SPEF=$(rsl_port_ROUTED_SPEF) \
	MACRO_LIBS="$(call macro_libs,$(rsl_port_MEMORIES))" SDC=constraints/rsl_port.sdc
rate_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(RATE_CORNERS))))

# the inputs that the top and the testbench launch on each clock, and a port's switch in the testbench
RATE_LATENCY_INPUTS := core_clk=ln_grant,ln_slot,cfg_* lnk_clk_full=lnk_flit_*
RATE_SWITCHING := rsl_tb.lnk_rate_half[PORT] !== rsl_tb.lnk_credit_half[PORT]

$(RATE_SWITCH)/%/rsl_port.sdf: $(rsl_port_ROUTED_DB) $(rsl_port_ROUTED_SPEF) scripts/partition_sdf.tcl \
		scripts/sdf_port_latency.py scripts/pulse_probes.py constraints/rsl_port.sdc
	@mkdir -p $(@D)
	$(RATE_SETTINGS) PROCESS=$(call rate_field,$*,2) SDF=$(@D)/layout.sdf LEAVES=$(@D)/leaves.txt \
		LATENCIES=$(@D)/latencies.txt $(LAYOUT_SHELL) scripts/partition_sdf.tcl > $(@D)/sdf.log 2>&1 || \
		{ grep '^CHECK' $(@D)/sdf.log; exit 1; }
	python3 scripts/sdf_port_latency.py --sdf $(@D)/layout.sdf --latencies $(@D)/latencies.txt \
		$(foreach inputs,$(RATE_LATENCY_INPUTS),--inputs '$(inputs)') --out $@.new > $(@D)/latency.log
	python3 scripts/pulse_probes.py --leaves $(@D)/leaves.txt --copies $(PARTITION_COPIES) --design rsl_tb.dut \
		--switching '$(RATE_SWITCHING)' --out $(@D)/probes.sv
	rm -f $(@D)/layout.sdf
	mv $@.new $@

RX_CLOCK_MODES := full half shift
RX_CLOCK_PROCESSES := SS TT FF

.PHONY: rate-switch rx-clock-checks rx-clock-faults
rate-switch: rate-switch-rtl $(foreach corner,$(RATE_CORNERS),rate-switch-$(firstword $(subst :, ,$(corner)))) \
	rx-clock-checks rx-clock-faults

# $(call rx_clock_check,mode,process,extra file,log)
rx_clock_check = $(RATE_SETTINGS) MODE=$(1) PROCESS=$(2) EXTRA=$(3) $(LAYOUT_SHELL) scripts/rx_clock_checks.tcl > $(4) 2>&1

rx-clock-checks: $(rsl_port_ROUTED_DB) $(rsl_port_ROUTED_SPEF)
	@mkdir -p $(RATE_SWITCH)
	@status=0; $(foreach mode,$(RX_CLOCK_MODES),$(foreach process,$(RX_CLOCK_PROCESSES),\
		$(call rx_clock_check,$(mode),$(process),,$(RATE_SWITCH)/rx_clock_$(mode)_$(process).log) || status=1; \
		grep -h -E '^(FIGURE|CHECK)' $(RATE_SWITCH)/rx_clock_$(mode)_$(process).log; \
		grep -q '^CHECK PASS' $(RATE_SWITCH)/rx_clock_$(mode)_$(process).log || status=1;)) exit $$status

# The timing checks must fail a pulse width limit above the full-rate half period, and the pulse verdict a
# switch with a phase narrower than the steady ones.
rx-clock-faults: $(rsl_port_ROUTED_DB) $(rsl_port_ROUTED_SPEF)
	@mkdir -p $(RATE_SWITCH)
	@! $(call rx_clock_check,full,SS,tests/cases/rx_clock_checks/wide_pulse.tcl,$(RATE_SWITCH)/rx_clock_fault.log)
	@grep -E '^CHECK FAIL rx_clock_checks full SS: a (low|high) phase of .* needs 450.00 ps' $(RATE_SWITCH)/rx_clock_fault.log
	@! python3 scripts/pulse_verdict.py --log tests/cases/rate_switch/narrow_switch.log --status 0 --label pulse_fault \
		> $(RATE_SWITCH)/pulse_fault.log
	@grep -E '^CHECK FAIL pulse_fault: u_port1_mux: a low phase of 211 ps during a switch' $(RATE_SWITCH)/pulse_fault.log

include tools/rate_switch.mk
