TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD = $(TOP_ROOT)/build/pxd_top
TOP_RESULTS = $(TOP_BUILD)/results

# tile abstract
TILE_VIEWS ?= $(TOP_ROOT)/build/pxd_tile/abstract
TILE_LEF ?= $(TILE_VIEWS)/pxd_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/pxd_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/pxd_tile_fast.lib
TILE_LIB_SLOW_MIN ?= $(TILE_VIEWS)/pxd_tile_slow_min.lib
TILE_LIB_FAST_MIN ?= $(TILE_VIEWS)/pxd_tile_fast_min.lib
TILE_FINAL ?= $(TOP_ROOT)/build/pxd_tile/results/asap7/pxd_tile/base
TILE_GDS ?= $(TILE_FINAL)/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Thread counts, pinned so that a run repeats exactly. In make signoff the
# top's stages run beside the tile's sign-off and cheap checks (6 cores) only
# while they are mostly single-threaded, and its detailed routing runs alone:
# at 8 threads it took 1 h 43 min and 11.7 CPU hours with a 25 GB peak (run
# top_spine_48), so 12 threads fit the 15 cores and the memory. The ECO runs
# alone at 14.
TOP_CORES ?= 12
TOP_ECO_CORES ?= 14

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/pxd_top/config.mk \
  PXD_ROOT=$(TOP_ROOT) \
  TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
  TILE_LIB_FAST=$(TILE_LIB_FAST) \
  TILE_LIB_SLOW_MIN=$(TILE_LIB_SLOW_MIN) \
  TILE_LIB_FAST_MIN=$(TILE_LIB_FAST_MIN) \
  TILE_GDS=$(TILE_GDS) \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_SLOW_MIN) $(TILE_LIB_FAST_MIN) $(TILE_GDS):
	@echo "missing tile view $@ (make tile-eco and tile-abstract write it)" >&2
	@exit 1

.PHONY: top-slew-census top-clock-census top-synth top-floorplan top-place top-cts top-route top-final top-eco top-timing top-flat-timing top-report top-check top-power-sources top-sources-check top-clean

# Each stage restarts when the content of its inputs changes, the tile's
# views included, by the digest rule in flow/flow.mk.
TOP_STAMPS = $(TOP_BUILD)/stamps
top_digest = $(call digest,$(TOP_STAMPS)/$(1).md5,$(2))

TOP_RTL = $(foreach module,pxd_pkg pxd_clock_gate pxd_ring_node pxd_reset_sync pxd_ring_stage pxd_request_mirror pxd_core_arbiter pxd_egress pxd_top,$(TOP_ROOT)/rtl/$(module).sv)
TOP_HOOKS = $(TOP_ROOT)/flow/pxd_top
TOP_SETTINGS = $(TOP_HOOKS)/config.mk $(TOP_ROOT)/constraints/pxd_top.sdc
$(eval $(call top_digest,synth,$(TOP_SETTINGS) $(TOP_RTL) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)))
$(eval $(call top_digest,floorplan,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/,post_floorplan.tcl floorplan.tcl pdn.tcl bumps.tcl) $(TOP_ROOT)/flow/common/scan_swap.tcl))
$(eval $(call top_digest,place,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/,pins.tcl global_place.tcl) $(TOP_ROOT)/flow/common/scan_stitch.tcl))
$(eval $(call top_digest,cts,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/,clock_tree.tcl post_cts.tcl tile_min_views.tcl) $(TILE_LIB_SLOW_MIN) $(TILE_LIB_FAST_MIN)))
$(eval $(call top_digest,route,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/,pre_global_route.tcl post_global_route.tcl tile_min_views.tcl)))
$(eval $(call top_digest,final,$(TOP_SETTINGS) $(TOP_HOOKS)/final_report.tcl $(TILE_GDS)))
$(eval $(call top_digest,eco,$(TOP_SETTINGS) $(addprefix $(TOP_HOOKS)/,eco_extract.tcl eco.tcl tile_min_views.tcl) $(TOP_ROOT)/flow/common/signal_slew.tcl))
$(eval $(call top_digest,eco_repair,$(TOP_SETTINGS) $(TOP_HOOKS)/eco_route_repair.tcl))

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_STAMPS)/final.done
top-eco: $(TOP_STAMPS)/eco_repair.done

# stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.md5 | $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.md5
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.md5 | $(TILE_LIB_SLOW_MIN) $(TILE_LIB_FAST_MIN)
	$(TOP_ORFS) do-cts

# global routing stops on overflow, and its hook stops on timing, before
# detailed routing starts
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.md5
	$(TOP_ORFS) do-route

$(TOP_STAMPS)/final.done: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.md5 | $(TILE_GDS)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	touch $@

# The ECO starts again from the routed database each time, on its own
# extraction of it, and routes only the nets that its repair changes. Its
# result takes the place of the fill step's, and the final report and the GDS
# are made again from it. It runs alone, at TOP_ECO_CORES threads.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/eco.md5
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds
	touch $@

# Routing violations that the ECO leaves are repaired on its database, and
# the final report and the GDS are made again; with none, the database is
# left as it is.
$(TOP_STAMPS)/eco_repair.done: $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/eco_repair.md5
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(TOP_HOOKS)/eco_route_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds
	touch $@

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

# slew census of a stage before detailed routing (scripts/slew_census.tcl)
TOP_CENSUS_STAGE ?= 5_1_grt

top-slew-census:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/slew_census.tcl \
	  RUN_LOG_NAME_STEM=slew_census_$(TOP_CENSUS_STAGE) CENSUS_STAGE=$(TOP_CENSUS_STAGE)

# clock-net detours and clock-pin slews at SS on the global-route database
# (scripts/clock_route_census.tcl), to judge a tree before detailed routing
top-clock-census:
	CENSUS_DB=$(TOP_RESULTS)/5_1_grt.odb CENSUS_BLOCK=$(TILE_LIB_SLOW) CENSUS_SDC=$(TOP_ROOT)/constraints/pxd_top.func.sdc \
	  openroad -no_init -threads 1 -exit $(TOP_ROOT)/scripts/clock_route_census.tcl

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

# the sign-off configuration's IR source points against the floorplan's bumps
top-sources-check: top-power-sources
	python3 $(TOP_ROOT)/scripts/check_power_sources.py $(TOP_ROOT)/signoff/pxd_top.toml $(TOP_BUILD)/power_sources.toml

top-clean:
	rm -rf $(TOP_BUILD)

# views for integration, one corner a session
TOP_VIEWS = $(TOP_BUILD)/abstract
TOP_ABSTRACT = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/pxd_top/abstract.tcl ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb \
  ABSTRACT_DIR=$(TOP_VIEWS) ABSTRACT_SDC=$(TOP_ROOT)/constraints/pxd_top.func.sdc TILE_LIB_TYPICAL=$(TILE_VIEWS)/pxd_tile_typical.lib

.PHONY: top-abstract top-scan-check

top-abstract:
	$(TOP_ABSTRACT) RUN_LOG_NAME_STEM=abstract_lef ABSTRACT_VIEW=lef
	$(TOP_ABSTRACT) RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_VIEW=slow
	$(TOP_ABSTRACT) RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_VIEW=fast
	$(TOP_ABSTRACT) RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_VIEW=typical

# scan shift through the spine's chains and every tile's, on both final netlists
top-scan-check:
	python3 $(TOP_ROOT)/scripts/scan_shift.py --top pxd_top --netlist $(TOP_RESULTS)/6_final.v \
	  --chains $(TOP_BUILD)/reports/scan_chains.rpt --macro pxd_tile --macro-netlist $(TILE_FINAL)/6_final.v \
	  --macro-chains $(TOP_ROOT)/build/pxd_tile/reports/asap7/pxd_tile/base/scan_chains.rpt --work $(TOP_BUILD)/scan_shift
