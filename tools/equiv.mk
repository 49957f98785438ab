EQUIVALENCE := eqcheck
REFERENCE := gatesyn ref
EQUIV_THREADS := $(FLOW_THREADS)
EQUIV_WALL_S := 1800

# Scan is held off. The scan outputs are left out of both designs, because the RTL ties them low and the chains
# drive them in the layout.
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

EQUIV_CELL_LIBS = $(call corner_libs,SS)
rsl_port_DESIGN := designs/rsl_port.json
rsl_top_DESIGN := design.json

# $(call equiv,level,netlist,job folder[,reference,stages]): the job, the checker's run and the verdict, last. The
# reference and the synthesis stages are the level's own unless others are named (those of a changed RTL).
equiv = python3 tools/equiv_job.py prepare --top $(1) --design $($(1)_DESIGN) \
	--reference $(or $(4),$(BUILD)/$(1)/equiv/ref.v) --netlist $(2) --stages $(or $(5),$(BUILD)/$(1)/synth/stages) \
	$(foreach lib,$(EQUIV_CELL_LIBS) $($(1)_MACRO_LIBS),--lib $(lib)) \
	$(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	--wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) --out $(3) && \
	{ (cd $$(realpath $(3)) && $(EQUIVALENCE) --config job.yaml) > $(3)/eqcheck.out 2>&1; \
	python3 tools/equiv_job.py verdict $(1) $(3) $$?; }

# $(call write_reference,level,sources,reference): the RTL as read, with the hardened partition as a black box. Its
# timing view stands for the box in the check, as it does in synthesis.
write_reference = $(REFERENCE) --top $(1) --threads $(EQUIV_THREADS) $(foreach lib,$(EQUIV_CELL_LIBS) $(filter-out $(BUILD)/%,$($(1)_MACRO_LIBS)),--lib $(lib)) \
	$(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	--findings $(dir $(3))ref.findings -o $(3) $(2) > $(dir $(3))ref.log 2>&1

define equiv_rules
$$(BUILD)/$(1)/equiv/ref.inputs: FORCE
	$$(call stamp,$$($(1)_RTL) $$(filter-out $$(BUILD)/%,$$($(1)_MACRO_LIBS)),$$($(1)_BLACKBOXES) $$(EQUIV_REMOVED_PORTS))

$$(BUILD)/$(1)/equiv/ref.v: $$(BUILD)/$(1)/equiv/ref.inputs
	$$(call write_reference,$(1),$$($(1)_RTL),$$@)

.PHONY: equiv-$(1)
equiv-$(1): $$(BUILD)/$(1)/equiv/ref.v $$($(1)_NETLIST) $$($(1)_EQUIV_NETLIST) $$($(1)_VIEWS)
	@$$(call equiv,$(1),$$($(1)_EQUIV_NETLIST),$$(BUILD)/$(1)/equiv/$$(basename $$(notdir $$($(1)_EQUIV_NETLIST))))
endef

$(eval $(call equiv_rules,rsl_port))
$(eval $(call equiv_rules,rsl_top))

.PHONY: equiv equiv-fault
equiv: equiv-rsl_port equiv-rsl_top

# one gate before the partition's credit register changed, which the check must find
EQUIV_FAULT := $(BUILD)/rsl_port/equiv/changed_gate

equiv-fault: $(BUILD)/rsl_port/equiv/ref.v $(rsl_port_NETLIST) $(rsl_port_EQUIV_NETLIST)
	@mkdir -p $(FAULTS)
	python3 tests/cases/checks/netlist_fault.py swap $(rsl_port_EQUIV_NETLIST) lnk_credit $(EQUIV_FAULT).v
	@$(call expect_fail,equiv,$(call equiv,rsl_port,$(EQUIV_FAULT).v,$(EQUIV_FAULT)),equiv rsl_port: not equivalent .exit 1)
