TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD = $(TOP_ROOT)/build/pxd_top
TOP_RESULTS = $(TOP_BUILD)/results

# tile abstract
TILE_VIEWS ?= $(TOP_ROOT)/build/pxd_tile/abstract
TILE_LEF ?= $(TILE_VIEWS)/pxd_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/pxd_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/pxd_tile_fast.lib
TILE_FINAL ?= $(TOP_ROOT)/build/pxd_tile/results/asap7/pxd_tile/base
TILE_GDS ?= $(TILE_FINAL)/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/pxd_top/config.mk \
  PXD_ROOT=$(TOP_ROOT) \
  TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
  TILE_LIB_FAST=$(TILE_LIB_FAST) \
  TILE_GDS=$(TILE_GDS) \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=4 \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_GDS):
	@echo "missing tile view $@ (make tile-eco and tile-abstract write it)" >&2
	@exit 1

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-timing top-flat-timing top-report top-check top-power-sources top-clean

top-synth: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

# global routing stops on overflow, and its hook stops on timing, before
# detailed routing starts
top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route $(TILE_GDS)
	$(TOP_ORFS) finish

# The ECO starts again from the routed database each time. Its result takes
# the place of the fill step's, and the final report and the GDS are made
# again from it.
top-eco: top-route $(TILE_GDS)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/pxd_top/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds

# both modes at both corners on a stage's database
TOP_TIMING_STAGE ?= 6_final

top-timing:
	$(foreach mode,func shift,$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/pxd_top/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TOP_TIMING_STAGE)_$(mode) TIMING_STAGE=$(TOP_TIMING_STAGE) \
	  TIMING_SDC=$(TOP_ROOT)/constraints/pxd_top.$(mode).sdc;)

# flat timing of both levels, one corner and one mode a session
FLAT_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT,\
  $(wildcard $(FLAT_LIBRARY_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*)))
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

top-flat-timing:
	@mkdir -p $(TOP_BUILD)/flat
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_LIBS_slow)"; else libs="$(FLAT_LIBS_fast)"; fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	  FLAT_SDC=$(TOP_ROOT)/constraints/pxd_top.$$mode.sdc \
	  TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	  TILE_NETLIST=$(TILE_FINAL)/6_final.v TILE_SPEF=$(TILE_FINAL)/6_final.spef \
	  sta -no_init -no_splash -exit $(TOP_ROOT)/scripts/flat_timing.tcl > $(TOP_BUILD)/flat/$$mode-$$corner.log 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL' $(TOP_BUILD)/flat/$$mode-$$corner.log || echo "FAIL: $$mode at $$corner did not finish"; \
	done; done; exit $$status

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
