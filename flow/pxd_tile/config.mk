export DESIGN_NAME = pxd_tile
export PLATFORM = asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)
export TILE_FLOW
export TILE_COMMON = $(TILE_ROOT)/flow/common

# sources
TILE_MODULES = pxd_pkg pxd_clock_gate pxd_ring_node pxd_row_input pxd_tag_buffer pxd_scatter pxd_warp_queue pxd_tile
export VERILOG_FILES = $(foreach module,$(TILE_MODULES),$(TILE_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_ROOT)/constraints/pxd_tile.sdc

# libraries and corners
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
# Without the platform's adder map and with ABC mapping the unmapped logic
# itself, the carry and select paths come out shallower at this size.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# Rows start on a multiple of the row height, so the core begins 1.08 um up.
export DIE_AREA = 0 0 53.838 84.48
export CORE_AREA = 1.08 1.08 52.758 83.70
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/bands.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# M6 bands kept for the top, counted in M6 tracks from the die's south edge
export BAND_PERIOD_TRACKS = 120
export BAND_FIRST_TRACK = 40
export BAND_TRACKS = 40

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/detail_place.tcl

# clock tree and repair
# Hold is repaired 8 ps past zero, because hold inside a hardened block reads
# 4 to 6 ps worse in flat timing at the top than alone. Repair after the tree
# runs in the hook, once the SDC has been read again against the built tree's
# mean arrival. The tree is of BUFx12 alone, built for M5 wire values, which
# keeps the flops behind each clock gate within 13 ps of each other at SS.
export HOLD_SLACK_MARGIN = 8
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export TILE_SDC = $(SDC_FILE)

# routing
export FASTROUTE_TCL = $(TILE_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/post_global_route.tcl
