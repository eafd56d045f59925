# pxd: rtl to signed-off layout in asap7

SIGNOFF ?= signoff
LEVELS := pxd_tile pxd_top

.PHONY: help test function mutants signoff model

help:
	@echo "make test       checks run on every landing (function, mutants, tile placement, early sign-off)"
	@echo "make function   lock, design and bench at both levels"
	@echo "make mutants    mutants at both levels"
	@echo "make model      protocol models (outside CI)"

-include flow/flow.mk
-include flow/top.mk
-include model/model.mk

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
