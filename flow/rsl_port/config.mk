export DESIGN_NAME = rsl_port
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Registers stay RVT scan flops of the rising edge, which repair may size. The platform sets its own list after
# this file is read, so only override keeps this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* SDFL* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL

# floorplan
include $(FLOW_DIR)/rsl_port/outline.mk
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/common/port_registers.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export BAR_VIAS_TCL = $(FLOW_DIR)/common/bar_vias.tcl
export POST_PDN_TCL = $(LEVEL_BUILD)/floorplan/pins.tcl

# Placement removes the synthesized buffer trees and builds them anew, so repair at the floorplan, with no wires,
# would only trade thresholds.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# timing repair
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
include $(FLOW_DIR)/common/backend.mk
