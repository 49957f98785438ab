# Functional ECO of a finished level. The level's RTL with one module patched is synthesized as the flow does it,
# its registers take the routed design's scan flops and chains by name, and the router's netlist update applies the
# difference to the finished database. Only new and resized cells are placed, the nets whose pins changed are routed
# again, and the result is finished as a variant of its own, with its own DEF, GDS, netlist and parasitics under
# build/LEVEL/eco/final. The changed netlist must be equal to the changed RTL and differ from the original one.
ECO_VARIANT := eco
rsl_port_ECO_PATCH ?= tests/cases/eco/rsl_port_cfg.diff
ECO_LEVELS := rsl_port

define eco_rules
$(1)_ECO := $$(BUILD)/$(1)/eco
$(1)_ECO_SOURCE := $$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $$($(1)_ECO_PATCH))
$(1)_ECO_RTL := $$(patsubst $$($(1)_ECO_SOURCE),$$($(1)_ECO)/rtl/$$(notdir $$($(1)_ECO_SOURCE)),$$($(1)_RTL))
$(1)_ECO_NETLIST := $$($(1)_ECO)/synth/$(1).v
$(1)_ECO_RESULTS := $$(call orfs_results,$(1),$$($(1)_ORFS),$$(ECO_VARIANT))
$(1)_ECO_REPORTS := $$($(1)_ORFS)/reports/asap7/$(1)/$$(ECO_VARIANT)
$(1)_ECO_LOGS := $$($(1)_ORFS)/logs/asap7/$(1)/$$(ECO_VARIANT)

.PHONY: eco-$(1) eco-equiv-$(1) eco-scan-fault-$(1)

# the stamp follows the patch's name and content, so another patch on the command line is applied too
$$($(1)_ECO)/patch.inputs: FORCE
	$$(call stamp,$$($(1)_ECO_PATCH) $$($(1)_ECO_SOURCE),)

$$($(1)_ECO)/rtl/$$(notdir $$($(1)_ECO_SOURCE)): $$($(1)_ECO)/patch.inputs
	@mkdir -p $$(@D)
	patch --quiet -p0 -o - < $$($(1)_ECO_PATCH) > $$@.new
	mv $$@.new $$@
	! cmp -s $$($(1)_ECO_SOURCE) $$@

# synthesis of the changed RTL, with the flow's script, constraints and libraries
$$($(1)_ECO_NETLIST): $$($(1)_ECO_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_VIEWS)
	@mkdir -p $$(@D)
	$$(call synthesize,$(1),$$($(1)_ECO_RTL),$$(firstword $$($(1)_SDC)),$$($(1)_MACRO_LIBS),$$@,$$(@D),$$($(1)_MACRO_LEFS),$$($(1)_BLACKBOXES),$$($(1)_KEEP))
	@grep -E '^(cells|registers|area|worst slack) ' $$(@D)/synth.log

$$($(1)_ECO)/$(1)_scan.v: $$($(1)_ECO_NETLIST) $$($(1)_BUILD)/final/$(1).v flow/eco_scan.py
	python3 flow/eco_scan.py --routed $$($(1)_BUILD)/final/$(1).v --netlist $$< --out $$@ > $$($(1)_ECO)/scan.log || \
		{ cat $$($(1)_ECO)/scan.log; exit 1; }
	@cat $$($(1)_ECO)/scan.log

# The stage reads the finished database and its constraints, which the finishing steps of the variant then take
# as the routed design.
$$($(1)_ECO)/final.done: $$($(1)_ECO)/$(1)_scan.v $$($(1)_BUILD)/final.done flow/common/eco.tcl tools/eco_patch.tcl \
		tools/route_repair.tcl
	rm -rf $$($(1)_ECO_RESULTS) $$($(1)_ECO_REPORTS) $$($(1)_ECO_LOGS) $$($(1)_ECO)/final
	mkdir -p $$($(1)_ECO_RESULTS) $$($(1)_ECO)/final
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_ECO_RESULTS)/5_eco_input.odb
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/5_eco_input.sdc
	start=$$$$(date +%s); \
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),run,$$($(1)_ORFS_VARIABLES) RUN_SCRIPT=$$(abspath flow/common/eco.tcl) \
		RUN_LOG_NAME_STEM=5_eco ECO_NETLIST=$$(abspath $$<),$$(ECO_VARIANT)) > $$($(1)_ECO)/stage.log 2>&1 || \
		{ tail -n 30 $$($(1)_ECO)/stage.log; exit 1; }; \
	echo "FIGURE eco_wall_seconds $$$$(( $$$$(date +%s) - start ))" >> $$($(1)_ECO)/stage.log
	test -f $$($(1)_ECO_RESULTS)/5_route.odb
	cp $$($(1)_ECO_RESULTS)/5_eco_input.sdc $$($(1)_ECO_RESULTS)/5_route.sdc
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-finish do-gds,$$($(1)_ORFS_VARIABLES),$$(ECO_VARIANT)) \
		> $$($(1)_ECO)/finish.log 2>&1 || { tail -n 30 $$($(1)_ECO)/finish.log; exit 1; }
	$$(foreach kind,def gds v spef sdc,cp $$($(1)_ECO_RESULTS)/6_final.$$(kind) $$($(1)_ECO)/final/$(1).$$(kind) &&) true
	rm -f $$($(1)_ECO_RESULTS)/5_eco_input.odb
	@grep -E '^(FIGURE|eco:)' $$($(1)_ECO)/stage.log
	touch $$@

# the flow's gate report on the changed layout
$$($(1)_ECO)/gate.log: $$($(1)_ECO)/final.done flow/common/gate_report.tcl
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),run,$$($(1)_ORFS_VARIABLES) \
		RUN_SCRIPT=$$(abspath flow/common/gate_report.tcl) REPORT_STAGE=6_final \
		REPORT_SPEF=$$(abspath $$($(1)_ECO_RESULTS)/6_final.spef) \
		REPORT_DRC=$$(abspath $$($(1)_ECO_REPORTS)/5_route_drc.rpt),$$(ECO_VARIANT)) > $$@.new
	mv $$@.new $$@

$$($(1)_ECO)/equiv/ref.v: $$($(1)_ECO_RTL)
	@mkdir -p $$(@D)
	$$(call write_reference,$(1),$$($(1)_ECO_RTL),$$@)

# The changed layout's netlist against the changed RTL, which must pass, and against the original RTL, which
# must fail.
eco-equiv-$(1): $$($(1)_ECO)/final.done $$($(1)_ECO)/equiv/ref.v $$(BUILD)/$(1)/equiv/ref.v
	@mkdir -p $$(FAULTS)
	@$$(call equiv,$(1),$$($(1)_ECO)/final/$(1).v,$$($(1)_ECO)/equiv/changed,$$($(1)_ECO)/equiv/ref.v,$$($(1)_ECO)/synth/stages)
	@$$(call expect_fail,eco_original_$(1),$$(call equiv,$(1),$$($(1)_ECO)/final/$(1).v,$$($(1)_ECO)/equiv/original),\
		equiv $(1): not equivalent .exit 1)

# The scan preparation must refuse a netlist whose registers are not plain ones of the routed design's names: the
# routed netlist itself, whose registers are scan flops already.
eco-scan-fault-$(1): $$($(1)_BUILD)/final/$(1).v
	@mkdir -p $$(FAULTS)
	@$$(call expect_fail,eco_scan_$(1),python3 flow/eco_scan.py --routed $$< --netlist $$< --out $$(FAULTS)/eco_scan_$(1).v,\
		eco_scan: 0 registers added .* and [0-9]+ removed)

# figures of the stage, and the worst slack of each path group before and after
eco-$(1): eco-equiv-$(1) eco-scan-fault-$(1) $$($(1)_ECO)/gate.log $$($(1)_BUILD)/gate.log
	@grep -E '^FIGURE' $$($(1)_ECO)/stage.log
	@$$(foreach stage,$$($(1)_BUILD) $$($(1)_ECO),echo "$$(stage)/gate.log:"; \
		grep -E '^gate: (drc|unrouted|placement|scan)' $$(stage)/gate.log; \
		sed -n '/^gate: setup begin/,/^gate: hold end/p' $$(stage)/gate.log | grep -E '^(min|max)_delay|\((MET|VIOLATED)\)';)
	@grep -qx 'gate: drc 0' $$($(1)_ECO)/gate.log && grep -qx 'gate: unrouted 0' $$($(1)_ECO)/gate.log && \
		grep -qx 'gate: placement legal' $$($(1)_ECO)/gate.log
	@python3 scripts/check_scan_chains.py $$($(1)_ECO)/final/$(1).def --chains $$($(1)_OWN_CHAINS) \
		$$(foreach domain,$$($(1)_SCAN_DOMAINS),--clock '$$(domain)') > $$($(1)_ECO)/scan_chains.log; \
		status=$$$$?; tail -n 1 $$($(1)_ECO)/scan_chains.log; exit $$$$status
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Timing ECO, the last stage of a level's flow, in a variant of its own: at the top, hold cells on paths that miss
# setup are taken out where hold keeps its margin without them and the ends that miss shift-mode hold get a buffer
# on their early branch, and in the partition the ends that miss the hold margin get a buffer. The changed nets are
# routed again and the routed repair follows; at the top, the paths from the channel and notification inputs then
# get hold buffers that no repair follows. The result then stands in for the finished layout, whose own copy is
# kept as 6_final_routed.
TIMING_ECO_LEVELS := rsl_top rsl_port
TIMING_ECO_VARIANT := timing
HOLD_RECOVERY_MARGIN := 12
TIMING_ECO_FILES := odb def gds v spef sdc
TIMING_ECO_CONFIG := flow/eco.mk flow/common/eco.tcl flow/common/timing_eco.tcl flow/common/timing_mode.tcl flow/common/hold_recovery.tcl tools/eco_repair.tcl \
	flow/common/scan_wait.tcl flow/common/port_hold_eco.tcl tools/input_hold.tcl

# the top's hold buffers on the early broadcast branches, ends under 9 ps, at pins with 60 ps of setup in mode all
# and 30 ps more in each later round
BRANCH_HOLD_MARGIN := 9
BRANCH_HOLD_SETUP_FLOOR := 60
BRANCH_HOLD_ROUND_FLOOR := 30
BRANCH_HOLD_CELL := HB1xp67_ASAP7_75t_R

# the top's hold buffers on the paths from the channel and notification inputs, after the repairs: ends under 8.5 ps
# in mode all, with 0.5 ps of setup kept, which sign-off read as about 1 ps of hold in shift mode and 6 ps of setup
# at these ends of T40 (tools/input_hold.tcl)
INPUT_HOLD_PORTS := ntf_ready wch*_ready wch*_ack
INPUT_HOLD_MARGIN := 8.5
INPUT_HOLD_SETUP_FLOOR := 0.5
INPUT_HOLD_CELLS := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R

# the top's patch, its routed repair with room for sign-off's extraction, the scan trunk's wait buffer and the hold
# buffers on the input paths
rsl_top_TIMING_ECO := ECO_PATCH_TCL=$(abspath flow/common/timing_eco.tcl) ROUTE_REPAIR_TCL=$(abspath tools/eco_repair.tcl) \
	ECO_LAST_TCL=$(abspath flow/common/scan_wait.tcl) HOLD_RECOVERY_MARGIN=$(HOLD_RECOVERY_MARGIN) \
	BRANCH_HOLD_MARGIN=$(BRANCH_HOLD_MARGIN) BRANCH_HOLD_SETUP_FLOOR=$(BRANCH_HOLD_SETUP_FLOOR) \
	BRANCH_HOLD_ROUND_FLOOR=$(BRANCH_HOLD_ROUND_FLOOR) BRANCH_HOLD_CELL=$(BRANCH_HOLD_CELL) \
	ECO_HOLD_TCL=$(abspath tools/input_hold.tcl) INPUT_HOLD_PORTS="$(INPUT_HOLD_PORTS)" \
	INPUT_HOLD_MARGIN=$(INPUT_HOLD_MARGIN) INPUT_HOLD_SETUP_FLOOR=$(INPUT_HOLD_SETUP_FLOOR) \
	INPUT_HOLD_CELLS="$(INPUT_HOLD_CELLS)"

# The partition's hold buffers, in front of ends under 5 ps with at least 20 ps of setup, and no routed repair after
# them. On P22 that repair swapped ln_grant's input buffer for a hold buffer against a hold miss that sign-off did not
# see, and sign-off then read -1.7 ps of setup at u_alloc_port.grant_q, which had +21.3 ps before.
# The buffer is a low-threshold BUFx2: at u_alloc_port.slot_q[0] the regular one left sign-off -0.4 ps of setup and
# over 10 ps of hold (P22).
PORT_HOLD_MARGIN := 5
PORT_HOLD_SETUP_FLOOR := 20
PORT_HOLD_CELL := BUFx2_ASAP7_75t_L
rsl_port_TIMING_ECO := ECO_PATCH_TCL=$(abspath flow/common/port_hold_eco.tcl) ROUTE_REPAIR_TCL= ECO_LAST_TCL= \
	PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) PORT_HOLD_SETUP_FLOOR=$(PORT_HOLD_SETUP_FLOOR) PORT_HOLD_CELL=$(PORT_HOLD_CELL)

# $(call timing_eco,level)
define timing_eco
rm -rf $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT)) $($(1)_ORFS)/reports/asap7/$(1)/$(TIMING_ECO_VARIANT) \
	$($(1)_ORFS)/logs/asap7/$(1)/$(TIMING_ECO_VARIANT)
mkdir -p $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))
$(LEAN_COPY) $($(1)_RESULTS)/6_final.odb $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))/5_eco_input.odb
cp $($(1)_RESULTS)/6_final.sdc $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))/5_eco_input.sdc
cp $($(1)_RESULTS)/6_final.spef $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))/5_eco_input.spef
$(call orfs,$(1),$($(1)_ORFS),$($(1)_NETLIST),run,$($(1)_ORFS_VARIABLES) RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	RUN_LOG_NAME_STEM=5_eco $($(1)_TIMING_ECO),$(TIMING_ECO_VARIANT)) > $($(1)_BUILD)/timing_eco.log 2>&1 || \
	{ tail -n 30 $($(1)_BUILD)/timing_eco.log; exit 1; }
cp $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))/5_eco_input.sdc \
	$(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))/5_route.sdc
$(call orfs,$(1),$($(1)_ORFS),$($(1)_NETLIST),do-finish do-gds,$($(1)_ORFS_VARIABLES),$(TIMING_ECO_VARIANT)) \
	>> $($(1)_BUILD)/timing_eco.log 2>&1 || { tail -n 30 $($(1)_BUILD)/timing_eco.log; exit 1; }
$(foreach kind,$(TIMING_ECO_FILES),mv $($(1)_RESULTS)/6_final.$(kind) $($(1)_RESULTS)/6_final_routed.$(kind) && \
	mv $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))/6_final.$(kind) $($(1)_RESULTS)/6_final.$(kind) &&) true
cp $($(1)_ORFS)/reports/asap7/$(1)/$(TIMING_ECO_VARIANT)/5_route_drc.rpt $($(1)_ORFS)/reports/asap7/$(1)/base/5_route_drc.rpt
rm -rf $(call orfs_results,$(1),$($(1)_ORFS),$(TIMING_ECO_VARIANT))
@grep -E '^(FIGURE|hold recovery:|hold eco:|worst slack)' $($(1)_BUILD)/timing_eco.log
endef

$(foreach level,$(TIMING_ECO_LEVELS),$(eval $(BUILD)/$(level)/final.done: $(BUILD)/$(level)/timing_eco.inputs))

$(BUILD)/%/timing_eco.inputs: FORCE
	$(call stamp,$(TIMING_ECO_CONFIG),$(HOLD_RECOVERY_MARGIN) $(PORT_HOLD_MARGIN) $(PORT_HOLD_SETUP_FLOOR) $(PORT_HOLD_CELL) $(BRANCH_HOLD_MARGIN) $(BRANCH_HOLD_SETUP_FLOOR) $(BRANCH_HOLD_ROUND_FLOOR) $(BRANCH_HOLD_CELL) $(INPUT_HOLD_PORTS) $(INPUT_HOLD_MARGIN) $(INPUT_HOLD_SETUP_FLOOR) $(INPUT_HOLD_CELLS))
