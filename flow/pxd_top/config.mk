export DESIGN_NAME = pxd_top
export PLATFORM = asap7

# design
export VERILOG_FILES = $(addprefix $(PXD_ROOT)/rtl/, \
  pxd_pkg.sv \
  pxd_clock_gate.sv \
  pxd_ring_node.sv \
  pxd_reset_sync.sv \
  pxd_ring_stage.sv \
  pxd_request_mirror.sv \
  pxd_core_arbiter.sv \
  pxd_egress.sv \
  pxd_top.sv)
# The flow reads the mode-free SDC, with scan_enable left free, so that its
# tree is built and the shift paths get hold repair.
export SDC_FILE = $(PXD_ROOT)/constraints/pxd_top.sdc

# tile abstract
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)

# corners and threshold voltages
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = pxd_tile
# Module names are kept, so that the floorplan finds each egress and the
# arbitration logic by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# The die follows the tile abstract: eight tiles 8 um apart with about 7 um
# margins, the port strip below them and 48 um of spine above, for the beat
# buses' horizontal tracks and their repeaters (runs/top_spine_depth.rst).
export DIE_AREA = 0 0 501.12 140.13
export CORE_AREA = 0.54 0.54 500.58 139.59
export POST_FLOORPLAN_TCL = $(PXD_ROOT)/flow/pxd_top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PXD_ROOT)/flow/pxd_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TILE_CHANNEL = 8
export PORT_STRIP_ROWS = 15
export EGRESS_DEPTH = 16
export ARBITER_UTILIZATION = 0.35
export ARBITER_DEPTH = 14
export RING_STAGE_DEPTH = 5.4
export PDN_TCL = $(PXD_ROOT)/flow/pxd_top/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PXD_ROOT)/flow/pxd_top/pins.tcl
# The pin placer's default mode left a pin outside its region (PPL-0107).
export PLACE_PINS_ARGS = -annealing
export PLACE_DENSITY = 0.45
# Routability inflation overfilled the egress regions and the placer diverged
# (GPL-0305). The spine's rows are about 11% used, and its congestion is the
# beat buses passing over it.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PXD_ROOT)/flow/pxd_top/global_place.tcl
export HOLD_SLACK_MARGIN = 20

# clock tree and repair
# The trunk and branches are built in the hook before the tree, which hands
# the tree builder the leaf nets. Repair runs in the hook after it, once the
# SDC has been read against the built tree.
export PRE_CTS_TCL = $(PXD_ROOT)/flow/pxd_top/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PXD_ROOT)/flow/pxd_top/post_cts.tcl
export TOP_SDC = $(PXD_ROOT)/constraints/pxd_top.sdc

# routing
# Signals route on M2 to M7, over the tiles on the M6 bands that their
# abstract leaves open, and M8 and M9 carry the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PXD_ROOT)/flow/pxd_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PXD_ROOT)/flow/pxd_top/post_global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PXD_ROOT)/flow/pxd_top/final_report.tcl
