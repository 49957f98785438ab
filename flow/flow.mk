FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build

include tools/flow.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partition
rsl_port_RTL := $(call design_files,designs/rsl_port.json)
rsl_port_SDC := constraints/rsl_port.sdc
rsl_port_MEMORIES := fakeregfile_64x64 fakeram_256x64
rsl_port_MACRO_LEFS := $(call macro_lefs,$(rsl_port_MEMORIES))
rsl_port_MACRO_LIBS := $(call macro_libs,$(rsl_port_MEMORIES))
rsl_port_IMAGE_WIDTH := 600

# The partition's abstract for the top: its LEF and timing views, each written in a session of its own from the
# finished database and its extracted wires. The views' constraints drop the input drivers, which the timing model
# would otherwise count into every arc. Each corner has a view for each mode (rsl_port_MODE_CORNER.lib) and one for
# the top (rsl_port_CORNER.lib), which reads a single view a corner in every mode. That one holds the arcs of
# operation (mode all, with both receive rates) and the scan clock's arcs of shift mode, where the scan clock
# passes the test multiplexers and carries the partition's own tree. Sign-off and chip integration read a copy
# (rsl_port_signoff_CORNER.lib) whose scan clock arcs hold only while test_mode is 1, so that in operation no input
# of the partition is taken for one that the scan clock captures. The layout keeps the view without the condition:
# its mode all holds test_mode at 0 and still times the scan clock's arcs into the partitions, apart from the
# functional clocks, so that their hold is repaired.
VIEWS := $(BUILD)/rsl_port/views
VIEW_CORNERS := slow:SS fast:FF typical:TT
VIEW_MODES := all full half shift
# each group's Liberty of the platform's release (the kit also ships a later SIMPLE_RVT at FF, which is not used)
LIB_RELEASE_AO := 211120
LIB_RELEASE_OA := 211120
LIB_RELEASE_SIMPLE := 211120
LIB_RELEASE_INVBUF := 220122
LIB_RELEASE_SEQ := 220123
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_$(LIB_RELEASE_$(group)).lib*)))

# top
rsl_top_RTL := $(call design_files,design.json)
rsl_top_SDC := constraints/rsl_top.sdc constraints/rsl_port_clock_arrival.tcl
rsl_top_MEMORIES := fakeregfile_32x46
rsl_top_MACRO_LEFS := $(call macro_lefs,$(rsl_top_MEMORIES)) $(VIEWS)/rsl_port.lef
# Synthesis, which times operation alone, takes the partition's view of operation, and the layout the view with the
# scan clock's arcs of shift mode.
rsl_top_MACRO_LIBS := $(call macro_libs,$(rsl_top_MEMORIES)) $(VIEWS)/rsl_port_all_slow.lib
rsl_top_LAYOUT_LIBS := $(VIEWS)/rsl_port_slow.lib $(VIEWS)/rsl_port_fast.lib
rsl_top_BLACKBOXES := rsl_port
rsl_top_IMAGE_WIDTH := 1200
rsl_top_KEEP := rsl_wch* rsl_cmpl rsl_ahb
rsl_top_OUTLINE_INPUTS := flow/rsl_port/pin_order.txt
rsl_top_OUTLINE_ARGS := --partition-pins flow/rsl_port/pin_order.txt
rsl_top_CHECK_ARGS := --partition rsl_port --partition-pins flow/rsl_port/pin_order.txt

# the hook scripts that a level's configuration names, and those of the stages from the clock tree on
hook_files = $(shell sed -n 's|.*$$(FLOW_DIR)/\([^ ]*\).*|flow/\1|p' $(1))
config_hooks = $(call hook_files,flow/$(1)/config.mk)
BACKEND_CONFIG := flow/common/backend.mk $(call hook_files,flow/common/backend.mk) tools/route_repair.tcl

# $(call check_floorplan,level,def)
check_floorplan = python3 scripts/check_floorplan.py --def $(2) --config flow/$(1)/config.mk \
	--limits signoff/$(1).limits.toml --pin-order flow/$(1)/pin_order.txt $($(1)_CHECK_ARGS) \
	$(foreach lef,$(CELL_LEFS) $($(1)_MACRO_LEFS),--lef $(lef))

# Stamps hold the hashes of a stage's inputs and are rewritten only when these change, so a stage runs again
# after an edit of its inputs and never for a file's date alone. CI's makes run side by side and may check the
# same stamp at once, so each writes its own temporary file, named after its shell.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$$$.new && { cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@; }
endef

# A lean build (LEAN_BUILD=1, as CI sets it) keeps only the databases that later targets read, and links the
# finished layout's files where a full build copies them: CI's disk held no more than about 7 GB of the full build,
# which stops at the top's last stage. A lean build cannot restart from the stages that it removed.
LEAN_BUILD ?= 0
lean_on := $(filter 1,$(LEAN_BUILD))
# after routing: every stage's database but the placed one (for the placed DEF and netlist) and the routed one
LEAN_ROUTED := 1_synth.odb 2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
	2_floorplan.odb 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb \
	4_1_cts.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb route.guide
# after the last stage: the routed and filled databases and the merged GDS, of which 6_final.gds is a copy, ahead of
# the timing ECO, which reads only 6_final, and after the ECO the layout from before it, which only run records read
LEAN_FINISHED := 5_route.odb 6_1_fill.odb 6_1_merged.gds
LEAN_TIMING_ECO := $(addprefix 6_final_routed.,odb def gds v spef sdc)
LEAN_COPY := $(if $(lean_on),ln -f,cp)
# $(call lean_remove,folder,files)
lean_remove = $(if $(lean_on),cd $(1) && rm -f $(2))

define level_rules
$(1)_BUILD := $(BUILD)/$(1)
$(1)_NETLIST := $$($(1)_BUILD)/synth/$(1).v
$(1)_ORFS := $$($(1)_BUILD)/orfs
$(1)_RESULTS := $$(call orfs_results,$(1),$$($(1)_ORFS))
$(1)_ORFS_VARIABLES := LEVEL_BUILD=$$(abspath $$($(1)_BUILD)) FLOW_DIR=$$(abspath flow) \
	LEVEL_SDC=$$(abspath $$(firstword $$($(1)_SDC))) RTL_FILES="$$(abspath $$($(1)_RTL))" \
	BLOCK_VIEWS=$$(abspath $$(VIEWS))
$(1)_CONFIG := flow/$(1)/config.mk $$(call config_hooks,$(1))
$(1)_VIEWS := $$(filter $$(BUILD)/%,$$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS))
$(1)_FLOORPLAN_ARGS = --top $(1) --netlist $$($(1)_NETLIST) $$(foreach lef,$$(LEFS) $$($(1)_MACRO_LEFS),--lef $$(lef)) \
	--tracks $$(TRACKS) --outline flow/$(1)/outline.mk --pin-order flow/$(1)/pin_order.txt $$($(1)_OUTLINE_ARGS)

.PHONY: synth-$(1) outline-$(1) floorplan-$(1) place-$(1) placed-def-$(1) check-floorplan-$(1) report-place-$(1) image-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
synth-$(1): $$($(1)_NETLIST)
floorplan-$(1): $$($(1)_BUILD)/floorplan.done
place-$(1): $$($(1)_BUILD)/place.done
cts-$(1): $$($(1)_BUILD)/cts.done
grt-$(1): $$($(1)_BUILD)/grt.done
route-$(1): $$($(1)_BUILD)/route.done
final-$(1): $$($(1)_BUILD)/final.done
placed-def-$(1): $$($(1)_BUILD)/placed.def

$$($(1)_BUILD)/synth.inputs: FORCE $$($(1)_VIEWS)
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_VIEWS),$$($(1)_MEMORIES) $$($(1)_BLACKBOXES) $$($(1)_KEEP))

$$($(1)_NETLIST): $$($(1)_BUILD)/synth.inputs
	@mkdir -p $$(@D)
	$$(call synthesize,$(1),$$($(1)_RTL),$$(firstword $$($(1)_SDC)),$$($(1)_MACRO_LIBS),$$@,$$(@D),$$($(1)_MACRO_LEFS),$$($(1)_BLACKBOXES),$$($(1)_KEEP))
	@grep -E '^(cells|registers|area|worst slack) ' $$(@D)/synth.log

# The outline is settled once, from the synthesis at the chosen size, and committed with the pin order that
# follows from it. Later runs keep both, and stop when the netlist no longer fits them.
outline-$(1): $$($(1)_NETLIST) $$($(1)_OUTLINE_INPUTS)
	python3 flow/floorplan.py $$($(1)_FLOORPLAN_ARGS) --write-outline

$$($(1)_BUILD)/floorplan.inputs: FORCE $$($(1)_VIEWS) $$($(1)_LAYOUT_LIBS)
	$$(call stamp,$$($(1)_NETLIST) $$($(1)_SDC) flow/floorplan.py flow/$(1)/pin_order.txt $$($(1)_CONFIG) $$($(1)_VIEWS) \
		$$($(1)_LAYOUT_LIBS),)

$$($(1)_BUILD)/floorplan.done: $$($(1)_NETLIST) $$($(1)_BUILD)/floorplan.inputs
	python3 flow/floorplan.py $$($(1)_FLOORPLAN_ARGS) --out $$($(1)_BUILD)/floorplan
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$(firstword $$($(1)_SDC)) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(if $$(word 2,$$($(1)_SDC)),cp $$(wordlist 2,9,$$($(1)_SDC)) $$($(1)_RESULTS))
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-1_synth do-floorplan,$$($(1)_ORFS_VARIABLES))
	touch $$@

$$($(1)_BUILD)/place.inputs: FORCE
	$$(call stamp,$$($(1)_CONFIG),)

$$($(1)_BUILD)/place.done: $$($(1)_BUILD)/floorplan.done $$($(1)_BUILD)/place.inputs
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-place,$$($(1)_ORFS_VARIABLES))
	touch $$@

# Clock tree, global route, detailed route and the finished layout, each from the database of the stage before.
# Global route is where a change is judged; detailed routing follows only from a clean global route.
$$($(1)_BUILD)/backend.inputs: FORCE
	$$(call stamp,$$(BACKEND_CONFIG) $$(firstword $$($(1)_SDC)),)

$$($(1)_BUILD)/cts.done: $$($(1)_BUILD)/place.done $$($(1)_BUILD)/backend.inputs
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-cts,$$($(1)_ORFS_VARIABLES))
	touch $$@

$$($(1)_BUILD)/grt.done: $$($(1)_BUILD)/cts.done
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-grt,$$($(1)_ORFS_VARIABLES))
	touch $$@

$$($(1)_BUILD)/route.done: $$($(1)_BUILD)/grt.done
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$$($(1)_ORFS_VARIABLES))
	$$(call lean_remove,$$($(1)_RESULTS),$$(LEAN_ROUTED))
	touch $$@

$$($(1)_BUILD)/final.done: $$($(1)_BUILD)/route.done
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-finish do-gds,$$($(1)_ORFS_VARIABLES))
	$$(call lean_remove,$$($(1)_RESULTS),$$(LEAN_FINISHED))
	$$(if $$(filter $(1),$$(TIMING_ECO_LEVELS)),$$(call timing_eco,$(1)))
	mkdir -p $$($(1)_BUILD)/final
	$$(foreach kind,def gds v spef sdc,$$(LEAN_COPY) $$($(1)_RESULTS)/6_final.$$(kind) $$($(1)_BUILD)/final/$(1).$$(kind) &&) true
	$$(call lean_remove,$$($(1)_RESULTS),$$(LEAN_TIMING_ECO))
	touch $$@

$$($(1)_BUILD)/final/$(1).v $$($(1)_BUILD)/final/$(1).def: $$($(1)_BUILD)/final.done

$$($(1)_BUILD)/placed.def: $$($(1)_BUILD)/place.done
	DATABASE=$$(abspath $$($(1)_RESULTS)/3_place.odb) DEF=$$(abspath $$@) $$(LAYOUT_SHELL) flow/common/write_def.tcl

check-floorplan-$(1): $$($(1)_BUILD)/placed.def
	$$(call check_floorplan,$(1),$$<)

report-place-$(1): $$($(1)_BUILD)/place_timing.txt
	@grep -E '^(wns|tns|worst|R |L |SL ) ' $$<

$$($(1)_BUILD)/place_timing.txt: $$($(1)_BUILD)/place.done flow/common/report_timing.tcl
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),run,$$($(1)_ORFS_VARIABLES) \
		RUN_SCRIPT=$$(abspath flow/common/report_timing.tcl) REPORT_STAGE=3_place) > $$@.new
	mv $$@.new $$@

# the gate's report on the level's last stage, for scripts/flow_gate.py
$$($(1)_BUILD)/gate.log: $$($(1)_BUILD)/final.done flow/common/gate_report.tcl
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),run,$$($(1)_ORFS_VARIABLES) \
		RUN_SCRIPT=$$(abspath flow/common/gate_report.tcl) REPORT_STAGE=6_final \
		REPORT_SPEF=$$(abspath $$($(1)_RESULTS)/6_final.spef) \
		REPORT_DRC=$$(abspath $$($(1)_ORFS)/reports/asap7/$(1)/base/5_route_drc.rpt)) > $$@.new
	mv $$@.new $$@

# a picture of the routed level, cut to 32 colours to stay small
.PHONY: image-routed-$(1)
image-routed-$(1): $$($(1)_BUILD)/final/$(1).def
	IMAGE_LEFS="$$(LEFS) $$($(1)_MACRO_LEFS)" IMAGE_DEF=$$< IMAGE_FILE=$$(abspath $$($(1)_BUILD))/routed.png \
		IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -exit flow/common/layout_image.tcl
	convert $$($(1)_BUILD)/routed.png -colors 32 PNG8:runs/$(1)_routed.png

# a picture of the placed level, cut to 32 colours to stay small
image-$(1): $$($(1)_BUILD)/placed.def
	IMAGE_LEFS="$$(LEFS) $$($(1)_MACRO_LEFS)" IMAGE_DEF=$$< IMAGE_FILE=$$(abspath $$($(1)_BUILD))/placed.png \
		IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -exit flow/common/layout_image.tcl
	convert $$($(1)_BUILD)/placed.png -colors 32 PNG8:runs/$(1)_placed.png
endef

$(eval $(call level_rules,rsl_port))
$(eval $(call level_rules,rsl_top))

# Both levels as far as the flow goes, each level's placed DEF for the early sign-off, and the gate over them.
FLOW_LEVELS := rsl_port rsl_top
.PHONY: flow-ci
flow-ci: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/placed.def $(BUILD)/$(level)/gate.log)
	python3 scripts/flow_gate.py --pending signoff/pending $(foreach level,$(FLOW_LEVELS),$(level)=$(BUILD)/$(level)/gate.log)

.PHONY: views-rsl_port
views-rsl_port: $(VIEWS)/views.done

$(VIEWS)/views.inputs: FORCE
	$(call stamp,$(rsl_port_SDC) flow/common/abstract.tcl scripts/gds_prefix_vias.py scripts/merge_views.py,\
		$(VIEW_CORNERS) $(VIEW_MODES) $(foreach corner,SS FF TT,$(call corner_libs,$(corner))))

# $(call write_view,corner:process,mode): one session; the first corner's session of mode all also writes the LEF,
# and each corner's of mode all the receive clocks' mean arrival
view_corner = $(firstword $(subst :, ,$(1)))
define write_view
	RSL_MODE=$(2) VIEW_LIBS="$(call corner_libs,$(lastword $(subst :, ,$(1)))) $(rsl_port_MACRO_LIBS)" \
		DATABASE=$(abspath $(rsl_port_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(rsl_port_RESULTS)/6_final.spef) \
		VIEW_SDC=$(abspath $(VIEWS)/rsl_port.sdc) VIEW_CELL=rsl_port \
		VIEW_LIB=$(abspath $(VIEWS))/rsl_port_$(2)_$(call view_corner,$(1)).lib \
		VIEW_ARRIVAL=$(if $(filter all,$(2)),$(abspath $(VIEWS))/arrival_$(call view_corner,$(1)).txt) \
		VIEW_LEF=$(if $(filter all:slow:%,$(2):$(1)),$(abspath $(VIEWS))/rsl_port.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_SHELL) flow/common/abstract.tcl > $(VIEWS)/$(2)_$(call view_corner,$(1)).log 2>&1

endef

$(VIEWS)/views.done: $(rsl_port_BUILD)/final.done $(VIEWS)/views.inputs
	grep -v set_driving_cell $(rsl_port_SDC) > $(VIEWS)/rsl_port.sdc
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call write_view,$(corner),$(mode))))
	$(foreach corner,$(VIEW_CORNERS),python3 scripts/merge_views.py --base $(VIEWS)/rsl_port_all_$(call view_corner,$(corner)).lib \
		--clock-view $(VIEWS)/rsl_port_shift_$(call view_corner,$(corner)).lib --clock scan_clk \
		--out $(VIEWS)/rsl_port_$(call view_corner,$(corner)).lib && \
		python3 scripts/merge_views.py --base $(VIEWS)/rsl_port_all_$(call view_corner,$(corner)).lib \
		--clock-view $(VIEWS)/rsl_port_shift_$(call view_corner,$(corner)).lib --clock scan_clk --when test_mode \
		--out $(VIEWS)/rsl_port_signoff_$(call view_corner,$(corner)).lib &&) true
	klayout -zz -r scripts/gds_prefix_vias.py -rd input=$(rsl_port_BUILD)/final/rsl_port.gds \
		-rd output=$(VIEWS)/rsl_port.gds -rd prefix=rsl_port_
	touch $@

# The top's link-port clocks take the receive clocks' mean arrival in the partition from a committed file, which
# this target writes again from the partition's views.
.PHONY: clock-arrival
clock-arrival: $(VIEWS)/views.done
	python3 scripts/write_clock_arrival.py $(foreach corner,slow typical fast,--$(corner) $(VIEWS)/arrival_$(corner).txt) \
		--source "commit $$(git rev-parse --short HEAD)" --out constraints/rsl_port_clock_arrival.tcl

$(VIEWS)/rsl_port.lef $(VIEWS)/rsl_port_all_slow.lib $(VIEWS)/rsl_port_slow.lib $(VIEWS)/rsl_port_fast.lib \
	$(VIEWS)/rsl_port.gds: $(VIEWS)/views.done

# The checker must catch, at the partition, a misplaced macro, a pin on the wrong side or layer, a cell in a
# keep-out and a plain register, and at the top a partition out of its row or turned, a row beside the partitions
# that no blockage covers, a memory facing away from its logic, a link pin off its partition's pin, two channels' pins
# interleaved and link ports wired straight to their partition. Each listed rule fails exactly once.
FLOORPLAN_FAULTS_rsl_port := macro edge|macro pins|keep-out cells|pin sides|layers|scan flops
FLOORPLAN_FAULTS_rsl_top := partition row|partition R0|partition band|macro pins|link pins|channel slots|port buffers
.PHONY: check-floorplan-faults
check-floorplan-faults: $(rsl_top_VIEWS)
	@mkdir -p $(BUILD)
	@$(foreach level,rsl_port rsl_top,\
		! $(call check_floorplan,$(level),tests/cases/floorplan_$(if $(filter rsl_top,$(level)),top_)bad/placed.def) \
			> $(BUILD)/floorplan_faults_$(level).txt && \
		test $$(grep -cE '^FAIL  ($(FLOORPLAN_FAULTS_$(level))) ' $(BUILD)/floorplan_faults_$(level).txt) \
			-eq $$(echo '$(FLOORPLAN_FAULTS_$(level))' | tr '|' '\n' | wc -l) &&) true
	@echo "each planted floorplan fault was found"

.PHONY: FORCE
FORCE:
