# pxd: rtl to signed-off layout in asap7

SIGNOFF ?= signoff
LEVELS := pxd_tile pxd_top

.PHONY: help test function mutants signoff handoff model xcheck vt-check tile-abstract-placed tile-instance-ir tile-workload-ir ir-budget pictures package-power top-clock-arrival view-check view-check-tests clock-slew-check clock-slew-tests

help:
	@echo "make test       checks run on every landing (function, mutants, tile placement, early sign-off, proofs)"
	@echo "make function   lock, design and bench at both levels"
	@echo "make mutants    mutants at both levels"
	@echo "make model      protocol models (outside CI)"
	@echo "make proofs     unbounded proofs of the tile's tag-buffer bounds (in the landing checks)"
	@echo "make xcheck     four-state simulation: no control output unknown after reset"
	@echo "make vt-check   SLVT share of the final tile and top"
	@echo "make signoff    both levels to GDS, the whole sign-off of each, the own checks and the hand-off views"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, IR maps and power table in build/handoff"
	@echo "make view-check each level's timing views against its final netlist and sign-off's extraction"
	@echo "make clock-slew-check  every clock-network pin of both levels against the clock-path limit, each corner and mode"

-include flow/flow.mk
-include flow/top.mk
-include model/model.mk
-include formal/proofs.mk

# landing checks
test:
	scripts/landing_checks.sh

# function checks
function:
	$(SIGNOFF) run signoff/pxd_tile.toml --only lock,design,bench
	$(SIGNOFF) run signoff/pxd_top.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/pxd_tile.toml --only mutants
	$(SIGNOFF) run signoff/pxd_top.toml --only mutants

# tile views from the placed database, for the landing checks' synthesis
# of the top, which needs only the tile's pins and arcs
TILE_PLACED_VIEWS = build/pxd_tile/abstract_placed

tile-abstract-placed: tile-place
	$(foreach view,lef slow fast typical,$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pxd_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_placed_$(view) ABSTRACT_DB=$(TILE_RESULTS)/3_place.odb ABSTRACT_DIR=$(CURDIR)/$(TILE_PLACED_VIEWS) ABSTRACT_SDC=$(CURDIR)/constraints/pxd_tile.func.sdc ABSTRACT_VIEW=$(view) &&) true

# project checks
xcheck:
	scripts/xcheck.sh

# the tile's power and IR with each instance's own activity, under the
# virus and under the sustained workload, and the scatter's drop in both
tile-instance-ir:
	python3 scripts/tile_instance_ir.py --parallel 2 --cores 3

tile-workload-ir:
	python3 scripts/tile_instance_ir.py --run workload --parallel 2 --cores 3
	python3 scripts/scatter_ir.py

# both levels' virus IR added per rail, against the limit at 1.25 times the current
ir-budget:
	python3 scripts/ir_budget.py --run-name '$(RUN_NAME)'

# IR maps under the virus, and layout pictures of the final tile, its
# scatter marked, and of the final top
PICTURES = build/pictures
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

pictures:
	python3 scripts/ir_maps.py --out $(PICTURES)
	LAYOUT_DB=$(TILE_FINAL_DB) LAYOUT_IMAGE=$(PICTURES)/layout_tile.png LAYOUT_HEIGHT_PX=420 \
	  LAYOUT_HIGHLIGHT='*u_scatter*' $(LAYOUT_PICTURE)
	LAYOUT_DB=$(TOP_FINAL_DB) LAYOUT_IMAGE=$(PICTURES)/layout_top.png LAYOUT_HEIGHT_PX=300 $(LAYOUT_PICTURE)
	test -s $(PICTURES)/layout_tile.png && test -s $(PICTURES)/layout_top.png

# virus power and current of each tile instance, with the bumps over it
PACKAGE = build/package

package-power:
	@mkdir -p $(PACKAGE)
	BUMP_DB=$(TOP_FINAL_DB) BUMP_FILE=$(PACKAGE)/bumps.csv openroad -no_splash -exit scripts/bump_map.tcl
	python3 scripts/tile_virus_power.py --bumps $(PACKAGE)/bumps.csv --out $(PACKAGE) --run-name '$(RUN_NAME)'

TILE_FINAL_DB = build/pxd_tile/results/asap7/pxd_tile/base/6_final.odb
TOP_FINAL_DB = build/pxd_top/results/6_final.odb

vt-check:
	CHECK_DB=$(TILE_FINAL_DB) openroad -no_splash -exit scripts/check_vt_share.tcl
	CHECK_DB=$(TOP_FINAL_DB) openroad -no_splash -exit scripts/check_vt_share.tcl

# sign-off from a clean checkout
signoff:
	scripts/full_signoff.sh

# clock arrival at every tile's clock pin against the top's own registers,
# at each corner
VIEW_SS = slow
VIEW_TT = typical
VIEW_FF = fast

top-clock-arrival:
	@$(foreach corner,SS TT FF,ARRIVAL_CORNER=$(corner) ARRIVAL_NETLIST=$(basename $(TOP_FINAL_DB)).v \
	  ARRIVAL_LIBS="$(call flat_libs,$(corner)) build/pxd_tile/abstract/pxd_tile_$(VIEW_$(corner)).lib" \
	  ARRIVAL_SPEF=build/signoff/pxd_top/parasitics/$(corner).spef ARRIVAL_SDC=constraints/pxd_top.func.sdc \
	  sta -no_init -no_splash -exit scripts/tile_clock_arrival.tcl | grep '^$(corner):' &&) true

# views for integration, from the final databases and sign-off's own
# extraction; HANDOFF_BUILD points it at another build folder
HANDOFF_BUILD ?= build
HANDOFF ?= $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_TILE = $(HANDOFF_BUILD)/pxd_tile/results/asap7/pxd_tile/base
HANDOFF_TOP = $(HANDOFF_BUILD)/pxd_top/results
HANDOFF_SDC = openroad -no_splash -exit scripts/handoff_sdc.tcl
CORNERS = SS TT FF
VIEWS = slow fast typical
MODES = func shift

# timing views against the level's own timing: the final netlist with
# sign-off's extraction at each corner, under the SDC the views were
# written from (scripts/view_figures.tcl), compared by scripts/view_check.py
VIEW_CHECK = $(HANDOFF_BUILD)/view_check
VIEW_CHECK_EXPLAINED = runs/view_check_explained.csv
VIEW_CHECK_TILE_VIEWS = $(HANDOFF_BUILD)/pxd_tile/abstract
VIEW_CHECK_TOP_VIEWS = $(HANDOFF_BUILD)/pxd_top/abstract
VIEW_FIGURES = sta -no_init -no_splash -exit scripts/view_figures.tcl

view-check:
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_CHECK)/figures
	$(foreach corner,$(CORNERS),VIEW_LIBS="$(call flat_libs,$(corner))" VIEW_NETLIST=$(HANDOFF_TILE)/6_final.v \
	  VIEW_SPEF=$(HANDOFF_BUILD)/signoff/pxd_tile/parasitics/$(corner).spef VIEW_SDC=constraints/pxd_tile.func.sdc \
	  VIEW_OUT=$(VIEW_CHECK)/figures/pxd_tile_$(corner).csv $(VIEW_FIGURES) > $(VIEW_CHECK)/figures/pxd_tile_$(corner).log 2>&1 &&) true
	$(foreach corner,$(CORNERS),VIEW_LIBS="$(call flat_libs,$(corner))" VIEW_BLOCKS=$(VIEW_CHECK_TILE_VIEWS)/pxd_tile_$(VIEW_$(corner)).lib \
	  VIEW_NETLIST=$(HANDOFF_TOP)/6_final.v VIEW_SPEF=$(HANDOFF_BUILD)/signoff/pxd_top/parasitics/$(corner).spef \
	  VIEW_SDC=constraints/pxd_top.func.sdc VIEW_OUT=$(VIEW_CHECK)/figures/pxd_top_$(corner).csv \
	  $(VIEW_FIGURES) > $(VIEW_CHECK)/figures/pxd_top_$(corner).log 2>&1 &&) true
	python3 scripts/view_check.py --level pxd_tile --out $(VIEW_CHECK)/pxd_tile --explained $(VIEW_CHECK_EXPLAINED) \
	  $(foreach corner,$(CORNERS),--corner $(corner) $(VIEW_CHECK_TILE_VIEWS)/pxd_tile_$(VIEW_$(corner)).lib \
	    $(VIEW_CHECK_TILE_VIEWS)/pxd_tile_$(VIEW_$(corner))_min.lib $(VIEW_CHECK)/figures/pxd_tile_$(corner).csv) \
	  > $(VIEW_CHECK)/pxd_tile.log; status=$$?; tail -n 3 $(VIEW_CHECK)/pxd_tile.log; \
	python3 scripts/view_check.py --level pxd_top --out $(VIEW_CHECK)/pxd_top --explained $(VIEW_CHECK_EXPLAINED) \
	  $(foreach corner,$(CORNERS),--corner $(corner) $(VIEW_CHECK_TOP_VIEWS)/pxd_top_$(VIEW_$(corner)).lib \
	    $(VIEW_CHECK_TOP_VIEWS)/pxd_top_$(VIEW_$(corner))_min.lib $(VIEW_CHECK)/figures/pxd_top_$(corner).csv \
	    --macro pxd_tile $(corner) $(VIEW_CHECK_TILE_VIEWS)/pxd_tile_$(VIEW_$(corner)).lib) \
	  > $(VIEW_CHECK)/pxd_top.log; top=$$?; tail -n 3 $(VIEW_CHECK)/pxd_top.log; \
	  echo "view check: pxd_tile $$( [ $$status = 0 ] && echo PASS || echo FAIL), pxd_top $$( [ $$top = 0 ] && echo PASS || echo FAIL)"; \
	  test $$status = 0 && test $$top = 0

# the view check's own cases: each bad case must fail, the good one pass
view-check-tests:
	tests/view_check/run.sh

# every pin of both levels' clock networks against the clock-path transition
# limit of their SDC, at SS, TT and FF in func and shift, on the final
# netlists and sign-off's extraction (scripts/clock_slew_check.sh)
clock-slew-check:
	BUILD=$(HANDOFF_BUILD) scripts/clock_slew_check.sh

# the clock slew check's own cases: each bad case must fail, the good one pass
clock-slew-tests:
	tests/clock_slew/run.sh

handoff: view-check
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pxd_tile $(HANDOFF)/pxd_top $(HANDOFF)/ir $(HANDOFF)/power $(HANDOFF_LOGS)
	cp $(HANDOFF_TILE)/6_final.gds $(HANDOFF)/pxd_tile/pxd_tile.gds
	cp $(HANDOFF_TILE)/6_final.v $(HANDOFF)/pxd_tile/pxd_tile.v
	cp $(HANDOFF_BUILD)/pxd_tile/abstract/pxd_tile.lef $(HANDOFF)/pxd_tile/
	$(foreach view,$(VIEWS),cp $(HANDOFF_BUILD)/pxd_tile/abstract/pxd_tile_$(view).lib $(HANDOFF_BUILD)/pxd_tile/abstract/pxd_tile_$(view)_min.lib $(HANDOFF)/pxd_tile/ &&) true
	$(foreach corner,$(CORNERS),cp $(HANDOFF_BUILD)/signoff/pxd_tile/parasitics/$(corner).spef $(HANDOFF)/pxd_tile/pxd_tile_$(corner).spef &&) true
	$(foreach mode,$(MODES),SDC_LIBS="$(FLAT_LIBS_slow)" SDC_DB=$(HANDOFF_TILE)/6_final.odb \
	  SDC_SPEF=$(HANDOFF)/pxd_tile/pxd_tile_SS.spef SDC_MODE=constraints/pxd_tile.$(mode).sdc \
	  SDC_OUT=$(HANDOFF)/pxd_tile/pxd_tile.$(mode).sdc $(HANDOFF_SDC) > $(HANDOFF_LOGS)/pxd_tile.$(mode).sdc.log &&) true
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/pxd_top/pxd_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/pxd_top/pxd_top.v
	cp $(HANDOFF_BUILD)/pxd_top/abstract/pxd_top.lef $(HANDOFF)/pxd_top/
	$(foreach view,$(VIEWS),cp $(HANDOFF_BUILD)/pxd_top/abstract/pxd_top_$(view).lib $(HANDOFF_BUILD)/pxd_top/abstract/pxd_top_$(view)_min.lib $(HANDOFF)/pxd_top/ &&) true
	$(foreach corner,$(CORNERS),cp $(HANDOFF_BUILD)/signoff/pxd_top/parasitics/$(corner).spef $(HANDOFF)/pxd_top/pxd_top_$(corner).spef &&) true
	$(foreach mode,$(MODES),SDC_LIBS="$(FLAT_LIBS_slow) $(HANDOFF)/pxd_tile/pxd_tile_slow.lib" SDC_DB=$(HANDOFF_TOP)/6_final.odb \
	  SDC_SPEF=$(HANDOFF)/pxd_top/pxd_top_SS.spef SDC_MODE=constraints/pxd_top.$(mode).sdc \
	  SDC_OUT=$(HANDOFF)/pxd_top/pxd_top.$(mode).sdc $(HANDOFF_SDC) > $(HANDOFF_LOGS)/pxd_top.$(mode).sdc.log &&) true
	$(foreach level,tile top,$(foreach rail,VDD VSS,cp $(HANDOFF_BUILD)/pictures/ir_$(level)_$(rail).csv $(HANDOFF_BUILD)/pictures/ir_$(level)_$(rail).png $(HANDOFF)/ir/ &&)) true
	cp $(HANDOFF_BUILD)/ir_budget/ir_budget.rst $(HANDOFF_BUILD)/instance_ir_workload/scatter.rst $(HANDOFF)/ir/
	cp $(HANDOFF_BUILD)/instance_ir/table.rst $(HANDOFF)/ir/tile_instance_ir_virus.rst
	cp $(HANDOFF_BUILD)/instance_ir_workload/table.rst $(HANDOFF)/ir/tile_instance_ir_workload.rst
	mkdir -p $(HANDOFF)/view_check
	$(foreach level,$(LEVELS),cp $(VIEW_CHECK)/$(level)/summary.rst $(HANDOFF)/view_check/$(level).rst && cp $(VIEW_CHECK)/$(level)/compare.csv $(HANDOFF)/view_check/$(level).csv &&) true
	cp $(HANDOFF_BUILD)/package/tile_virus_power.rst $(HANDOFF_BUILD)/package/tile_virus_power.csv $(HANDOFF_BUILD)/package/bumps.csv $(HANDOFF)/power/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > ../handoff.manifest && mv ../handoff.manifest MANIFEST
	cd $(HANDOFF) && test -z "$$(find . -type f -empty)" && sha256sum --check --quiet MANIFEST
	@echo "$$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed with their SHA-256 in MANIFEST"
