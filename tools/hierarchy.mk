# The router and the simulator in the flat checks of the hierarchy. The inputs and settings come from
# scripts/checks.mk.

# $(call router,script,settings,log)
router = $(2) $(LAYOUT_SHELL) $(1) > $(3) 2>&1

# netlist and estimated parasitics of a placed level
define placed_parasitics
$(FLAT)/$(1)/placed.v: $($(1)_FLAT_RESULTS)/3_place.odb scripts/placed_parasitics.tcl scripts/libraries.tcl
	@mkdir -p $$(@D)
	$$(call router,scripts/placed_parasitics.tcl,DATABASE=$$< NETLIST=$$@ SPEF=$$(@D)/placed.spef \
		PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(FLAT_MACRO_LIBS)",$$(@D)/placed.log)

$(FLAT)/$(1)/placed.spef: $(FLAT)/$(1)/placed.v
endef
$(foreach level,rsl_port rsl_top,$(eval $(call placed_parasitics,$(level))))

# timing of each mode and corner, flat and through the partition's view, one session each
.PHONY: flat-timing-runs
flat-timing-runs: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(TIMING_CORNERS),\
		$(call router,scripts/flat_timing.tcl,$(FLAT_SETTINGS) CORNERS=$(corner) LABEL=flat_timing MODE=$(mode),\
			$(FLAT)/flat_timing_$(mode)_$(firstword $(subst :, ,$(corner))).log); \
		$(call router,scripts/flat_timing.tcl,$(VIEW_SETTINGS) CORNERS=$(corner) LABEL=view_timing MODE=$(mode),\
			$(FLAT)/view_timing_$(mode)_$(firstword $(subst :, ,$(corner))).log);)) true

# clock trees at the slow corner, in the modes that let each rate through
.PHONY: clock-tree-runs
clock-tree-runs: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)
	@$(foreach mode,$(CLOCK_MODES),\
		$(call router,scripts/clock_tree.tcl,$(FLAT_SETTINGS) CORNERS="$(CLOCK_CORNER)" LABEL=clock_tree MODE=$(mode) \
			CLOCK_LIMITS="$(CLOCK_LIMITS_$(mode))" SINK_EXCLUDE="$(SINK_EXCLUDE)",$(FLAT)/clock_tree_$(mode).log);) true

# The simulator runs the workload on the netlists, then once for each window, with its activity from the start
# of the window to its close, where the run ends.
POWER_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(POWER)/cells.v: $(POWER_MODELS) scripts/activity_models.py
	@mkdir -p $(@D)
	python3 scripts/activity_models.py --out $@ $(POWER_MODELS)

# the cell models come last, because their time unit would otherwise pass to the files after them
$(POWER)/files.f: $(POWER)/cells.v $(POWER_SOURCES) $(POWER_MONITORS) $(rsl_top_FLAT_NETLIST) $(rsl_port_FLAT_NETLIST) design.json
	printf '%s\n' $(POWER_SOURCES) $(rsl_top_FLAT_NETLIST) $(rsl_port_FLAT_NETLIST) $(POWER_MONITORS) $(POWER)/cells.v > $@

POWER_SIMULATE = poppy sim -f $(POWER)/files.f --top $(POWER_BENCH) --timescale $(POWER_TIMESCALE) \
	$(SIM_NETLIST_OPTIONS) $(POWER_RUN)
POWER_WINDOW_THREADS := $(shell echo $$(($(SIM_THREADS) / 2)))

$(POWER)/workload.log: $(POWER)/files.f
	$(POWER_SIMULATE) $(SIM_THREAD_OPTIONS) > $@.new 2>&1 || true
	@grep -q '^BENCH PASS' $@.new || { echo "CHECK FAIL idle_power: the workload fails on the netlist ($@.new)"; exit 1; }
	mv $@.new $@

# The windows run side by side, each on half the threads.
$(POWER)/windows.done: $(POWER)/workload.log
	@rm -f $(POWER)/*.saif $@
	@for window in $(POWER_WINDOWS); do \
		set -- $$(echo $$window | tr : ' '); \
		from=$$(sed -n "s/^FIGURE $$2 //p" $<); \
		to=$$(sed -n "s/^FIGURE $$3 //p" $<); \
		[ -n "$$from" ] && [ -n "$$to" ] || { echo "CHECK FAIL idle_power: no window $$1 in $<"; exit 1; }; \
		echo "window $$1 from $$from to $$to ns"; \
		echo $$((from * 1000)) $$((to * 1000)) > $(POWER)/$$1.window; \
		$(POWER_SIMULATE) --threads $(POWER_WINDOW_THREADS) --build-threads $(POWER_WINDOW_THREADS) \
			--activity $(POWER)/$$1.saif \
			--activity-scope $(POWER_SCOPE) --activity-from $$((from * 1000)) -timeout $$((to * 1000)) \
			> $(POWER)/$$1.log 2>&1 & \
	done; wait
	@for window in $(POWER_WINDOWS); do \
		name=$${window%%:*}; \
		read from to < $(POWER)/$$name.window; \
		! grep -E 'ERROR|BENCH FAIL' $(POWER)/$$name.log || { echo "CHECK FAIL idle_power: the bench fails in window $$name"; exit 1; }; \
		grep -qE "^\(DURATION ($$((to - from))|$$((to - from - 1)))\)" $(POWER)/$$name.saif || \
			{ echo "CHECK FAIL idle_power: $(POWER)/$$name.saif does not span the window"; exit 1; }; \
	done
	touch $@

# one session a corner, the limit judged at the first
POWER_SETTINGS = $(FLAT_SETTINGS) LABEL=idle_power MODE=full ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	WINDOWS="$(foreach window,$(POWER_WINDOWS),$(firstword $(subst :, ,$(window))):$(POWER)/$(firstword $(subst :, ,$(window))).saif)"

.PHONY: idle-power-run
idle-power-run: $(POWER)/windows.done
	@mkdir -p $(POWER)
	@$(call router,scripts/idle_power.tcl,$(POWER_SETTINGS) CORNERS="$(POWER_CORNER)" IDLE_LIMIT=$(IDLE_LIMIT),\
		$(POWER)/idle_power.log) || true
	@$(foreach corner,$(POWER_BESIDE),$(call router,scripts/idle_power.tcl,$(POWER_SETTINGS) CORNERS="$(corner)" \
		IDLE_LIMIT=,$(POWER)/idle_power_$(firstword $(subst :, ,$(corner))).log) || true;) true

# a rough clock tree on a copy of the placed partition, to try the clock tree check before the flow builds one
$(FLAT)/trial/rsl_port.odb: $(rsl_port_FLAT_RESULTS)/3_place.odb tests/cases/clock_tree/quick_tree.tcl
	@mkdir -p $(@D)
	$(call router,tests/cases/clock_tree/quick_tree.tcl,DATABASE=$< RESULT=$@ SDC=constraints/rsl_port.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(FLAT_MACRO_LIBS)",$(@D)/tree.log)

$(FLAT)/trial/rsl_port.v: $(FLAT)/trial/rsl_port.odb scripts/placed_parasitics.tcl
	$(call router,scripts/placed_parasitics.tcl,DATABASE=$< NETLIST=$@ SPEF=$(@D)/rsl_port.spef \
		PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(FLAT_MACRO_LIBS)",$(@D)/parasitics.log)

.PHONY: clock-tree-trial-runs
clock-tree-trial-runs: $(FLAT)/trial/rsl_port.v $(FLAT)/rsl_top/placed.v $(FLAT)/rsl_top/placed.spef
	@$(foreach mode,$(CLOCK_MODES),\
		$(call router,scripts/clock_tree.tcl,$(TRIAL_PARTITION_SETTINGS) CORNERS="$(CLOCK_CORNER)" MODE=$(mode) \
			LABEL=clock_tree_trial_partition CLOCK_LIMITS="$(TRIAL_LIMITS_$(mode))" SINK_EXCLUDE="$(SINK_EXCLUDE)",\
			$(FLAT)/trial/partition_$(mode).log); \
		$(call router,scripts/clock_tree.tcl,$(TRIAL_FLAT_SETTINGS) CORNERS="$(CLOCK_CORNER)" MODE=$(mode) \
			LABEL=clock_tree_trial CLOCK_LIMITS="$(CLOCK_LIMITS_$(mode))" SINK_EXCLUDE="$(SINK_EXCLUDE)",\
			$(FLAT)/trial/flat_$(mode).log);) true

# Each flat check on its bad inputs, from the placed levels. The power cases leave out the breakdown, which
# only their verdict is wanted from.
.PHONY: hierarchy-fault-runs
hierarchy-fault-runs: $(PLACED_INPUTS) $(POWER)/windows.done
	@mkdir -p $(FLAT)/faults
	@$(call router,scripts/flat_timing.tcl,$(PLACED_SETTINGS) CORNERS=$(SETUP_CORNER) LABEL=flat_timing MODE=full \
		PARASITICS="$(filter-out u_port2:%,$(PLACED_PARASITICS))",$(FLAT)/faults/flat_unannotated.log) || true
	@$(call router,scripts/flat_timing.tcl,$(PLACED_SETTINGS) CORNERS=$(SETUP_CORNER) LABEL=flat_timing MODE=full \
		EXCEPTIONS=tests/cases/flat_timing/late_core.tcl,$(FLAT)/faults/flat_late_core.log) || true
	@$(call router,scripts/flat_timing.tcl,$(PLACED_SETTINGS) CORNERS="$(TIMING_CORNERS)" LABEL=flat_timing MODE=full,\
		$(FLAT)/faults/flat_two_corners.log) || true
	@$(call router,scripts/clock_tree.tcl,$(PLACED_SETTINGS) CORNERS="$(CLOCK_CORNER)" LABEL=clock_tree MODE=full TREE=1 \
		CLOCK_LIMITS="$(CLOCK_LIMITS_full)" SINK_EXCLUDE="$(SINK_EXCLUDE)",$(FLAT)/faults/clock_no_tree.log) || true
	@$(call router,scripts/idle_power.tcl,$(PLACED_SETTINGS) CORNERS="$(POWER_CORNER)" LABEL=idle_power MODE=full \
		WINDOWS="full:tests/cases/idle_power/foreign.saif idle:tests/cases/idle_power/foreign.saif" \
		ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE)) IDLE_LIMIT=$(IDLE_LIMIT) BREAKDOWN=0,$(FLAT)/faults/power_foreign.log) || true
	@$(call router,scripts/idle_power.tcl,$(FLAT_SETTINGS) CORNERS="$(POWER_CORNER)" LABEL=idle_power MODE=full \
		WINDOWS="full:$(POWER)/full.saif idle:$(POWER)/full.saif" \
		ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE)) IDLE_LIMIT=$(IDLE_LIMIT) BREAKDOWN=0,$(FLAT)/faults/power_no_idle.log) || true
