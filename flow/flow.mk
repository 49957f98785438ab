FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build

include tools/flow.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

rsl_port_RTL := $(call design_files,designs/rsl_port.json)
rsl_port_SDC := constraints/rsl_port.sdc
rsl_port_MACROS := fakeregfile_64x64 fakeram_256x64

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)

# the hook scripts that a level's configuration names
config_hooks = $(shell sed -n 's|.*$$(FLOW_DIR)/\([^ ]*\).*|flow/\1|p' flow/$(1)/config.mk)

# $(call check_floorplan,level,def)
check_floorplan = python3 scripts/check_floorplan.py --def $(2) --config flow/$(1)/config.mk \
	--limits signoff/$(1).limits.toml --pin-order flow/$(1)/pin_order.txt \
	$(foreach lef,$(CELL_LEFS) $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef),--lef $(lef))

# Stamps hold the hashes of a stage's inputs and are rewritten only when these change, so a stage runs again
# after an edit of its inputs and never for a file's date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define level_rules
$(1)_BUILD := $(BUILD)/$(1)
$(1)_NETLIST := $$($(1)_BUILD)/synth/$(1).v
$(1)_ORFS := $$($(1)_BUILD)/orfs
$(1)_RESULTS := $$(call orfs_results,$(1),$$($(1)_ORFS))
$(1)_ORFS_VARIABLES := LEVEL_BUILD=$$(abspath $$($(1)_BUILD)) FLOW_DIR=$$(abspath flow) \
	LEVEL_SDC=$$(abspath $$($(1)_SDC)) RTL_FILES="$$(abspath $$($(1)_RTL))"
$(1)_CONFIG := flow/$(1)/config.mk $$(call config_hooks,$(1))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) placed-def-$(1) check-floorplan-$(1) report-place-$(1) image-$(1)
synth-$(1): $$($(1)_NETLIST)
floorplan-$(1): $$($(1)_BUILD)/floorplan.done
place-$(1): $$($(1)_BUILD)/place.done
placed-def-$(1): $$($(1)_BUILD)/placed.def

$$($(1)_BUILD)/synth.inputs: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl,$(1) $$($(1)_MACROS))

$$($(1)_NETLIST): $$($(1)_BUILD)/synth.inputs
	@mkdir -p $$(@D)
	$$(call synthesize,$(1),$$($(1)_RTL),$$($(1)_SDC),$$(foreach macro,$$($(1)_MACROS),$$(PLATFORM_DIR)/lib/NLDM/$$(macro).lib),$$@,$$(@D))
	@grep -E '^(cells|registers|area|worst slack) ' $$(@D)/synth.log

$$($(1)_BUILD)/floorplan.inputs: FORCE
	$$(call stamp,$$($(1)_NETLIST) $$($(1)_SDC) flow/floorplan.py $$($(1)_CONFIG),)

$$($(1)_BUILD)/floorplan.done: $$($(1)_NETLIST) $$($(1)_BUILD)/floorplan.inputs
	python3 flow/floorplan.py --top $(1) --netlist $$($(1)_NETLIST) $$(foreach lef,$$(LEFS),--lef $$(lef)) \
		$$(foreach macro,$$($(1)_MACROS),--lef $$(PLATFORM_DIR)/lef/$$(macro).lef) \
		--tracks $$(PLATFORM_DIR)/openRoad/make_tracks.tcl --out $$($(1)_BUILD)/floorplan --pin-order flow/$(1)/pin_order.txt
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-1_synth do-floorplan,$$($(1)_ORFS_VARIABLES))
	touch $$@

$$($(1)_BUILD)/place.inputs: FORCE
	$$(call stamp,$$($(1)_CONFIG),)

$$($(1)_BUILD)/place.done: $$($(1)_BUILD)/floorplan.done $$($(1)_BUILD)/place.inputs
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),do-place,$$($(1)_ORFS_VARIABLES))
	touch $$@

$$($(1)_BUILD)/placed.def: $$($(1)_BUILD)/place.done
	DATABASE=$$(abspath $$($(1)_RESULTS)/3_place.odb) DEF=$$(abspath $$@) $$(LAYOUT_SHELL) flow/common/write_def.tcl

check-floorplan-$(1): $$($(1)_BUILD)/placed.def
	$$(call check_floorplan,$(1),$$<)

report-place-$(1): $$($(1)_BUILD)/place.done
	$$(call orfs,$(1),$$($(1)_ORFS),$$($(1)_NETLIST),run,$$($(1)_ORFS_VARIABLES) \
		RUN_SCRIPT=$$(abspath flow/common/report_timing.tcl) REPORT_STAGE=3_place) > $$($(1)_BUILD)/place_timing.txt
	@grep -E '^(wns|tns|R |L |SL ) ' $$($(1)_BUILD)/place_timing.txt

image-$(1): $$($(1)_BUILD)/placed.def
	IMAGE_LEFS="$$(LEFS) $$(foreach macro,$$($(1)_MACROS),$$(PLATFORM_DIR)/lef/$$(macro).lef)" \
		IMAGE_DEF=$$< IMAGE_FILE=runs/$(1)_placed.png QT_QPA_PLATFORM=offscreen openroad -exit flow/common/layout_image.tcl
endef

$(eval $(call level_rules,rsl_port))

# The checker must catch a misplaced macro, a pin on the wrong side or layer, a cell in a keep-out and a plain
# register in this layout.
FLOORPLAN_FAULTS := macro edge|macro pins|keep-out cells|pin sides|layers|scan flops
.PHONY: check-floorplan-faults
check-floorplan-faults:
	@mkdir -p $(BUILD)
	@! $(call check_floorplan,rsl_port,tests/cases/floorplan_bad/placed.def) > $(BUILD)/floorplan_faults.txt
	@test $$(grep -cE '^FAIL  ($(FLOORPLAN_FAULTS)) ' $(BUILD)/floorplan_faults.txt) -eq 6
	@echo "each planted floorplan fault was found"

.PHONY: FORCE
FORCE:
