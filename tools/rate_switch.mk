# Rate switch runs. The RTL runs with the pulse checker bound to each receive clock unit. The routed partition's
# netlist runs in every copy with the layout's delays from SDF (-sdf, the corner's max or min values). Timing checks
# are reported (-tchk_report) but leave no unknowns (+no_notifier), because the synchronizers' first stages
# violate them by design.
RATE_RTL := $(filter-out rtl/rsl_port.sv,$(rsl_top_RTL))
RATE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: rate-switch-rtl
.PRECIOUS: $(RATE_SWITCH)/%/rsl_port.sdf

rate-switch-rtl:
	@mkdir -p $(RATE_SWITCH)/rtl
	@printf '%s\n' $(XCHECK_RTL) $(RATE_BENCH) tests/pulse/rsl_pulse_check.sv tests/pulse/rsl_pulse_bind.sv \
		> $(RATE_SWITCH)/rtl/files.f
	@poppy sim -f $(RATE_SWITCH)/rtl/files.f --top rsl_tb --timescale 1ns/1ps $(SIM_THREAD_OPTIONS) $(RATE_RUN) \
		> $(RATE_SWITCH)/rtl/sim.log 2>&1; status=$$?; \
	grep -E 'phases, narrowest|rate switches' $(RATE_SWITCH)/rtl/sim.log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(RATE_SWITCH)/rtl/sim.log; then echo "CHECK PASS rate_switch rtl"; \
	else echo "CHECK FAIL rate_switch rtl: status $$status, see $(RATE_SWITCH)/rtl/sim.log"; exit 1; fi

rate-switch-%: $(RATE_SWITCH)/%/rsl_port.sdf $(CELL_MODEL_COPIES)
	@printf '%s\n' $(RATE_RTL) $(RATE_BENCH) $(rsl_port_ROUTED_NETLIST) $(NETLIST_MODELS) tests/pulse/rsl_pulse_widths.sv \
		$(RATE_SWITCH)/$*/probes.sv > $(RATE_SWITCH)/$*/files.f
	@poppy sim -f $(RATE_SWITCH)/$*/files.f --top rsl_tb --timescale 1ns/1ps $(SIM_THREAD_OPTIONS) \
		$(foreach copy,$(PARTITION_COPIES),-sdf $(call rate_field,$*,3):rsl_tb.dut.$(copy)=$<) \
		+no_notifier -tchk_report $(RATE_SWITCH)/$*/timing_checks.txt $(RATE_RUN) > $(RATE_SWITCH)/$*/sim.log 2>&1; \
	python3 scripts/pulse_verdict.py --log $(RATE_SWITCH)/$*/sim.log --status $$? --label rate_switch_$*
