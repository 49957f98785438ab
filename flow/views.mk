# Views for chip integration, from each level's finished database, in $(HANDOFF)/LEVEL. The partition's LEF and
# Liberty come from its views rule, which the top's own Liberty also reads, a mode and corner at a time.
HANDOFF := $(BUILD)/views
HANDOFF_RUNS := $(HANDOFF)/runs
HANDOFF_MODES := full half shift
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_LEVELS := rsl_port rsl_top
corner_role = $(firstword $(subst :, ,$(1)))
corner_kit = $(lastword $(subst :, ,$(1)))

# The partition's Liberty of a mode and corner, or of the corner alone where its views rule writes no mode.
# Expanded when a recipe runs, after that rule.
port_view = $(firstword $(wildcard $(VIEWS)/rsl_port_$(1)_$(2).lib $(VIEWS)/rsl_port_$(2)_$(1).lib) $(VIEWS)/rsl_port_$(2).lib)

.PHONY: views
views: $(HANDOFF)/views.done

# the inputs of each kind of session, so that a session runs again after an edit of its own
$(HANDOFF_RUNS)/timing.inputs: FORCE
	$(call stamp,flow/common/timing_view.tcl $(rsl_top_SDC),$(HANDOFF_MODES) $(HANDOFF_CORNERS))

$(HANDOFF_RUNS)/sdc.inputs: FORCE
	$(call stamp,flow/common/mode_sdc.tcl $(rsl_port_SDC) $(rsl_top_SDC),$(HANDOFF_CORNERS))

$(HANDOFF_RUNS)/layout.inputs: FORCE
	$(call stamp,flow/common/layout_views.tcl,)

# the top's constraints without the input drivers, which the timing model would count into every arc
$(HANDOFF_RUNS)/rsl_top.sdc: $(HANDOFF_RUNS)/timing.inputs
	grep -v set_driving_cell $(firstword $(rsl_top_SDC)) > $@
	cp $(wordlist 2,9,$(rsl_top_SDC)) $(@D)

# the top's Liberty, one session a mode and corner
define top_timing_view
$(HANDOFF_RUNS)/rsl_top_$(1)_$(call corner_role,$(2)).lib: $(rsl_top_BUILD)/final.done $(VIEWS)/views.done \
		$(HANDOFF_RUNS)/rsl_top.sdc
	VIEW_LIBS="$(call corner_libs,$(call corner_kit,$(2))) $(call macro_libs,$(rsl_top_MEMORIES)) \
		$$(call port_view,$(1),$(call corner_role,$(2)))" \
		DATABASE=$(abspath $(rsl_top_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(rsl_top_RESULTS)/6_final.spef) \
		VIEW_SDC=$(abspath $(HANDOFF_RUNS)/rsl_top.sdc) VIEW_MODE=$(1) VIEW_ROLE=$(call corner_role,$(2)) \
		VIEW_CELL=rsl_top VIEW_LIB=$$(abspath $$@) \
		$(LAYOUT_SHELL) flow/common/timing_view.tcl > $$(basename $$@).log 2>&1
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_timing_view,$(mode),$(corner)))))

# Each mode's constraints written out plain, a file for the mode or, where a corner changes them, one a corner.
# The macros' Liberty is that of the mode, as in the top's own views.
sdc_macro_libs = $(call macro_libs,$($(1)_MEMORIES)) $(if $(filter rsl_top,$(1)),$(call port_view,$(2),$(3)))

define mode_sdc
$(HANDOFF_RUNS)/$(1)_$(2).sdc.done: $($(1)_BUILD)/final.done $(VIEWS)/views.done $(HANDOFF_RUNS)/sdc.inputs
	@mkdir -p $(HANDOFF)/$(1)
	rm -f $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_$(2)_*.sdc
	SDC_SOURCE=$(firstword $($(1)_SDC)) SDC_MODE=$(2) SDC_DESIGN=$(1) \
		SDC_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(call corner_role,$(corner)))" \
		$(foreach corner,$(HANDOFF_CORNERS),SDC_LIBS_$(call corner_role,$(corner))="$(call corner_libs,$(call corner_kit,$(corner))) \
			$$(call sdc_macro_libs,$(1),$(2),$(call corner_role,$(corner)))") \
		DATABASE=$(abspath $($(1)_RESULTS)/6_final.odb) SDC_SPEF=$(abspath $($(1)_RESULTS)/6_final.spef) \
		SDC_OUT=$(abspath $(HANDOFF)/$(1)/$(1)_$(2)) \
		$(LAYOUT_SHELL) flow/common/mode_sdc.tcl > $(HANDOFF_RUNS)/$(1)_$(2).sdc.log 2>&1
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

# the top's LEF abstract, and each level's netlist with its physical cells and supplies
define layout_views
$(HANDOFF_RUNS)/$(1).layout.done: $($(1)_BUILD)/final.done $(HANDOFF_RUNS)/layout.inputs
	@mkdir -p $(HANDOFF)/$(1)
	DATABASE=$(abspath $($(1)_RESULTS)/6_final.odb) \
		VIEW_LEF=$(if $(filter rsl_top,$(1)),$(abspath $(HANDOFF)/$(1)/$(1).lef)) \
		VIEW_NETLIST=$(abspath $(HANDOFF)/$(1)/$(1)_physical.v) \
		$(LAYOUT_SHELL) flow/common/layout_views.tcl > $(HANDOFF_RUNS)/$(1).layout.log 2>&1
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call layout_views,$(level))))

HANDOFF_TOP_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_RUNS)/rsl_top_$(mode)_$(call corner_role,$(corner)).lib))

# The routed files are copied as the flow wrote them. The parasitics are those of the kit's one set of extraction
# rules, which serves every timing corner.
$(HANDOFF)/views.done: $(HANDOFF_TOP_LIBS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUNS)/$(level).layout.done \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RUNS)/$(level)_$(mode).sdc.done))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach kind,gds v spef,\
		cp $($(level)_BUILD)/final/$(level).$(kind) $(HANDOFF)/$(level)/$(level).$(kind) &&)) true
	cp $(VIEWS)/rsl_port.lef $(HANDOFF)/rsl_port/
	python3 scripts/collect_views.py --out $(HANDOFF)/rsl_port \
		--lib $(filter-out $(foreach corner,slow fast typical,$(VIEWS)/rsl_port_$(corner).lib),$(wildcard $(VIEWS)/rsl_port_*.lib)) \
		--modes "$(HANDOFF_MODES)" --corners "$(foreach corner,$(HANDOFF_CORNERS),$(call corner_role,$(corner)))"
	python3 scripts/collect_views.py --out $(HANDOFF)/rsl_top --lib $(HANDOFF_TOP_LIBS) \
		--modes "$(HANDOFF_MODES)" --corners "$(foreach corner,$(HANDOFF_CORNERS),$(call corner_role,$(corner)))"
	touch $@
	python3 scripts/collect_views.py --list $(HANDOFF)

# The partition's small views as the repository keeps them (views/rsl_port), each file's first line naming the
# target that writes it. signoff/rsl_port.toml compares the committed files with these ([[rebuilt]]).
COMMITTED_VIEWS := $(BUILD)/committed-views/rsl_port
COMMITTED_NOTE := generated by make committed-views from the routed partition; do not edit

.PHONY: committed-views
committed-views: $(VIEWS)/views.done $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RUNS)/rsl_port_$(mode).sdc.done)
	mkdir -p $(COMMITTED_VIEWS)
	sed '1s|^# generated-by: .*|# $(COMMITTED_NOTE)|' $(VIEWS)/rsl_port.lef > $(COMMITTED_VIEWS)/rsl_port.lef
	$(foreach corner,slow typical fast,sed '1s|^/\* generated-by: .* \*/|/* $(COMMITTED_NOTE) */|' \
		$(VIEWS)/rsl_port_$(corner).lib > $(COMMITTED_VIEWS)/rsl_port_$(corner).lib &&) true
	$(foreach mode,$(HANDOFF_MODES),cp $(HANDOFF)/rsl_port/rsl_port_$(mode).sdc $(COMMITTED_VIEWS)/ &&) true
	! grep -l -E 'generated-by' $(COMMITTED_VIEWS)/*
	ls -l $(COMMITTED_VIEWS)
