TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD = $(TOP_ROOT)/build/pxd_top
TOP_RESULTS = $(TOP_BUILD)/results

# tile abstract
TILE_VIEWS ?= $(TOP_ROOT)/build/pxd_tile/abstract
TILE_LEF ?= $(TILE_VIEWS)/pxd_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/pxd_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/pxd_tile_fast.lib

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/pxd_top/config.mk \
  PXD_ROOT=$(TOP_ROOT) \
  TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
  TILE_LIB_FAST=$(TILE_LIB_FAST) \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=4 \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST):
	@echo "missing tile view $@ (make tile-abstract writes it)" >&2
	@exit 1

.PHONY: top-synth top-floorplan top-place top-report top-check top-power-sources top-clean

top-synth: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/pxd_top/report.tcl \
	  RUN_LOG_NAME_STEM=report_place REPORT_STAGE=3_place

TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb

top-check: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_floorplan CHECK_DB=$(TOP_CHECK_DB)

top-power-sources: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/pxd_top/power_sources.tcl \
	  RUN_LOG_NAME_STEM=power_sources SOURCES_DB=$(TOP_RESULTS)/2_floorplan.odb \
	  SOURCES_FILE=$(TOP_BUILD)/power_sources.toml

top-clean:
	rm -rf $(TOP_BUILD)
