# pxd: rtl to signed-off layout in asap7

SIGNOFF ?= signoff
LEVELS := pxd_tile pxd_top

.PHONY: help test function mutants signoff handoff model xcheck vt-check tile-abstract-placed tile-instance-ir

help:
	@echo "make test       checks run on every landing (function, mutants, tile placement, early sign-off)"
	@echo "make function   lock, design and bench at both levels"
	@echo "make mutants    mutants at both levels"
	@echo "make model      protocol models (outside CI)"
	@echo "make proofs     unbounded proofs of the tile's tag-buffer bounds (outside CI)"
	@echo "make xcheck     four-state simulation: no control output unknown after reset"
	@echo "make vt-check   SLVT share of the final tile and top"
	@echo "make signoff    both levels to GDS, the whole sign-off of each, the own checks and the hand-off views"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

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

# the tile's power and IR with each instance's own virus activity
tile-instance-ir:
	python3 scripts/tile_instance_ir.py --parallel 2 --cores 3

TILE_FINAL_DB = build/pxd_tile/results/asap7/pxd_tile/base/6_final.odb
TOP_FINAL_DB = build/pxd_top/results/6_final.odb

vt-check:
	CHECK_DB=$(TILE_FINAL_DB) openroad -no_splash -exit scripts/check_vt_share.tcl
	CHECK_DB=$(TOP_FINAL_DB) openroad -no_splash -exit scripts/check_vt_share.tcl

# sign-off from a clean checkout
signoff:
	scripts/full_signoff.sh

# views for integration
HANDOFF = build/handoff
TILE_BASE = build/pxd_tile/results/asap7/pxd_tile/base
TOP_BASE = build/pxd_top/results

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pxd_tile $(HANDOFF)/pxd_top
	cp $(TILE_BASE)/6_final.gds $(HANDOFF)/pxd_tile/pxd_tile.gds
	cp $(TILE_BASE)/6_final.v $(HANDOFF)/pxd_tile/pxd_tile.v
	cp $(TILE_BASE)/6_final.spef $(HANDOFF)/pxd_tile/pxd_tile.spef
	cp build/pxd_tile/abstract/pxd_tile.lef build/pxd_tile/abstract/pxd_tile_*.lib $(HANDOFF)/pxd_tile/
	cp constraints/pxd_tile.sdc constraints/pxd_tile.func.sdc constraints/pxd_tile.shift.sdc $(HANDOFF)/pxd_tile/
	cp $(TOP_BASE)/6_final.gds $(HANDOFF)/pxd_top/pxd_top.gds
	cp $(TOP_BASE)/6_final.v $(HANDOFF)/pxd_top/pxd_top.v
	cp $(TOP_BASE)/6_final.spef $(HANDOFF)/pxd_top/pxd_top.spef
	cp build/pxd_top/abstract/pxd_top.lef build/pxd_top/abstract/pxd_top_*.lib $(HANDOFF)/pxd_top/
	cp constraints/pxd_top.func.sdc constraints/pxd_top.shift.sdc $(HANDOFF)/pxd_top/
	cp build/signoff/pxd_tile/ir/VDD.voltage.csv $(HANDOFF)/pxd_tile/ir_virus_VDD.csv
	cp build/signoff/pxd_tile/ir/VSS.voltage.csv $(HANDOFF)/pxd_tile/ir_virus_VSS.csv
	cp build/signoff/pxd_top/ir/VDD.voltage.csv $(HANDOFF)/pxd_top/ir_virus_VDD.csv
	cp build/signoff/pxd_top/ir/VSS.voltage.csv $(HANDOFF)/pxd_top/ir_virus_VSS.csv
	cp build/instance_ir/table.rst $(HANDOFF)/tile_instance_power.rst
	cd $(HANDOFF) && find . -type f | sort | xargs md5sum > MANIFEST
