export DESIGN_NAME = rsl_top
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)

# libraries, with the partition's abstract from its finished database
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(BLOCK_VIEWS)/rsl_port.lef
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(BLOCK_VIEWS)/rsl_port_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(BLOCK_VIEWS)/rsl_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(BLOCK_VIEWS)/rsl_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(BLOCK_VIEWS)/rsl_port.gds

# Registers stay RVT scan flops of the rising edge, which repair may size. The platform sets its own list after
# this file is read, so only override keeps this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* SDFL* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL

# floorplan
include $(FLOW_DIR)/rsl_top/outline.mk
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/common/unit_regions.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# after the taps: the west edge's rows beside the partitions blocked to cells, the others removed
export POST_TAPCELL_TCL = $(LEVEL_BUILD)/floorplan/blockages.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_top.tcl
export BAR_VIAS_TCL = $(FLOW_DIR)/common/bar_vias.tcl
export POST_PDN_TCL = $(LEVEL_BUILD)/floorplan/pins.tcl

# Placement removes the synthesized buffer trees and builds them anew.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# timing repair
export HOLD_SLACK_MARGIN = 10
# The top's shift-mode misses lie on crossings and scan links, whose other paths are tight in operation, where
# a hold cell sized at the fast corner took 30 to 70 ps of setup.
export SHIFT_HOLD_SETUP_FLOOR = 150
# The shift-mode passes check setup in shift mode alone. On T34 the timing ECO's pass put 159 cells on paths of
# mode all (setup -7.4 ps before it, -22.2 ps after) and left the three ends it aimed at as it found them; on T35 it
# put four cells, about 360 ps at SS, on one slot register's data path. Their new cells on paths left with less
# than this setup slack in mode all are taken out again.
export SHIFT_HOLD_SETUP_KEEP = 15
# the routed top gives SLVT cells with slack back to LVT down to this share, 2 points under the limit
export SLVT_SHARE = 26
export SKIP_REPORT_METRICS = 1
include $(FLOW_DIR)/common/backend.mk

# The top's tree is balanced to the partitions' inner insertion, and its skew is bounded, since every port path of
# the top counts from the registers' mean arrival. The tree is built without looking at the data paths: before the
# tree, port budgets count from the clock's source, so a timing-driven tree spends skew on them, and the skew it
# reserves for that takes up any limit under about 73 ps. The partitions' line outputs then needed hold cells on
# the broadcast trunks. The leaves aim at a 25 ps slew at the registers, where the libraries' pace gave 37.5 ps: on
# T26's placement that took about 100 ps off the core clock's insertion and brought the counters' branch, 10 to 30 ps
# late at both corners, to within 13 ps of the slot registers (record "Top clock tree: the leaves' slew").
include $(FLOW_DIR)/../tools/clock_tree.mk

# Hold from these inputs is repaired behind their input buffers, off the trunk that every path from the port shares.
# The notification's ready reaches the counters' queue logic through six gates, and only its short branches miss
# hold.
export HOLD_FREE_INPUTS = ntf_ready wch*_ready wch*_ack

# The partitions' scan clock pins are taken off the builder's scan tree and driven by a trunk of their own, since
# their timing views give the builder no insertion for them. The hook runs after the tree step's repair, which the
# trunk does not concern, so that this repair sees the same layout as without it.
export SCAN_TREE_TCL = $(FLOW_DIR)/common/scan_tree.tcl

# The flow's own repair on the global routes legalizes new buffers out of the units' regions, so the top repairs
# in a hook of its own that keeps them in.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/grt_post.tcl
