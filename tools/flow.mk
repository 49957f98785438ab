FLOW_THREADS := 4
SYNTHESIS := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_SHELL := $(LAYOUT_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# $(call synthesize,top,sources,constraints,macro libraries,netlist,report folder,macro LEFs,black boxes,kept modules)
# The inner stages go to stages/ in the report folder, where the equivalence check takes them as hints.
synthesize = rm -rf $(6)/stages && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_MACRO_LIBS="$(4)" SYNTH_NETLIST=$(5) SYNTH_REPORTS=$(6) SYNTH_MACRO_LEFS="$(7)" \
	SYNTH_BLACKBOXES="$(8)" SYNTH_KEEP_MODULES="$(9)" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_STAGES=$(6)/stages \
	$(SYNTHESIS) tools/synth.tcl > $(6)/synth.log 2>&1

# $(call orfs,level,work folder,netlist,targets,variables[,variant]): the stock Makefile on the router, from the given
# netlist, in the variant base unless another is named (the functional ECO has one of its own). The -o options keep
# it from synthesizing again: the caller copies the netlist into its results folder. Its stage targets have no
# prerequisites among them, so it runs with -j1 even where the caller runs make -j.
orfs_results = $(2)/results/asap7/$(1)/$(or $(3),base)
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(2)) FLOW_VARIANT=$(or $(6),base) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
	ROUTE_REPAIR_TCL=$(abspath tools/route_repair.tcl) ECO_PATCH_TCL=$(abspath tools/eco_patch.tcl) \
	SYNTH_NETLIST_FILES=$(abspath $(3)) $(5) \
	-o $(abspath $(call orfs_results,$(1),$(2),$(6)))/1_2_yosys.v -o $(abspath $(call orfs_results,$(1),$(2),$(6)))/1_2_yosys.sdc \
	$(4)
